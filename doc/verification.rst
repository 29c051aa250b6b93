Verification
============

The design is checked at three levels: the bit-exact model against
hand-worked cases of the decision rules, each unit alone in its own
testbench, and the whole prototype through its pins against the model.

Top-level testbench
-------------------

The top-level testbench drives the real pins of ``fs_top``. Four RGMII PHY
models send the frames of a case, each with its own receive clock offset
(within ±100 ppm) and a slow drift. Two SDR SDRAM models check every command
against the part's timing and hold the memory contents. A USB FIFO model
issues register accesses and memory reads. The PLL is replaced by its
simulation model, which derives every clock from the 25 MHz input.

While the case runs, monitors write three files:

* ``accept.txt`` from the engine's monitor port: every accepted descriptor
  with its port and stamp, every pool answer, and the last slot stamp.
* ``trace.txt`` from the engine's trace output, decoded.
* ``entries.txt`` at every ``publish_valid``: the ring entry read from SDRAM
  and the bytes of its page, up to its valid length, read at the moment of
  publication.

The model then runs on the case and ``accept.txt`` and its ``trace.txt``
and ``entries.txt`` must match the testbench's exactly. The testbench also
checks that the descriptors that the model matched skip exactly the frames
that the MACs dropped, that every SDRAM model reported no timing violation,
that the USB FIFO model saw no protocol error, that the close queue never
overflowed and that the run ended by itself before its time-out. The USB
check starts with the first good register access, because two-state
simulation starts the bridge's strobes low before their first clock edge in
reset.

The PHYs run at +80, -60, +25 and -95 ppm, each with a sinusoidal drift of
15, 20, 40 and 5 ppm over 150, 220, 290 and 360 µs. After power-on the
testbench reads the identity register until it answers, waits until the
engine reports its flow table and rings cleared, writes ``config.txt``
through the USB FIFO and then starts all four ports. The run ends once every
PHY is idle and no descriptor, trace record or ring entry has appeared for
150 µs. The stamp of the last slot whose records are all out is the ``E``
line.

The testbench takes these plusargs:

=====================  =======================================================
Plusarg                Meaning
=====================  =======================================================
``+case=<dir>``        case directory, required
``+out=<dir>``         output directory, ``.`` by default
``+scenario=<name>``   special case events, ``plain`` by default
``+timeout_us=<n>``    simulated time limit, 20,000 µs by default
``+quiet_us=<n>``      quiet period that ends the run, 150 µs by default
``+reset_at_us=<n>``   time of the reset in ``dr9_memory`` and ``dr9_core``
``+vcd``               waveform dump, which needs a build with ``TB_TRACE=1``.
                       Verilator 5.046 stops on that build with an internal
                       error, so no waveform is available yet.
=====================  =======================================================

Monitors
--------

The monitors sample at the falling edge of core_clk, so every value is the
one that the rising edge after it will see.

================  =========================================================
Source            Use
================  =========================================================
``mon_accept_*``  a ``D`` line with the stamp of the slot
``mon_pool_*``    a ``P`` line, ``-1`` for a refusal
``trace``         a ``trace.txt`` line in the model's form
``publish_*``     the 16-byte entry at ring × 16,384 + 16 × index and the
                  page bytes up to its length, both read from the SDRAM
                  models by the memory map, for an ``entries.txt`` line
``rst_n``         an ``R`` line and a line in ``segments.txt``
``inject_hit``    an ``F`` line for a flow table write that took the
                  injection mask, after the ``D`` line of its descriptor
================  =========================================================

A slot is decided in phase 0 of the slot after it. Its pool answers appear in
phase 1 and its trace records from phase 2 to phase 0 of the slot after
that. When the core reset asserts, the descriptors and records of every slot
that is not complete by that rule are removed, because the engine never
finished them and the model would decide them in full. Their frames count
as skipped. ``segments.txt`` gives the numbers of trace lines and entries
written before each reset.

The comparison (``tb/top/compare.py``) runs the model once on the whole
accept log and once on the log up to each ``R`` line, closed by an ``E``
line with the stamp of the last descriptor before it. These partial runs
give the model's line counts at each reset. Before a reset the testbench's
trace and each ring's entries must be a prefix of the model's, and after the
last reset they must match exactly. Page numbers are part of every
comparison.

The frame check compares, per port, the drop counter (offset 0x110 of the
port window) with the model's ``mac_dropped``, ``skipped`` and ``unused``
frames together. A core reset clears the port counters and loses the frames
held in the bridges and parsers, so across a core reset the testbench adds
the counts read just before it, and the drops may fall short of the frames
passed over. The difference is reported as frames lost in core resets.

Page-to-entry latency is measured for every page that a descriptor closes
(every close but an idle flush), from the last byte at the pin of the frame
behind that descriptor to ``publish_valid``. The frame is found by port and
sequence number in the port file. The worst value and the 99.9th percentile
are reported, and they are not a pass criterion of a case.

Each run leaves ``results.txt`` in its output directory, one figure a line:

==========================================  ==================================================
Line                                        Meaning
==========================================  ==================================================
``frames_port<N>``, ``accepted_port<N>``     frames queued at the PHY, descriptors accepted
``drops_port<N>``                           port drop counter, with the counts read before a
                                            core reset added
``frames_waiting_at_stop_port<N>``          frames past the pin but not accepted when the
                                            clock stopped
``port_up_us_port<N>``                      clock return to the fall of ``rx_down``
``first_accept_us_port<N>``                 clock return to the port's next accepted
                                            descriptor
``access_after_reset_ns``                   release of the reset to the acceptance of the
                                            access queued behind it
``latency_worst_us``, ``latency_p999_us``   page-to-entry latency
``sdram_errors``, ``usb_protocol_errors``,  checks of the models and monitors, all zero in a
``close_overflow``, ``tb_errors``           good run
``count_<name>``                            an engine counter read through the host bridge,
                                            which must equal the model's count ``<name>``
``ecc_injections``                          injections that a flow table write took
``end normal``                              the run ended by itself
==========================================  ==================================================

Cases
-----

The short cases run in CI with ``tb/top/run.sh short`` (``make tb``), in
parallel on every core, in one to three minutes with the build. The long
cases are the same traffic at 32 times the length and run with
``tb/top/run.sh long`` (``make full``). A case name can also be given alone.
Every case writes ``results.txt`` with its measured figures under
``build/tb/<case>/``.

=====================  ==================================================
Case                   Content
=====================  ==================================================
``selftest``           the comparison on runs made from the model itself,
                       and on each of them broken once
``bulk``               in-order flows on all ports
``reorder``            segments swapped within a page
``loss``               losses recovered by retransmission
``overlap``            overlapping retransmissions, three islands spanned
``setconflict``        three flows on one flow-table set
``slotpressure``       more flows than slots, minimum frames
``finrst``             FIN, RST, SYN reuse, FIN ahead of missing data
``wrap``               sequence numbers across 2^32
``minframes``          64-byte frames on every port at line rate
``nontcp``             frames that are not steered
``badfcs``             bad FCS and RX_ER frames mixed in
``idle``               pages that idle out
``striped``            one flow over two ports
``holes``              a lost first segment per port, held islands, then
                       retransmission
``restart``            restarted flows whose first page idles out or is
                       evicted with no in-order byte, and one whose held page
                       completes with a remainder
``ecc``                flow table errors injected through the host bridge
``dr1_rx_reset``       receive clock stopped mid-frame with committed frames
                       queued and the core stalled, then a host reset of one
                       port
``dr2_clock_loss``     receive clock stopped for 10 µs and for 500 µs
``dr3_evict_storm``    64-byte frames over 64 flows while port 0 carries
                       1,460-byte segments of one of them
``dr4_repeat``         the same traffic twice under different host read
                       load and memory delay, with identical results
``dr9_resets``         a memory-domain reset and a core-domain reset, each
                       alone in mid-traffic, with an access in the first
                       cycle after each reset ends
=====================  ==================================================

The long set is ``bulk``, ``reorder``, ``loss``, ``overlap``,
``slotpressure``, ``minframes``, ``badfcs``, ``striped``, ``holes`` and
``dr3_evict_storm``, each named with a ``long_`` prefix.

Special cases
-------------

The special cases take their traffic from a case directory and add events
through the plusarg ``+scenario``. Times are counted from the start of
traffic.

===================  ================  ==========================================
Case                 Traffic           Events
===================  ================  ==========================================
``dr1_rx_reset``     evict storm × 2   memory reset at 150 µs, which holds the
                                       core for the controller's 100 µs start-up
                                       so that the bridges fill. Port 0's RXC
                                       stopped 40 µs later, 1 µs into a frame,
                                       for 20 µs, and the frames then waiting
                                       behind the port are reported. A second
                                       memory reset 300 µs later, then a host
                                       reset of port 0 2 µs into a frame.
``dr2_clock_loss``   ``bulk``          port 1's RXC stopped 1 µs into a frame at
                                       100 µs for 10 µs, then port 2's for
                                       500 µs. The time from the clock's return
                                       to the fall of ``rx_down`` is reported
                                       and must stay under 1 ms.
``dr3_evict_storm``  evict storm       none
``ecc``              ``ecc``           from 100 µs, seven injections, each aimed
                                       at the set of the flow in the latest ring
                                       entry of one way: single errors in a
                                       data bit 0 to 1 and 1 to 0 and in two
                                       check bits of the key word of opposite
                                       value, then double errors in two check
                                       bits (one of each value), two data bits
                                       and a data and a check bit. After each,
                                       the armed bit must clear within 400 µs,
                                       the captured set must be the one aimed
                                       at, and a single error must add exactly 1
                                       to the corrected count and a double error
                                       at least 1 to the uncorrectable count
                                       and none to the corrected. Every
                                       combination of size, data or check bit
                                       and direction must have been seen in the
                                       captured code, and every flow that took
                                       a double error must publish a page with
                                       the discontinuity flag.
``dr4_repeat``       ``slotpressure``  run twice. The second run reads memory
                                       through the USB FIFO without pause and
                                       sets every consumer delay to 3d + 17 for
                                       a configured d. Each run must match the
                                       model, and the two runs' traces and
                                       entries must be equal with page numbers
                                       left out.
``dr9_resets``       ``bulk``          four runs, each with one domain reset at
                                       300 µs. The memory reset has a host
                                       memory read behind it, the core reset a
                                       register read, after which the
                                       configuration is written again, and the
                                       USB reset an identity read that must be
                                       answered. Each access is sent once the
                                       reset is seen asserted, and the time from
                                       the release to its acceptance is
                                       reported. In the fourth run the memory
                                       read follows the command at once and
                                       reaches the fabric while the domain is
                                       quiesced.
===================  ================  ==========================================

A stopped clock cuts the frame on the wire, and the PHY model then keeps the
line idle for 150 µs after the clock returns, as a partner whose link went
down with it. Frames sent before the port is up again (about 100 µs) are
lost without a count, so they would break the frame check.

The evict storm is written by ``tb/top/make_case.py`` into
``build/tb/cases``: 439 frames of 64 bytes with 6-byte payloads on each of
ports 1 to 3 over 63 flows in turn, and 24 segments of 1,460 bytes of a 64th
flow on port 0, every port at line rate. ``dr1_rx_reset`` takes it at twice
that length, so that port 0 still has frames for its last event.

The testbench has no way to hold the core from the pins other than a memory
outage, so the core stall of ``dr1_rx_reset`` comes from the memory reset.
The port resets of ports 1 to 3 are not exercised, and the port reset of
port 0 has no access timed to its release.
