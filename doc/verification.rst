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
  with its port and stamp, every pool answer, and the last slot stamp, and
  a ``K`` line wherever a port's descriptors start to carry the hash of a
  new key.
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

After the quiet period the testbench starts one MDIO read frame and checks
that MDC pulses 65 times and that every phy_rst_n is high. The read goes to
address 0, where no PHY model answers, and the checks of "PHY management"
below apply to it as to every frame. A wrong count or level is counted in
``tb_errors``.

The testbench takes these plusargs:

==========================  =======================================================
Plusarg                     Meaning
==========================  =======================================================
``+case=<dir>``             case directory, required
``+out=<dir>``              output directory, ``.`` by default
``+scenario=<name>``        special case events, ``plain`` by default
``+timeout_us=<n>``         simulated time limit, 20,000 µs by default
``+quiet_us=<n>``           quiet period that ends the run, 150 µs by default
``+reset_at_us=<n>``        time of the reset in ``dr9_memory`` and ``dr9_core``
``+reset_read_first=<n>``   first count of zero bytes in ``core_reset_read``, 0 by default
``+reset_read_last=<n>``    last count of zero bytes in ``core_reset_read``, 32 by default
``+timeline``               timeline monitor, off by default
``+vcd``                    waveform dump, which needs a build with ``TB_TRACE=1``.
                            Verilator 5.046 stops on that build with an internal
                            error, so no waveform is available yet.
==========================  =======================================================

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

Page-to-entry latency
~~~~~~~~~~~~~~~~~~~~~

The latency of a page runs from the last byte at the pin of the segment that
closed it to the write of its ring entry into memory.

* The start is the end of the last RGMII data symbol of that frame, the one
  carrying the last FCS byte. The PHY model ends a symbol a quarter period
  after its falling RXC edge, where the next symbol begins. The frame is found
  by port, sequence number and payload length in the port file.
* The end is the rising SDRAM clock edge at which the SDRAM model takes the
  last of the entry's four words. The testbench follows every burst at the
  SDRAM pins as the model does, keeps the time of the last write of each word
  of the ring area, and reads it when ``publish_valid`` names the entry. An
  entry that is published without a write seen at the pins is an error.

Every published page that a segment's decision closed is counted: a complete
page, a page crossing, a flush by FIN, RST or SYN, and an eviction. An evicted
page counts from the last byte of the segment whose decision evicted it. An
idle flush is not counted, because no byte at a pin causes it and its entry
follows the programmed idle limit. A discarded page writes no entry.

A page whose interval overlaps an outage of the memory or core domain is
reported apart and not counted, because the SDRAM alone needs 100 µs to start
again. An outage starts when the domain's quiesce or reset asserts. It ends at
the first write acknowledgement after a memory reset is released, or when the
rings are cleared again after a core reset.

Every case, short and long, fails when its worst counted latency is above the
specification's 30 µs. A case that is above it today is listed with its figure
in ``tb/top/latency_misses.txt`` and reported as an expected miss, which does
not fail the run unless it does worse than its figure or comes within 30 µs
(section "Expected misses"). A closed page whose frame is not found fails the
case.

``publish_valid`` follows the entry's write by the time its acknowledgement
takes to return. The mean of that lag was 0.16 to 0.21 µs in every short and
long case, and the largest lag was 0.87 µs, in ``dr3_evict_storm`` (commit
525594a).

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
``latency_count``, ``latency_worst_us``,     counted pages, their worst and 99.9th percentile
``latency_p999_us``                         page-to-entry latency
``latency_publish_worst_us``                the worst counted page to ``publish_valid``
``latency_publish_lag_us``                  entry write to ``publish_valid``, mean and largest
``latency_idle_pages``                      pages closed by an idle flush, not counted
``latency_outage_pages``                    pages across an outage, their number and worst
``latency_outages``                         outages of the memory and core domains
``latency_unmatched``                       closed pages whose frame was not found
``mdio_frames``                             whole MDIO frames seen at the pins
``sdram_errors``, ``usb_protocol_errors``,  checks of the models and monitors, all zero in a
``close_overflow``, ``tb_errors``           good run
``host_read_blocks``, ``host_read_wrong``   host read blocks checked against memory, and
                                            those that differ (section "Host reads")
``pool_refusals``,                          pool refusals, those judged, those with a settled
``pool_refusals_checked``,                  free page and takes from an empty pool (section
``pool_refusals_spurious``,                 "Pool refusals")
``pool_empty_takes``
``reset_violations``                        transfers taken while the far side was in reset,
                                            also counted in ``tb_errors``
``domain_resets``                           assertions of each domain reset after traffic
                                            starts, in the order core, memory, usb, ports 0
                                            to 3
``survivor_checks``, ``page_checks``        counters and published pages compared across
                                            the domain resets
``port_reset_port<N>``                      release of the port reset to the first preamble,
                                            to the MAC's frame start and to the descriptor
``clock_loss_<i>``                          port, kind, stop length, clock return to
                                            ``rx_down`` falling and to the first descriptor,
                                            clock-loss drops
``count_<name>``                            an engine counter read through the host bridge,
                                            which must equal the model's count ``<name>``
``ecc_injections``                          injections that a flow table write took
``end normal``                              the run ended by itself
==========================================  ==================================================

Timeline monitor
~~~~~~~~~~~~~~~~

With ``+timeline`` the testbench writes ``timeline.txt``, one event a line with
its time in ns:

* the last byte of each frame at the pin, the bridge's commit or drop, and the
  parser's first and last word of the frame;
* the engine's accept and every close record;
* the movers' extents and granted rows;
* the DMA's completions, close records and buffer releases;
* every fabric write and acknowledgement, and every publication with the time
  of its entry's write.

A sample line every microsecond adds running counts of the movers' waits
(buffer generation, store turn, empty staging FIFO), engine stalls by the room
rule, cycles with the close queue's head blocked, fabric write port use and
refusals, blocks written and payload bytes moved, the SDRAM commands, and the
occupancy of the bridges, staging FIFOs and chunk buffers. The monitor is off
by default to keep CI's time. ``tb/top/run.sh`` turns it on for the cases
named in ``TB_TIMELINE`` (``all`` for every case).

``tb/top/timeline.py <run>`` prints the timeline of the counted page with the
worst latency (``--rank n`` for the n-th, ``--page RING PAGE`` for another,
``--chunks`` to list every chunk written after the last byte). It adds the
older pages of the ring that were still unpublished at that last byte, each
with its longest step, and the waits, occupancies, fabric and SDRAM use and
bytes written per payload byte from the last byte to the entry.

Every case also checks the domain resets. Each assertion of a domain reset
after traffic starts must come from a host command or a receive clock loss,
so no reset spills into another domain. When a reset asserts, the
testbench takes the host bridge counters and, for every domain but the core,
the fabric counters and all 48 receive port counters. One microsecond after
the release none of them may be lower. For a core or memory reset it also
takes a checksum of every published page that has not been returned, and
the checksums must be unchanged after the release. The transfer checks of
*Clock and reset plan*, section "Ports during a reset", are bound into
``fs_top`` and every ``fs_async_fifo`` (``tb/top/fs_reset_checker.sv``) and
are not checked before every domain has left its power-on reset once,
because two-state simulation starts every flop at zero.

Each run also leaves ``dma_activity.txt``, the page DMA's cycles by activity
per published page (*Ring manager and page DMA*, section "Page rate").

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
``core_reset_read``    a core reset and a host memory read of four blocks
                       sent in one batch, with 0 to 32 zero bytes between
                       them, each answered with memory's data
``trace_wrap``         the trace buffer read back through the USB FIFO
                       after a trigger on a decision kind, with a window
                       that wraps the buffer
``resets_rx``          a host reset of each receive port alone in
                       mid-traffic, with a frame starting in the first
                       cycle after the release
``clock_loss_ports``   receive clocks stopped mid-frame and between frames
                       on ports 0 and 3 while the other ports run at line
                       rate
``mdio``               the PHY management window, the PHY models and the
                       resets that meet an MDIO frame
``hash_key_write``     the ``bulk`` traffic with three key writes while
                       every port is loaded, 120 µs apart (ten words, ten
                       words, then words 0 and 1 sent back to back), each
                       port's switch point given to the model in ``K``
                       lines, and at least three of them required on every
                       port
``bench``              the ``bulk`` traffic behind the register reads of
                       *Bench bring-up*, each checked against its table:
                       the reads before the configuration, the ring
                       manager's ready bits after the pool ranges, and at
                       rest each ring's next entry and one ring entry read
                       from memory
``registers``          the register map read back while traffic runs, with
                       the USB FIFO stalled in both directions
``retransmit``         held segments sent again, whole and in parts,
                       before the hole below them is filled, and frames
                       with no preamble or a damaged one
``pool_exhaustion``    the evict storm on pools of four pages a ring, so
                       that page opens are refused (DROP NO_PAGE) until the
                       consumer returns pages
=====================  ==================================================

The long set is ``bulk``, ``reorder``, ``loss``, ``overlap``,
``slotpressure``, ``minframes``, ``badfcs``, ``striped``, ``holes`` and
``dr3_evict_storm``, each named with a ``long_`` prefix, and
``long_trace_captures`` and ``long_trace_edges``, nine trace captures in two
runs on the trace storm (section "Trace readback").

Special cases
-------------

The special cases take their traffic from a case directory and add events
through the plusarg ``+scenario``. Times are counted from the start of
traffic.

=====================  ================  ==========================================
Case                   Traffic           Events
=====================  ================  ==========================================
``dr1_rx_reset``       evict storm × 2   memory reset at 150 µs, which holds the
                                         core for the controller's 100 µs start-up
                                         so that the bridges fill. Port 0's RXC
                                         stopped 40 µs later, 1 µs into a frame,
                                         for 20 µs, and the frames then waiting
                                         behind the port are reported. A second
                                         memory reset 300 µs later, then a host
                                         reset of port 0 2 µs into a frame.
``dr2_clock_loss``     ``bulk``          port 1's RXC stopped 1 µs into a frame at
                                         100 µs for 10 µs, then port 2's for
                                         500 µs. The time from the clock's return
                                         to the fall of ``rx_down`` is reported
                                         and must stay under 1 ms.
``dr3_evict_storm``    evict storm       none
``ecc``                ``ecc``           from 100 µs, seven injections, each aimed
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
``dr4_repeat``         ``slotpressure``  run twice. The second run reads memory
                                         through the USB FIFO without pause and
                                         sets every consumer delay to 3d + 17 for
                                         a configured d. Each run must match the
                                         model, and the two runs' traces and
                                         entries must be equal with page numbers
                                         left out.
``dr9_resets``         ``bulk``          four runs, each with one domain reset at
                                         300 µs. The memory reset has a host
                                         memory read behind it, the core reset a
                                         register read, after which the
                                         configuration is written again and the
                                         testbench waits until the engine is
                                         ready, and the USB reset an identity
                                         read that must be
                                         answered. Each access is sent once the
                                         reset is seen asserted, and the time from
                                         the release to its acceptance is
                                         reported. In the fourth run the memory
                                         read follows the command at once and
                                         reaches the fabric while the domain is
                                         quiesced.
``core_reset_read``    quiet             33 points 20 µs apart, each a core reset,
                                         0 to 32 zero bytes, a read of four blocks
                                         and an identity read in one batch
                                         (section "Host read across a core
                                         reset")
``resets_rx``          ``minframes`` ×   four runs, one per port p, with a host
                       4                 reset of port p at 40 + 30p µs, 200 ns
                                         into a frame. The PHY finishes the frame
                                         on the wire and starts no other from the
                                         quiesce of the port until the release of
                                         rx_rst_n[p], then starts the next
                                         preamble in the first rx_clk cycle. The
                                         MAC must take that frame within 120 ns of
                                         its preamble.
``clock_loss_ports``   ``bulk`` × 2      port 0's RXC stopped 1 µs into a frame
                                         for 10 µs, port 3's between two frames
                                         for 50 µs, port 0's between frames for
                                         100 µs and port 3's mid-frame for 10 µs,
                                         one after another. Each port must be up
                                         and carry a frame within 1 ms of its
                                         clock, count one clock-loss drop for a
                                         mid-frame stop and none otherwise, and
                                         go down once per stop.
``mdio``               ``bulk``          the steps of "PHY management" from the
                                         start of traffic, and a power-on reset
                                         after the case's last register reads,
                                         which must also clear SCRATCH
``registers``          ``bulk``          from 100 µs, the reads and writes below,
                                         with the fabric's write stall at 1 cycle
                                         in 8 for 50 µs and the USB FIFO stalled
                                         as described below. Every read must give the
                                         value of the register tables of
                                         *Interface*, *Host bridge*, *Reassembly
                                         engine* and *Memory fabric and SDRAM
                                         controllers*
=====================  ================  ==========================================

The ``registers`` case makes 100 checks and reports their number as
``register_checks``:

* the identity and version, a status with only the PLL lock set, the epoch
  register equal to the status epochs, the reset register reading 0, two
  patterns in SCRATCH and a write to the identity that is dropped
* the idle limit, RSS table, hash key, pool ranges and consumer delays as the
  configuration wrote them
* the flow table's injection registers written with patterns and read back
  without the armed bit, the clear bit, the captured registers at 0, and a
  write to the clear bit that is dropped
* the fabric status, both controllers' status (initialized and taking
  accesses) and configuration (0x3075_030D for CAS latency 3, 1,875 and
  12,500 cycles), and the stall register written and read
* the ready bits of the ring manager and the engine
* a write and a read of 0 at offsets that hold no register (0x0018, 0x0C24,
  0x100C, 0x18C8, 0x3004, 0x3408, 0x3808, 0x4000, 0x4800, 0xFFFC)
* once traffic has ended and 100 µs have passed, no close queue entry in use
  and a largest close-to-entry time of 1 to 1,499 core cycles, since no
  counted page may take 30 µs.

From its first read to its last, the case has the FIFO chip model raise
TXE# and RXF# on 30% of the usb_clk edges for one to three cycles each,
whatever its buffers hold. A byte that the bridge drives while TXE# is high
is refused and must be driven again. The case fails if no byte was refused,
and the log gives their number.

A stopped clock cuts the frame on the wire, and the PHY model then keeps the
line idle for 150 µs after the clock returns, as a partner whose link went
down with it. Frames sent before the port is up again (about 100 µs) are
lost without a count, so they would break the frame check.

The evict storm is written by ``tb/top/make_case.py`` into
``build/tb/cases``: 439 frames of 64 bytes with 6-byte payloads on each of
ports 1 to 3 over 63 flows in turn, and 24 segments of 1,460 bytes of a 64th
flow on port 0, every port at line rate. ``dr1_rx_reset`` takes it at twice
that length, so that port 0 still has frames for its last event. Two
variants are written the same way. The trace storm follows every 16th
segment of port 0 with the one two before it again, a duplicate that drops
as DUPLICATE and gives the long trace cases a rare record to trigger on.
``pool_exhaustion`` gives every ring a pool of four pages. Each page comes
back 20 µs after its entry is published, while the storm opens a page on a
ring about every 4 µs, so page opens are refused and their segments drop as
NO_PAGE. The later segments of such a flow lie beyond its next byte, so they
are held as islands and the DMA discards their pages (about 800 pages). The
refusal check of section "Pool refusals" judges the refusals.

``tests/cases/retransmit`` is written by ``tb/top/make_case.py
held_retransmit 1``. Each port carries two flows that take turns. Each flow
opens with a SYN and sends bytes 0 to 999, loses 1,000 to 1,999 and sends
2,000 to 2,999 and 3,000 to 3,459, which are held as one island. It then
sends 2,000 to 2,999, 2,200 to 2,699 and 2,500 to 3,399 again, which lie
inside the island and drop as DUPLICATE, and then the lost bytes, which
join the island. Four segments of 1,460 bytes follow, the last with FIN.
The lost bytes are first sent with a damaged preamble (flag ``badpre``),
which the MAC drops and counts as not received. The SYN and the lost bytes
then come with no preamble before the SFD (``nopre``) and the three
duplicates with a preamble of one byte (``short``).

The testbench has no way to hold the core from the pins other than a memory
outage, so the core stall of ``dr1_rx_reset`` comes from the memory reset.

Trace readback
--------------

The trace scenarios check the trace unit as the bench sees it, through the
USB FIFO. Each capture is programmed over the FIFO (mask, match and
post-trigger count, then the arm write). The first capture is armed before
traffic starts and each later one once the capture before it has been read
back. When the status shows done, or once traffic has ended and the quiet
period has passed, the testbench reads the trace window's registers and
counters, then all 3,072 entries (a write of the read index and three word
reads each, 32 entries to a burst of commands), then the registers again.
The raw words go to ``trace_capture<N>.txt``. At the end of the run the
counters and the number of records offered go to ``trace_unit.txt``.

A probe counts the records at the trace unit's input and notes the count at
each arm write and each stop write. These points (a and s) are the only
figures that the check takes from inside the design. The rest is derived
from the model's decision sequence of N records and the settings that were
written. Without a stop, s is N. ``tb/top/trace_decode.py`` decodes the
words by the trace record table and the trace window, and ``compare.py``
calls it for every ``trace_`` scenario.

=================  =============================================================
Quantity           Expected value
=================  =============================================================
trigger t          the first record from a to s − 1 that matches
last record e      t plus the post-trigger count if that is below s, otherwise
                   s − 1
records written n  e − a + 1
status             by the status table of *Interface*, "Trace unit (0x3C00)",
                   with wrapped set when n ≥ 3,072
write index        n mod 3,072
trigger index      (t − a) mod 3,072
buffer             records max(a, e − 3,071) to e, from index 0, or from the
                   write index when wrapped
counters           records written and 9 bytes per record, summed over the
                   captures so far, and no stalled cycle
=================  =============================================================

Every entry of the window must match its model record field by field. The
settings must read back as written, the depth must read 3,072, and the status
and indices must not change during the readback. At the end of the run the
records written and the records not captured must add up to N, and the probe
must have counted N records. A core reset clears the unit, so a trace run
with a core reset fails.

Each capture carries a label that names what it must show: a trigger on a
named field after the arm point, an immediate trigger, a wrapped window, a
trigger that never fires, a re-arm, a post-trigger count of zero, a trigger
record overwritten by its own post-trigger records or a stop before the
capture ends. The check fails when the capture does not show it, so a change
in traffic or timing cannot leave a case passing without testing its point. Every readback is also checked in five broken
copies, which must all fail: one field flipped, two records swapped, a record
lost, the trigger index one off and, where the count ended the capture, the
post-trigger count one off.

=======================  =================  =========  ==========  ========================================
Case                     Traffic            Trigger    Post count  Shows
=======================  =================  =========  ==========  ========================================
``trace_wrap``           evict storm × 2    kind 4     3,071       a kind trigger and a wrapped window
``long_trace_captures``  trace storm × 64   mask 0     200         an immediate trigger
\                        \                  kind 2     3,071       a wrapped window that starts at the
                                                                   trigger record
\                        \                  flow 214   200         a flow trigger after a re-arm
\                        \                  ring 15    200         a ring trigger after a re-arm
\                        \                  kind 7     1,536       no trigger, the last 3,072 records and
                                                                   done low
``long_trace_edges``     trace storm × 64   kind 2     0           a capture that ends at its trigger
\                        \                  kind 2     4,000       the trigger record overwritten
\                        \                  kind 7     1,536       a stop 100 µs after arming, before any
                                                                   trigger
\                        \                  flow 214   4,000       a stop 100 µs after arming, after the
                                                                   trigger
=======================  =================  =========  ==========  ========================================

Kind 4 is EVICT and kind 2 is DROP. The evict storm holds no segment beyond
a hole, so it gives no HOLD record unless a page open is refused. Its EVICT
and MERGE records alternate, so a re-armed EVICT trigger may fall on the
record at the arm point, which the check does not count as a trigger after
it. Both long cases failed that way at de7f7d7 (trigger and arm point at
record 29,180 and at 29,030), and they therefore trigger on the DROP
records of the trace storm, one in about 1,800 records.

A readback moves 29 bytes per entry through the bridge. The 16 bytes from
the host arrive at one byte per three usb_clk cycles, so 3,072 entries take
3.1 ms of simulated time, about 30 s in Verilator. ``trace_wrap`` therefore
runs about 45 s, longer than the other short cases, and the long cases need
the evict storm at 64 times its length to keep traffic running until their
last capture is armed.

An arm write during a capture and a core reset during a capture are not
exercised, and no record has yet fallen in the cycle of an arm write. Entries
past the write index of a capture that has not wrapped are read but not
compared, because the specification does not define them.

Rate runs
---------

``make rate`` runs the long cases and the rate cases (``tb/top/run.sh
rate``) and then ``tb/top/rate_report.py``, which writes the verdict,
latency and rate figures of every run into one report,
``build/tb/rate_report.md``. It is not part of CI, and ``make full`` calls
it. The rate cases are written by ``fs_gen`` at scale 32 into
``build/tb/cases/rate``. Every port sends with the minimum gap of 12 bytes.

===========================  =====================================  =========================
Case                         Traffic                                Checks
===========================  =====================================  =========================
``rate_minframes``           64-byte frames over 65 flows, four on  steady, drops, wrap,
                             each ring, 16,000 a port. Port 0       balance
                             sends bursts of eight segments of one
                             flow, and ports 2 and 3 share one
                             flow in every other frame
``rate_maxframes``           1,460-byte segments of four flows a    steady, drops, payload
                             port, 384 a port
``rate_maxframes_hostread``  the same, with host memory reads       steady, drops, payload,
                                                                    hostread
``rate_granules``            512-byte segments of 64 flows in       steady, drops, payload,
                             turn, 1,024 a port                     balance
``rate_overlap``             overlapping retransmissions of one     steady, drops
                             flow on each port
``dr4_memory``               ``slotpressure`` twice, the second     differ
                             run with memory slowed
===========================  =====================================  =========================

Each rate case is measured over a window that opens 400 µs after the start
of traffic (``+rate_warmup_us``) and closes when the first port has sent 90%
of its frames. At both ends the testbench pauses its host reads and records,
per port, the frames past the pins, their TCP payload and the descriptors
accepted. It then reads the counters of the engine, the DMA, the consumer,
the fabric, both SDRAM controllers and the ports over USB, each with its own
time and core cycle, into ``rate.txt``. ``tb/top/rate_check.py`` turns these
into ``rate_figures.txt`` and applies the checks that the case's line in
``tb/top/run.sh`` names, after the comparison with the model has passed.

==========  ====================================================================
Check       Passes when
==========  ====================================================================
steady      frames past the pins but not yet accepted, sampled every 10 µs,
            never exceed their number at the start of the window by more
            than 16
drops       the drop counter of every port equals the bad frames that the case
            injects
wrap        every ring publishes more entries than its pool holds pages
payload     payload into memory, the DMA's bytes written less 16 for each ring
            entry, is at least 98% of the TCP payload that reached the pins in
            the window
balance     controller A has 40% to 60% of the busy cycles of both controllers
hostread    the host read stream was answered during the window, and every block
            read was checked against memory and was correct (section "Host
            reads")
differ      the paired run passed and the two accept logs differ
==========  ====================================================================

The engine's cycles per segment are the core cycles of the window over the
descriptors that its counter accepted in it. The host read stream
(``rate_hostread``) sends memory read commands of 16 blocks from 0x4_0000
upward and always keeps the next command queued behind the one being
answered, so the bridge never waits for the host.

The second run of ``dr4_memory`` writes 0x0001_0007 to the fabric's stall
register (``+stall``), so write commands are taken in only one core cycle of
every eight. Both runs must match the model. The order of acceptance across
ports is free, so the decisions of the two runs may differ, and they are
not compared with each other.


The receive clocks drift as given in the PHY instances of ``tb_top``: port
offsets of +80, -60, +25 and -95 ppm with a slow sine of 15, 20, 40 and
5 ppm, so every port stays within ±100 ppm. The link hold of 150 µs after a
clock returns is a property of the bench, not of the port, and a partner
that sends sooner loses frames without a count.

Pool refusals
-------------

The pool's answer to every page open is an input of the model, so a refusal
that the RTL gives wrongly matches the model. ``tb/top/tb_pool.svh``
therefore checks each refusal against the free pages of its ring as the
ports show them (*Interface*, section "Where requests meet"):

=====================================  ===========================================================
Event                                  Effect on ring r
=====================================  ===========================================================
core reset                             every ring free with its full range, 1,020 pages
range write (``cfg_wr`` to 0x000 +     ring r takes the written count, and every ring is free with
4r of the ring manager)                its full range again, because the rebuild frees every page
rise of ``ready`` after either         the pages of the range count as settled
``pool_take`` with ``pool_avail``      one page fewer, an error if none was free
a return taken at the pool's input     one page more, never above the range, settled 128 ×
(``ret_valid`` and ``ret_ready``)      (⌈count / 32⌉ + 2) cycles later
=====================================  ===========================================================

A refusal (``mon_pool_valid`` with ``mon_pool_refused``) on a ring that has
a settled free page fails the case, unless two pages of the ring were taken
in the 32 cycles before it. Refusals before ``ready`` rises are counted but
not judged, because a descriptor accepted before a range write is decided
during the rebuild. Pages that the DMA discards go back to the pool inside
the ring manager ahead of the consumer's returns, at no port that the
specification names, so the check takes every return at the pool's own
input. ``results.txt`` gives ``pool_refusals``,
``pool_refusals_checked``, ``pool_refusals_spurious`` and
``pool_empty_takes``, and the comparison fails unless the last two are 0.
The simulation log names the ring, cycle and free pages of every refusal.

The check found two causes of refusals with free pages, both fixed in the
page pool. At 7868a6f, 14 of the 32
simulated short runs failed it: the pool raised ``ready`` when its bitmap
was rewritten, 514 cycles after the last range write, while the rings'
first pages were still being fetched, so the descriptors that had waited
were refused 11 to 215 cycles later with 1,017 to 1,020 pages of the ring
free. With ``ready`` held until the pages are fetched (3436c86), ``dr1_rx_reset``
still failed, with 56 refusals in the backlog after its two memory resets,
each on a ring with 974 or more free pages, because refills alternated
with returns. With refills served first (5218591) no short run refuses a
page open.

The check was seen to fail on a copy of the RTL whose ring manager drops
``pool_avail`` of every ring after the 20th page taken until one open is
refused. ``bulk`` then failed with ``ring 12 refused a page open with 1016 of
its 1018 free pages free for 4352 cycles`` while the model comparison
passed. The guard against a take from an empty pool failed 800 times in
``pool_exhaustion`` at edb7b80, when it still counted only the consumer's
returns. That case discards about 800 pages of held islands, each
returned inside the ring manager, and every take after such a return was
reported. The model comparison passed, and with discards counted the guard
has not been seen to fail.

Host reads
----------

The SDRAM models keep, for every word, the data and time of its last two
reads and the time of its last write. Each 64-byte block that the host reads
through the USB bridge is compared byte by byte with the reads of its words
since the host sent the command, so the data must be what the SDRAM gave out
for that address. A block fails when a byte matches neither read, and when
one of its words was written between the first and the last read of the
block, which the interface rules out. Host reads are made by ``dr4_load``
(``dr4_repeat_load``), by the memory reset cases (``dr9_resets_memory``,
``dr9_resets_memory_early``), by ``core_reset_read`` and by the host read
stream of ``rate_maxframes_hostread``. ``results.txt`` gives
``host_read_blocks`` and ``host_read_wrong``, and the comparison fails when a
block is wrong or when one of these scenarios checked no block. The rate check ``hostread`` also
needs the blocks checked to cover the stream's bytes in the window.

At 06eb72d, ``dr4_repeat_load`` checked 112 blocks, each memory reset case
one block and ``rate_maxframes_hostread`` 2,352 blocks, all correct. The
check was seen to fail on a copy of the RTL in which bit 0 of the tenth host
read beat is flipped at the bridge's fabric port. ``dr4_repeat_load`` then
failed with ``host read of 0040080 byte 16 gave 05, memory held 04``.

Host read across a core reset
-----------------------------

The host register block outlives a core reset, while the fabric's host read
state, its crossing queues and the reads taken by the controllers do not.
``core_reset_read`` checks that a memory read cut by a core reset is still
answered. It runs on the quiet case, which ``tb/top/make_case.py quiet 1``
writes into ``build/tb/cases`` with no frame on any port. After the
configuration the testbench resets the core once, and then every 20 µs sends
one batch through the USB FIFO:

1. a write of 1 to RESET (0x000C), the core reset
2. N zero bytes, unknown opcodes that the bridge drops
3. a memory read of four blocks at 0x4_0000
4. a read of IDENTITY

N runs from 0 to 32. The write's acknowledgement, the 256 bytes and the
identity word must arrive within 100 µs, about ten times the slowest answer
seen (10 µs). The blocks are checked as in "Host reads", IDENTITY must read
0x4653_5031 and no further byte may come. A beat at the fabric's host read
port while the host register block waits for no block also fails the point,
because a block asked for twice is answered twice and the second answer can
otherwise be dropped unseen. After a point that runs out of time the testbench
resets the board and goes on, so one run lists every failing point. A core
reset with no read behind it ends the sweep, so the counters read at the end
start after the last host read, and the configuration is then written again.

The bridge takes a host byte every three usb_clk cycles, so each zero byte
moves the read by 2.5 core cycles. Counted from the first quiesce cycle, the
core epoch changes at cycle 64, core_rst_n asserts at cycle 65 and it is
released at cycle 83. With no zero byte the read's first request is raised at
cycle 17, behind the write's acknowledgement and the read's own seven bytes,
so no earlier point of the quiesce can be reached from the host. The range
ends 13 cycles past the release.

==========  =============  ===================================================
Zero bytes  First request  Read at the reset
==========  =============  ===================================================
0 to 9      17 to 39       block 1 read and being sent to the host. Block 2
                           is asked for after the release, from cycle 109
10 to 18    42 to 62       block 1 taken by the fabric with 2 to 0 of its
                           beats in. It is asked for again at the reset and
                           taken after the release
19          64             block 1 asked for in the cycle of the epoch change
                           and taken at the edge where the reset asserts
20 to 26    66 to 81       not yet decoded, the request waits for the release
27 to 32    84 to 96       not yet decoded, the request follows the release
==========  =============  ===================================================

The request cycles are those of the run at 7473020. ``reset_read.txt`` gives
one line per point with the cycles of the epoch change, the reset, the
release and every request, the requests taken and the beats. ``results.txt``
counts the points of each row, and the case fails when one of the five rows
has none, so that a change of timing cannot leave a region of the sweep
untested. The points run 20 µs apart, so each core reset falls at the same
stage of the memory clear that follows the one before it. The case simulates
1.8 ms, about 19 s in Verilator.

A core reset while a later block of the read is asked for or in flight is
not reached. Commands are served in order, so the reset must be sent ahead
of the read, and block 2 is asked for at cycle 109 at the earliest. Points 0
to 9 do check that a block asked for after a reset that fell during the
transfer of the block before it is asked for once.

The case was seen to fail on a copy of the RTL with the host register block
of c4d834d, which asks for a block again only after a memory reset. Points
10 to 19 failed, each with only the write's acknowledgement back, for
example ``core reset with 10 zero bytes before a host memory read: 1 of 261
reply bytes in 100 us, block 1 in flight, 2 beats in at the reset``. A copy
whose host register block does not take the epoch when it asks for a later
block failed points 0 to 9 with ``a host read beat arrived with no block
asked for``, since block 2 was taken twice. With the sweep narrowed to 0 to 5
by plusargs, the region check failed for the four rows missed.

Expected misses
---------------

A case that misses a target today is listed with the figure it is judged
against, and the check fails both when the case does worse than that figure
and when it starts to pass, so that the list cannot go stale.

======================================  ============================================================
List                                    Line
======================================  ============================================================
``tb/top/latency_misses.txt``           case, worst and 99.9th percentile page-to-entry latency in
                                        µs, tolerance of the worst in µs, commit of the figure
``tb/top/counter_misses.txt``           case, counter, signed distance of the value from its
                                        prediction (read less predicted, or less the nearer end of
                                        a bound), tolerance, reason
======================================  ============================================================

A listed latency fails when it is at or below the specification's 30 µs and
when it exceeds its figure by more than the tolerance. A listed counter
fails when it holds its prediction, when it misses on the other side, and
when its distance exceeds the listed one by more than the tolerance. A line
that does not parse, and a missing list, fail every case. A case that misses
as listed still runs the rate checks of its line in ``tb/top/run.sh``, and
the report of ``make rate`` shows it as a listed miss, which does not fail
the target.

The listed ``dr4_memory_slow`` latency moves with the timing of the engine's
accepts, by 0.07 µs between 42f0215 and 3042968, so it has a tolerance of
0.25 µs.

Both directions failed on real runs. The ``dr9_resets_memory_early`` miss of
the fabric's commands no longer missed at 7868a6f (8,643 in 8,593 to 8,818)
and was taken off the list. At 06eb72d ``dr4_memory_slow`` reached 35.299 µs
against its listed 32.506 µs and failed as worse. The pool's ready now rises
129 cycles later after the range writes, so more segments wait at the start
of traffic, and the worst page of this case falls in that first burst while
memory takes a write command in one cycle of eight. A copy of the RTL with
only the later ready (3436c86) gave the same 35.299 µs. The list now gives
35.299 µs at 06eb72d. The run of ``dr9_resets_core`` also failed when its
listed +1 was changed to -1.

``tb/top/selftest.py`` runs each direction on made-up figures: a latency
listed at 31.0 µs with 0.2 µs tolerance passes at 31.0 and 31.2 µs and
fails at 31.3 and 29.0 µs, and a counter listed at +1 passes at +1, fails
at 0, +2 and -1, and passes at +2 with a tolerance of 1.

Waveforms
---------

``TB_TRACE=1 bash tb/top/run.sh <case>`` builds the testbench with FST
tracing and writes ``build/tb/<case>/tb_top.fst``. Only ``u_top`` and the
cell models below it are dumped. ``tb/top/trace.vlt`` turns tracing off for
the testbench and its models, because Verilator 5.046 stops on a traced
``tb_top`` with ``Internal Error: tb/top/tb_top.sv:3:8:
../V3Localize.cpp:210: AstVarRef not under function``, with ``--trace`` and
``--trace-fst`` alike. Adding ``-fno-localize`` to ``--trace-fst`` makes
Verilator crash instead. The traced build is a separate build, so a normal
run after it builds again without tracing.

PHY management
--------------

Four clause 22 PHY models (``tb/models/fs_mdio_phy.sv``) share the MDIO line,
one on each phy_rst_n pin. They sit at addresses 1, 6, 17 and 30 for ports 0
to 3, and address 9 is left to the pull-up. Each model decodes every frame on
the line, keeps 32 registers and answers reads to its own address. Registers
1 to 3 are read-only, and register 3 reads 0x1620 plus the port number. A
model in reset releases the line and returns its registers to their reset
values, so a read after a PHY reset shows that the pin reached the PHY.

A model drives the second turnaround bit and each data bit after the MDC
rising edge that ends the bit before. Until its clock-to-output delay has
passed, the line carries the inverse of the new bit, so a master that samples
early reads a wrong value. The delay is 300 ns, the clause 22 maximum, at
ports 0 and 1, 150 ns at port 3 and 0 ns at port 2. A model flags these
clause 22 violations, and each one counts in ``tb_errors``:

=================================================  =================================
Check                                              Error when
=================================================  =================================
MDC period                                         under 400 ns
MDC high time, low time                            under 160 ns
MDIO setup and hold at MDC rising, master's bits   under 10 ns
preamble                                           fewer than 32 ones before a zero
start, opcode                                      not 01, neither 10 nor 01
write turnaround                                   not 10
first turnaround bit of a read, idle bit           line low
clock-to-output delay parameter                    above 300 ns (simulation stops)
=================================================  =================================

The master's bits are the preamble to the register address, and in a write
also the turnaround and the data. The MDC checks are off while a model is in
reset, because the power-on reset cuts MDC's high time together with
phy_rst_n.

The testbench checks the master against *Interface*, section "PHY
management", in every case. It counts core cycles at the falling edge of
core_clk and watches the ports of fs_mdio:

* MDC is high for 12 cycles and low for 12, and the first MDC rise comes 12
  cycles after the first preamble bit is driven.
* A frame starts 1 or 2 cycles after a COMMAND write that arrives while no
  frame runs, and it has 65 MDC rises without a pause.
* The MDIO output and enable change only where MDC falls, apart from the
  first preamble bit, and the enable follows the frame table in every bit.
  MDIO is never driven between frames.
* The master and the PHY models never drive the line at the same time, and
  at most one model drives it.
* phy_rst_n is low while the power-on reset is asserted, and otherwise it is
  the inverse of PHY_RESET from the cycle after each write.

The ``mdio`` case runs the steps below on ``bulk`` traffic. For every frame
the testbench polls STATUS until busy is low, and it expects busy to read
high at least once and exactly one more whole frame at the pins.

=========================================  ==================================================
Step                                       Expected
=========================================  ==================================================
writes of all ones to STATUS and to        COMMAND, STATUS, PHY_RESET, offset 0x00C and the
counter 0x108, then reads                  five counters read 0
writes of 0xA5C3 and 0x5A3C to register    the models hold the data, STATUS is unchanged and
4 at addresses 1 and 6, and of 0x8001 to   COMMAND reads the command
register 31 at address 1
reads of those registers, and of           the data with neither flag, COMMAND reads the
register 3 at every address                command
reads of registers 2 and 16 at address 9   data 0xFFFF with bit 17
a read at address 1, then a write to       STATUS reads busy with bit 18, and COMMAND reads
address 6 while it runs                    the read. The frame ends with the read data and
                                           bit 18, the model at address 6 is unchanged and
                                           the next read clears bit 18
PHY_RESET written 0xFFFFFFF5               reads 0x5 and phy_rst_n is 1010. A read at
                                           address 1 has no answer and one at address 6 is
                                           answered. After PHY_RESET 0, register 4 at
                                           address 1 reads 0
PHY_RESET 0x2 written in bits 20 to 45 of  the frame goes on and ends with data 0xFFFF and
a read at address 6                        bit 17
core, memory, USB and port 0 resets, each  each reset asserts while the frame runs, and the
sent right behind a read of register 3 at  frame ends with 0x1620 and neither flag. The USB
address 1                                  reset follows the COMMAND write without waiting
                                           for its acknowledgement, and COMMAND reads the
                                           command after the resync. The port reset waits
                                           for the end of traffic, and the configuration
                                           is written again after the core reset
counters after each group of steps         bytes twice the frames, the frames at the pins,
                                           one drop, the unanswered reads so far, no
                                           stalled cycles
SCRATCH written 0xC35A69F0 and read back   the pattern, and 0 after the resync that follows
                                           the power-on reset below
power-on reset in bit 50 of a write, with  MDC low, MDIO high and undriven, phy_rst_n 0000.
MDC high                                   After the resync the window and its counters
                                           read 0, the write has not reached the model, and
                                           a new write and read at address 1 succeed
=========================================  ==================================================

The power-on reset comes after the case's last register reads, so it leaves
the model comparison and the drop counts alone. ``results.txt`` gives the
number of frames seen at the pins as ``mdio_frames``.

SCRATCH is written before the reset because Verilator starts every flop at
0, and a read before any write cannot show a missing reset. At 8d4ef03 the
case passed, and it failed on a copy of the host register block whose SCRATCH
has no reset with ``mdio: SCRATCH after a power-on reset reads c35a69f0,
expected 00000000``.

At 417dfa7 the ``mdio`` case passed with 25 whole frames in 1,507 µs of
simulated time, and every other short case passed with the PHY models on the
line. Each check was seen to fail on one planted fault, each in its own copy
of the tree and none of them committed. The first nineteen faults were run
at b39c25c, the rest at f33170e, and the fault that ignores reads again at
417dfa7, where it fails without reaching the time-out:

======================================================  =================================================
Fault                                                   Error that caught it
======================================================  =================================================
preamble of 31 ones                                     preamble of 31 ones
start bits 00                                           start bits 00
opcode 11                                               opcode 11
write turnaround 11                                     write turnaround 11
master drives bit 46 low in every frame                 mdio low in the first turnaround bit of a read
master drives the idle bit low                          mdio low in the idle bit
MDC inverted, so MDIO changes where MDC rises           mdio changed 0.0 ns before mdc rose
PHY model hold limit raised to 250 ns                   mdio changed 240.0 ns after mdc rose
MDC high and low for 3 cycles                           mdc high for 60.0 ns, and the period and low time
PHY model delay of 400 ns                               simulation stops on the parameter
read bit taken 160 ns earlier                           STATUS after a read reads wrong data
PHY model drives bit 47 high                            STATUS after a read reads bit 17
PHY model drives from the rise of bit 45, a bit early   mdio driven by the master and by phys at once
master releases MDIO one bit late in a read             mdio driven by the master and by phys at once
master drives the idle bit of a write                   mdio driven in bit 64 of a write frame
COMMAND taken while busy                                mdc stopped in bit 0 of a frame
no-answer bit never set                                 STATUS after a read of phy 9 lacks bit 17
phy_rst_n high in the power-on reset                    phy_rst_n is 1111, expected 0000
phy_rst_n one cycle late after a PHY_RESET write        phy_rst_n is 1111, expected 1010
fs_mdio reset by the core reset                         0 whole mdio frames ran for one command
reads ignored by the master                             COMMAND write while idle started no mdio frame
MDIO enabled whenever no frame runs                     mdio driven between frames
write data with bit 8 inverted                          mdio phy 1 register 4 holds a4c3
MDC high in the power-on reset                          mdc 1 and mdio enable 0 during the power-on reset
read frames never end                                   mdc rose outside a frame
fs_mdio not reset by the power-on reset                 the write frame cut by the power-on reset ran
                                                        to its end
======================================================  =================================================

These are not checked:

* the busy bit to the core cycle. Only its level during and after a frame is
  read. At the pins a frame lasts exactly 1,560 cycles from its first driven
  bit to the last MDC fall, and starts 1 or 2 cycles after the write.
* the 680 ns for the line to rise after release, because the testbench
  pull-up is ideal, and the pin delays.
* a COMMAND write whose acknowledgement is lost in a USB reset and which is
  not taken. In the run the command is taken.
* the resets of ports 1 to 3, a power-on reset in other bits of a frame, and a
  PHY_RESET write after the turnaround of a read.
* the board's 10 ms PHY reset time.
* unknown values on MDIO, because Verilator is two-state.
* a counter's high word read before its low word.

Three guards of the testbench itself have not been seen to fail: a domain
reset that never asserts, an MDC rise after the idle bit and a frame that
starts other than 1 or 2 cycles after its COMMAND write.

Counter check
-------------

At the end of every top-level case, after the quiet period, the testbench
reads every counter of the register map through the USB FIFO model, the low
word and then the high word, and writes them to ``counters.txt`` with the
ring manager's next entry and free pages of each ring. Each line
holds the counter's address and value with the core cycles since the last
core reset before and after its read, the memory cycles since each
controller's initialization ended, and the host bytes, commands and dropped
bytes that the bridge has taken so far. The testbench adds its own figures:
frames started by each PHY model, frames started and on the line at the
last release of the core reset, clock losses and their length, port reset
commands, domain resets, host block reads per controller and the engine
status.

``tb/top/counter_check.py`` runs from the comparison once the trace and the
entries match. It predicts every counter of *Interface*, section
"Counters", and writes ``counters_check.txt`` into the case's output
folder, one line per counter with its value, its prediction and the
verdict. The case fails on any counter outside its prediction, on a counter
of the register map that is missing from ``counters.txt``, on a line that
does not parse, and when the file has no end line. Each failure names the
counter and gives both values.

Counters that are predicted exactly:

=================================================  =================================================
Counters                                           Prediction
=================================================  =================================================
receive port and parser bytes and frames           the port file's frames behind the ``D`` lines, less
                                                   the FCS, and the good frames of the file. A frame
                                                   is found by its descriptor, parsed with the key
                                                   that the ``K`` lines give for its port
drops by reason (FCS, RX_ER, runt, oversize)       the flags and lengths in the port file, in the drop
                                                   order of the speed bridge
overflow, clock loss, commanded reset, not         0 in a case without that event, and not
received                                           received the ``badpre`` frames of the port file
                                                   in a case without a clock loss or port reset
times down                                         the clock losses longer than 2.5 µs
parser classes and frames not steered              the model's parse of the delivered frames, and its
                                                   DROP NOT_STEERED records of the port
engine records, descriptors, payload bytes         the model's trace, ``D`` lines, MERGE and HOLD
                                                   lengths
mover bytes and discarded bytes, store rows        the model's extents and the class 0 payload of the
                                                   port
ring entries, pages taken, refusals                the model's entries, ``P`` lines with and without
                                                   a page
ring discarded and returned pages                  pages taken less entries and open slots (engine
                                                   status bits 13 to 8)
ring bytes                                         262,144 for the clear, the payload bytes and 16 per
                                                   entry
next entry of each ring (0x040 + 4r)               the model's entries of the ring, modulo 1,024, with
                                                   phase 1 on the first pass
free pages of each ring (0x080 + 4r)               the pool less the ``P`` lines of the ring that no
                                                   close of the model has ended
consumer entries and returns                       the model's entries
trace records not captured                         the model's records less those written
host bytes, commands and dropped bytes             the byte stream that the bridge took from the FIFO
                                                   model
error counters (parity, phase, order, generation)  0
=================================================  =================================================

The sums and products that the document states between counters (dropped
frames, fabric and SDRAM bytes, busy cycles, row misses, trace bytes, the
parser's stalled cycles) are checked against the values read.

Counters that are given a bound:

=======================================  ===================================================
Counters                                 Bound
=======================================  ===================================================
stalled and waiting cycles               0 to the core cycles since the core reset, or the
                                         memory cycles since initialization, and at most 3
                                         per row for a mover's write turn
idle checks                              core cycles / 6 less the descriptors, within 2
mover extents                            one to six per class 0 descriptor with payload
fabric commands                          the clear, the store's rows, the consumer's and
                                         host's block reads and one to four entries per
                                         block
SDRAM blocks per controller              the same sources split by addr[9] XOR addr[12],
                                         with each extent's page taken from the model's
                                         close of its slot and generation, or from the last
                                         MERGE or HOLD record of a slot still open, and the
                                         two controllers together equal to the fabric
refreshes                                8 + ⌊t / 1,875⌋ - 3 to 8 + ⌊t / 1,875⌋, with t
                                         taken 20 memory cycles early for the copy's age
consumer bytes                           a multiple of 64 and at least 16 per entry
trace records written                    at most the model's records
=======================================  ===================================================

A case with an event uses the traffic after it. After a core reset the
model's lines after the last ``R`` line, the ``D`` and ``P`` lines after it
and the frames that the PHY model starts after the release are used. A frame
on the line at the release is already among the frames started before it,
and it is left out, because the port neither receives nor counts it
(*Receive port*, section "Receive MAC"). A domain reset stalls the reader,
so overflow is then bounded by the frames started and bad FCS by its count
in the port file. A clock loss leaves each drop reason of its port within
one frame per loss, and a port reset command bounds them by the port file.
After a USB reset the host counts are bounded by the stream taken.

These counters are excluded, and the table gives the reason:

==================================================  ==============================================
Counters                                            Excluded when
==================================================  ==============================================
ring blocks written again, fabric writes lost       a memory reset, for which the document gives
                                                    no value
acknowledgements of another epoch                   any domain reset, for the same reason
SDRAM blocks and partial blocks                     any domain reset, because the controllers'
                                                    counts no longer follow the traffic
==================================================  ==============================================

A disagreement between the RTL and the document stays in the run as a
listed miss in ``tb/top/counter_misses.txt``, one line per case and counter
with its distance from the prediction and its reason. A listed counter is
reported as a miss and does not fail the case while it misses as listed
(section "Expected misses"), and every other counter of that case is still
checked.

Counter results
~~~~~~~~~~~~~~~

Each run checks 199 values: the 167 counters and the 32 ring registers. The
figures below come from commit c0518a9.

=================  ====  =========  ==========  ========  ============
Set                Runs  Exact, ok  Bound, ok   Excluded  Listed miss
=================  ====  =========  ==========  ========  ============
short cases        23    3,763      783         26        5
long cases         10    1,670      320         0         0
=================  ====  =========  ==========  ========  ============

At c0518a9 the listed misses were these:

===========================  ===================  =====  ==============  ================================
Case                         Counter              Read   Predicted       Cause
===========================  ===================  =====  ==============  ================================
``dr9_resets_core``          port 0 to 3 frames   12     11              the frame on the line at the
                                                                         release is counted as a drop,
                                                                         13 drops and 12 frames against
                                                                         24 frames started
``dr9_resets_memory_early``  fabric commands      8,810  8,760 to 8,809  one more command than the sum
                                                                         after a host read that is taken
                                                                         in the quiesce
===========================  ===================  =====  ==============  ================================

The ``dr9_resets_memory_early`` entry was taken off the list at b1a2e31,
because it no longer missed (section "Expected misses").

The ``dr9_resets_core`` entries were a fault of the check, and they were
taken off the list at 9984ad6. Each port had started 27 frames at the
release, the last of them on the line, and 52 in all. The check began its
window at frame 28 and so predicted 24 frames less 13 drops. The port
delivers frames 27 to 36, 50 and 51 and drops 37 to 49 for overflow, 25
frames in all, and neither receives nor counts frame 26, as the receive
MAC's rules require. With the window starting at frame 27 every port
predicts and reads 12 frames. A copy of the check whose window also takes
in the frame on the line predicts 13 on every port and fails.

The check was seen to fail on a copy of the ``bulk`` run with the ring
manager's entries changed from 72 to 71, on copies with one counter line
removed, with one value written in hex and without the end line, and on runs
written before the ring registers were read. In a copy of the RTL with the
receive port's runt and oversize reasons swapped, ``badfcs`` failed on port
0 (runts 1 against 3, oversize 3 against 1), where the model comparison and
the total drop count still agree. Ports 1 to 3 of that case have as many
runts as oversize frames, so the swap does not show there.

With the check, ``tb/top/run.sh short`` took 309 s on three cores, the build
included. The full CI suite (``make test``) was not run on this commit, and
neither synthesis nor the unit testbenches read the files that it changes.

Netlist smoke test
------------------

``make netlist`` (``tb/netlist/run.sh``) runs the netlist of ``make synth``
(``build/synth/fs_top.json``) through the top-level testbench on the short
case ``slotpressure``, 72 frames on each of the four ports. The netlist is
written as Verilog by Yosys and simulated in Verilator with these models:

====================================  ==========================================
Cells                                 Model
====================================  ==========================================
LUT4, CCU2C, TRELLIS_FF,              the installed Yosys library
TRELLIS_DPR16X4                       (``ecp5/common_sim.vh``, ``ecp5/ccu2c_sim.vh``)
``$_TBUF_`` (the MDIO driver)         the installed ``simcells.v``
DP16KD, EHXPLLL, IDDRX1F, ODDRX1F     the project's models in ``tb/sim``
TRELLIS_IO (all 72 bidirectional)     the project's BB model, which has the same
                                      pins, because Verilator takes no tristate
                                      through the library's I/O cell
MULT18X18D (two)                      ``tb/netlist/MULT18X18D.sv``, a product
                                      without registers, the only form that
                                      synthesis uses
====================================  ==========================================

``tb/netlist/prepare.py`` removes the parameters that a project model does
not declare, but only at their neutral value (an input multiplexer that
passes its pin, zero initial contents, GSR, and the PLL's trim and lock
settings). Any other value stops the run. The C++ of the netlist is about
150 MB, so it is compiled with ``-O1`` and ``-O0``.

Synthesis keeps no monitor port, so the netlist build (``tb_top`` with the
define ``NETLIST``) takes its files another way:

* ``trace.txt`` comes from the write port of the trace buffer, three rows of
  four DP16KD. The trace unit is armed before traffic to capture every
  record (define ``TRACE_ALL``: any record triggers, and 4,095 records
  follow the trigger).
* ``entries.txt`` is read from the SDRAM models once the run is over, ring
  by ring in index order. Every entry of the first pass has phase 1. A page
  that appears in two entries, or an entry of a second pass, fails the run,
  because its bytes may have been overwritten.
* ``accept.txt``, the model's input, is the one of an RTL run of the same
  case with the same arming (``tb/netlist/reference.sh``). That run must
  pass the full comparison first. A netlist that accepted a descriptor in
  another cycle would give other trace records, so the trace comparison
  also covers the accept log.

``compare.py --netlist --no-counters`` then runs the model on the accept log
and requires the netlist's trace and every ring entry with its page bytes
to equal the model's. The run also requires no SDRAM timing violation, no
USB protocol error, the drop count of each port equal to the frames that
the model passed over, the MDIO smoke frame of 65 MDC pulses, and the run
ending by itself. Last, ``trace.txt`` and ``entries.txt`` must equal those
of the RTL run.

The netlist run leaves out what needs the design's internal names:
page-to-entry latency, the counter check, the close queue overflow check,
the pool refusal check, the hash key check, the per-port count of accepted
descriptors, the domain reset and transfer checks (``fs_reset_checker`` is
not bound), the timeline and DMA activity files, the MDIO PHY models and
their frame checks, and every scenario but ``plain``.

``make netlist`` passed at f175e04, whose RTL is that of 2c0bb36, and
again at eeabedf after the two RTL changes of "Four-state run" below. Both
runs gave 288 segments and 192 pages, with the 480 trace records and the
192 entries equal to the model's and to those of the RTL run.

=========================  ==================  ==================
Step                       f175e04             eeabedf
=========================  ==================  ==================
``make synth``             468 s               363 s
LUT4 in the netlist        33,640              33,700
netlist build              747 s, three jobs   1,022 s, two jobs
netlist run (782 µs)       81 s                96 s
=========================  ==================  ==================

The RTL reference build took about 560 s with three jobs and its run 27 s.
All times were taken on a machine shared with other builds, so they vary by
a third from run to run. CI aims at 20 minutes. The netlist build can only
start once synthesis has finished, and the two with the run take 1,296 s
(21.6 minutes) at f175e04 before any other stage, so the smoke test runs in
``make full`` and not in CI, and CI was not run with it.

The check was seen to fail at f1a3398 on a copy of the netlist in which
bit 5 of SDRAM controller A's write data was wired to bit 4 (``FAIL
entries.txt ring 0 (part 0) line 1 differs``, the first page byte ``ce``
against ``ee``). A copy with the write enable of one page-store RAM row
inverted still passed, so a fault that this one case does not reach goes
unseen. Neither planted copy was run again on the later netlists.
``prepare.py`` stops on a DP16KD whose ADA3MUX is set to INV.

Receive port netlist run
------------------------

``make rx-netlist`` (``tb/netlist/rx_port.sh``) runs the top-level
testbench with each of the four receive ports replaced by the netlist that
synthesis makes of ``fs_rx_port``. Every other unit is the RTL of the short
cases, with the ASIC side of the wrappers. Only the port is synthesized, so
the run fits in under two minutes where the netlist smoke test needs a full
synthesis and a 17-minute build.

``fs_rx_port`` is synthesized alone by ``flow/synth.sh``, given the port as
its top, so the front end and options are those of the full synthesis:
``read_slang`` with the cell declarations of ``flow/blackboxes.py``, the
FPGA side of the wrappers and ``synth_ecp5 -nowidelut``. The log and
statistics pass through ``scripts/check_synth.py``.
``fs_top`` passes its own LOSS_CYCLES and STEADY_CYCLES to every port, so
the port is synthesized with the defaults of ``fs_top`` (100 and 5,000).
The netlist module declares both parameters again and stops the build
(``%Error-USERFATAL``) when an instance passes other values. The netlist
goes through ``prepare.py --top fs_rx_port`` and its cells use the models
of the netlist smoke test.

``tb/top/run.sh`` builds this variant when ``TB_RX_NETLIST`` names the
netlist's folder. It compiles the netlist and the cell models in place of
``rtl/proto/fs_rx_port.sv`` with the define ``RX_NETLIST``, writes into
``build/rx_netlist/tb`` and runs and compares the case as it does any
other. The define removes what reads the ports' internal names:

===============================================  ======================
Removed                                          Source
===============================================  ======================
MAC byte written in a port reset                 ``fs_reset_checker``
receive port counters in the survivor check      ``tb_resets.svh``
of a domain reset
frame start after a port reset, clock-loss and   ``tb_resets.svh``
link-down counts, RX_DV edge counts
bridge commit and drop lines, bridge             ``tb_timeline.svh``
occupancies (written as -1)
every scenario but ``plain``                     ``tb_top.sv``
===============================================  ======================

The scenarios are left out for build time. Their tasks are inlined into one
coroutine, which gcc compiles in about eight minutes at ``-O2``, while the
rest of the build takes under one minute. ``fs_fifo_reset_checker`` is
bound only to the FIFOs outside the ports, because the netlist has none.
Every other check of the short cases applies, including the counter check,
which reads the port counters over USB.

The case is ``bulk``, 52 frames on each port (``RX_NETLIST_CASE`` selects
another plain case). The comparison takes a frame that never reached the
core as a drop, so a port that drops every frame still matches the model.
The run therefore also fails when the model reports an unused frame on any
port. ``JOBS`` sets the build's parallel jobs, all cores by default.

At ad1384d the run passed with 208 segments, 72 pages and all 199 counters
matching the model. Its accept log, trace and entries were equal to those
of the RTL run of ``bulk``. Times on 15 cores with the model already built:

==================  ======  ================================================
Step                Time    Note
==================  ======  ================================================
synthesis           8 s     762 LUT4, 151 CCU2C, 690 TRELLIS_FF,
                            32 TRELLIS_DPR16X4, 7 DP16KD
preparation         1 s
testbench build     58 s    the RTL build of ``bulk`` took 564 s
run and comparison  27 s    1,508 µs simulated
whole target        93 s
==================  ======  ================================================

CI runs the target after synthesis and pack, once the model tests have
built the model. At fe8c3e5 the stage took 109 s there, beside the short
cases.

The run was seen to fail at ad1384d on a copy of ``fs_speed_bridge.sv``
whose ``gray_to_bin`` call for ``rd_code_part`` takes ``PTR_W`` as its
upper bit, one past ``rd_code_gray_at_wr``. With that copy the RTL run of
``bulk`` passed, because Verilator reads the missing bit as 0. Its netlist
dropped every frame as an overflow, 52 on each port, and the run ended
with:

.. code-block:: text

   FAIL counters: 8 outside prediction: port0.frames read 0, predicted = 52
   (good frames of the port file); port0.overflow read 52, predicted = 0
   (the reader keeps up); ...
   rx netlist: 52 frames of port0 never reached the core

Trace and entries matched the model on that copy, because no descriptor was
accepted. The parameter check was seen to stop the build when the testbench
gave ``fs_top`` a LOSS_CYCLES of 50.

Four-state run
--------------

``make fourstate`` (``tb/fourstate/run.sh``) runs ``fs_top`` in Icarus
Verilog, where every register and memory starts unknown. Icarus 13 does not
parse the RTL (named assignment patterns, member selects on arrays of
structures, implicit enum casts) or the testbench models (unpacked
structures), so the run differs from the top-level testbench in three ways.

* The design is elaborated by Yosys (``read_slang``, ``proc``, ``flatten``)
  with the ASIC wrappers, as ``tb_top`` has it, and written as Verilog with
  no optimization. The vendor cells use the models in ``tb/sim``. Because
  ``proc`` turns every ``if`` and ``case`` into multiplexers, an unknown
  condition gives an unknown result where an RTL simulator would take the
  ``else`` branch, so the run is stricter than four-state RTL simulation.
* The stimulus is a recording. The RTL reference run of ``slotpressure``
  (``tb/netlist/reference.sh``, define ``PIN_RECORD``) writes every input
  pin, the model side of each shared line (SDRAM data, USB data, MDIO), the
  USB strobes, each byte that the USB FIFO model took from the design and
  the PLL's outputs with their time in picoseconds, once per time step.
  ``tb_fourstate`` replays them to ``fs_top``, with the PLL's clocks and
  lock driven through a stand-in EHXPLLL (``tb/fourstate/EHXPLLL.sv``),
  because the PLL model's edges land a picosecond apart in the two
  simulators and so move clock-domain crossings by a cycle.
* The host side of the USB FIFO answers the design instead of being
  replayed, because the bridge's clock crossings can resolve a USB cycle
  apart in the two simulators and a replayed handshake then no longer fits.
  ``tb/fourstate/host_bytes.py`` takes from the recording each byte that
  the bridge read, with the time at which the host's queue last filled
  before the read. ``tb_fourstate`` offers each byte from that time on,
  whenever the design reads, and requires the bytes that the design writes
  to equal those that the recorded host took, in the same order. A read
  strobe without output enable, or a write strobe with it, counts as a
  strobe error.

The SDRAM and MDIO answers are still replayed, so the run compares the
other non-clock outputs (SDRAM commands, addresses and masks, MDC, PHY
resets, RGMII transmit and LEDs) with the recording. Every recorded change
must follow in order. A change more than 5 ps from its recorded time is
counted as shifted and reported, and a different value fails the run,
because the recorded answers then no longer fit the design. A time step
that ends on the value it started with counts as no change on either side.
At the end, every byte that the recorded host took more than 1 µs before
the recording ends must have been written, and every host byte offered by
then must have been read.

The check starts once the core, memory, USB and all four receive resets
have ended and runs to the end of the recording. It samples every
nanosecond, and again 1 ps later, so that a value caught within its time
step does not count. It fails on an unknown or floating output pin, an
unknown value driven on a bidirectional pin, or an unknown bit in any
signal of the watch list. ``tb/fourstate/watch.py`` draws the list from the
patterns of ``tb/fourstate/control_signals.txt``: the ports of every unit
instance named like a valid, ready, grant, request, enable, write strobe,
busy or done signal, and every register named ``state``, ``*_state``,
``state_*`` or ``phase``. The ports come from a second elaboration that
keeps the hierarchy. A pattern that matches nothing, or a port that is
missing from the flattened design, stops the run. At f175e04 the list holds
651 signals (2,996 bits), with 28 output and 4 bidirectional pins.

The reset-free RAMs (the engine's RSS table and generation RAM, the page
consumer's pointer RAMs, the chunk buffer's acknowledgement lap bits and
chunk kinds) start unknown like every memory. Their data outputs are not in
the list, so they may stay unknown until they are loaded, but a listed
signal that takes them in may not.

``tb/fourstate/run.sh --planted`` runs a copy of the RTL in which the trace
unit's state register has lost its reset. It passes only if that run fails
and names ``u_trace.state`` among the unknown signals.

Results
~~~~~~~

The run is a listed miss at 6da288b. Each row below is one ``make
fourstate`` run. The first used the replayed USB exchange, which lost step
with the design at 93.2 µs, and the RTL before the arbiter and page consumer
fixes of 2c0bb36.

=========  ===========  =========  ============================  =========
Commit     Unknown      Unknown    Output comparison             Verdict
           signals      pins
=========  ===========  =========  ============================  =========
e548786    101 of 650   17         out of step from 93.2 µs      FAIL
f175e04    5 of 651     1          in order, one false LED       FAIL
                                   difference at the end
eeabedf    0 of 651     1          as above                      FAIL
6da288b    0 of 651     1          in order to the end           FAIL
=========  ===========  =========  ============================  =========

Every unknown of f175e04 was traced to its source, the last one to a
likely source that no debug run has confirmed.

=================================  ============  ====================================
Signal                             Unknown       Source
=================================  ============  ====================================
``u_dma.u_chunks.retire_ready``    2.620 to      ``retire_entry`` read ``entry_kind``
                                   2.800 µs      at ``head``, a RAM without reset
                                                 that holds nothing until chunk 0
                                                 commits at 2.81 µs.
                                                 ``retire_valid`` was low all the
                                                 time, so no chunk retired on the
                                                 unknown value. A four-state
                                                 artefact, removed in eeabedf by
                                                 giving the kind only with
                                                 ``retire_valid``
write enables of page-store        544.240 to    unknown byte enables in every mover
group 0, lanes 2, 3, 6 and 7       570.440 µs    copy (all 260 up to 560 µs). The
                                                 take mask was indexed with
                                                 ``2'(lane - int'(row_pos[1:0]))``,
                                                 a signed two-bit value, so lanes 2
                                                 and 3 (and lanes 0 and 1 of the
                                                 next word) were read at negative
                                                 indexes. In this case only bytes
                                                 2, 3, 6 and 7 of a row were hit.
                                                 Removed in 37daeac
``sdram_a_dq``                     550.068 to    unknown data in write burst words
                                   556.436 µs    whose DQM is 1111, so the SDRAM
                                                 takes none of it. The likely source
                                                 is the page DMA's ``stage_entry``,
                                                 which holds no reset. A ring entry
                                                 write sends all four 16-byte slots,
                                                 with no byte enabled in a slot not
                                                 yet filled since reset. Remains at
                                                 eeabedf (1,055 samples)
=================================  ============  ====================================

The index in the mover is a hazard for other tools, not for this build.
Verilator and Yosys synthesis take the low two bits, which is why the RTL
runs and the netlist smoke test passed, while a tool that follows the
language's rule for an out-of-range read gives an unknown, which synthesis
may fill with any value. The change keeps the function. Yosys
(``equiv_make``, ``equiv_simple``, ``equiv_induct``) proves ``fs_mover``
before and after equal at every output and register once the unknown
branches are given the value that synthesis gives them (``opt
-mux_undef``), and the same check fails on a copy whose index adds
``row_pos`` instead of subtracting it. The chunk kind change is equal by
inspection, because both uses of ``retire_entry`` and every use of
``retire_ready`` are gated by ``retire_valid``. Synthesis maps the two
changes to 60 more LUT4 (33,700 against 33,640), so the synthesized logic
is not the same and place and route must be run again. The mover's unit
tests (5,793 checks), the page store's (4,637), the DMA's 12 scenarios and
its four-state ``tb_xcheck`` passed after them, and so did the 34 runs of
the short top-level set (``make tb``) and the netlist smoke test.

The false LED difference came from the comparison, not the design. The
recorded LED change lies 1 ps before the design's resets end, so it was
taken as part of the state before checking while the design's change was
compared, and the run failed for a recorded change that was missing. Since
6da288b, changes within 5 ps before checking starts are compared on both
sides.

The USB exchange stayed in step to the end in every run since 4c347b7:
2,064 bytes offered and read, 2,230 bytes written as recorded, no strobe
error. No SDRAM or RGMII output change moved by more than 1 ps.

The run stays a listed miss for the masked SDRAM data. The check counts
an unknown on any driven data pin, because the data bus is an output while
the controller writes, and it is not eased for lanes that DQM masks. The
miss closes once the masked slots are sent with known data, for example by
clearing ``stage_entry`` with the rings after reset, which is an RTL change
not made here.

The planted copy, with the trace unit's state register unreset, failed as
it must at eeabedf with ``unknown from 2.620 to 526.142 us: u_trace.state
(first xx)``, where the base run has it known throughout.

The whole run took 2,478 s at eeabedf: a reference build with two jobs,
284 s to elaborate and compile, and about 1,500 s to replay 949 µs. At
6da288b, with the reference build kept, it took 1,415 s. With
the reference build in front and CI's other stages it does not fit CI's
20 minutes, so it is part of ``make full`` and not of CI, and CI was not
run with it.

Counter bank equivalence
------------------------

``make formal`` (``tb/formal/counter_bank/run.sh``, outside CI) proves that
``fs_counter_bank`` answers every read as the implementation that it
replaced, kept beside the check as ``fs_counter_bank_reference``. Both banks
take the same increments, read strobes and addresses, which are free in
every cycle. Both start in reset, and the reset is free in every later cycle,
so a reset in mid-count is covered. The RAMs of both banks start with
arbitrary contents. From the second cycle on, ``cfg_hit`` and ``cfg_rdata``
of the two banks must be equal (the assertion ``answers_match``).

The proof is a k-induction (SymbiYosys ``mode prove``, ``smtbmc`` with
Yices, depth 2), so it holds for runs of any length. Because the step starts
from any state that meets the assertions, the check also asserts invariants
that tie the two banks together, and each is proved with the answers.

==================================================  ==========================================
Invariant                                           Needed because
==================================================  ==========================================
each count is equal in both banks, formed from the  a counter that has not been read could
high part (once its turn has come), carry and low   differ
part, and from the total (once filled) and part
the held high words are equal                       a high-word read returns the held word
the turns are equal and below N, and the filled     the counts are formed from them
flags are the counters whose turn has come
a low part with its carry set holds less than the   it then cannot wrap twice between turns
largest increment times the cycles since its turn
a part count holds at most the largest increment    it then cannot overflow
times the cycles since its turn
==================================================  ==========================================

Each task takes the parameters of one unit's bank at the full width of 48
bits. Narrower counts are not used, because the reference widens its read
sum to 48 bits before it wraps, so a narrowed count carries into bit
``WIDTH`` of the low word where the bank's count wraps. The planted task
leaves the invariants out, takes a bank whose read uses the high part in the
cycle of the counter's first turn, and must fail on ``answers_match``.

==============  ==  =====  ======  ======
Task            N   INC_W  Result  Time
==============  ==  =====  ======  ======
rx_port         13  3      PASS    174 s
engine          12  13     PASS    136 s
parser          9   3      PASS    79 s
ring_manager    10  5      PASS    107 s
consumer        6   12     PASS    20 s
mover           5   3      PASS    13 s
trace           3   4      PASS    5 s
page_store      3   2      PASS    4 s
planted         5   3      FAIL    1 s
==============  ==  =====  ======  ======

The figures are of de810a0. Each task has a limit of 900 s
(``FORMAL_LIMIT``), and a task that ends in anything but its expected
verdict, a time-out included, fails the run. A bank whose carry flag keeps
only the last wrap between two turns passes the basecase and fails the
induction on the count invariant, which also fails the run.

Line coverage
-------------

``make coverage`` measures the lines of the synthesized RTL that the
top-level testbench reaches. It runs ``TB_COVERAGE=1 tb/top/run.sh all``,
which builds ``tb_top`` with Verilator's ``--coverage-line`` in
``build/coverage/tb`` and runs the long and short cases of the case table
through it, each writing ``coverage.dat`` into its output folder. The run
also writes its cases and its commit there (``coverage_cases.txt`` and
``commit.txt``, the commit followed by ``+changes`` when tracked files
differ from it). Then ``tb/top/coverage_report.py`` merges the files with
``verilator_coverage``, prints the figure and writes
``build/coverage/report.md``, with the table per file and the unreached
lines grouped by file, and ``build/coverage/coverage.rst``, the chapter
*Line coverage results* with the commit of the run. That chapter of these
documents is the file as a run wrote it. ``make full`` includes the
target.

The coverage build takes the FPGA side of every wrapper (``rtl/wrap/fpga``)
with the cell models of ``tb/sim``, while the CI build of the testbench takes
the ASIC side. The lines measured are then exactly the files that synthesis
reads (``rtl/core``, ``rtl/proto`` and ``rtl/wrap/fpga``), and every case
also runs once on the block RAM tiles, distributed RAMs and kept
synchronizers that the device gets. The ASIC side is not measured, because
it is not synthesized for the device. It runs in every CI case.

Verilator places a line point on each statement block of an ``always``,
``initial`` or function body and on each branch of an ``if`` or ``case``.
A line is counted when it holds a point, and it is reached when a case
reaches it in any instance. Continuous assignments, instances and
declarations hold no point, so they are neither counted nor reported. The
testbench, its models and the cell models (``tb/``) are not measured.

========================================  ===========================================
Excluded                                  Reason
========================================  ===========================================
``rtl/core/fs_pkg.sv``                    types and constants only
``rtl/proto/fs_pll.sv``,                  instances and constant assignments only,
``rtl/proto/fs_rgmii_tx.sv``              so no line holds a point
``fs_clock_div``, ``fs_clock_gate``,      not instantiated by ``fs_top``, so not
``fs_pulse_sync`` (FPGA sides)            synthesized
``data_position`` and ``check_mask`` of   evaluated at elaboration for parameters,
``fs_secded``, ``tile_width`` and         with no logic of their own
``tile_depth`` of ``fs_sram_dp``
lines under ```ifndef SYNTHESIS``         simulation checks that synthesis does not
(2 in ``fs_parser``, 5 in                 read
``fs_sdram_ctrl``)
========================================  ===========================================

The exclusions are listed in ``tb/top/coverage_exclude.txt``, a file or a
file and function a line with its reason, and the ```ifndef SYNTHESIS``
regions are found in the sources. The report fails when the data names a
file outside the measured folders, when a measured file has no line in the
data and is not listed, when a listed file has lines in the data, and when a
line of a listed function is reached. It also fails when a case of the run
did not pass, left no ``coverage.dat`` or left one with a line that does not
parse, when the run's commit is not recorded, when ``verilator_coverage`` is
missing or fails, and when the figure is below the specification's 90%.

Coverage results
~~~~~~~~~~~~~~~~

The figures of the latest run are in *Line coverage results*, per file,
with the lines that no case reached. At 2ad134c ``make coverage JOBS=4``
passed 49 of 49 cases (48 simulations and the self-test) and
reached 3,639 of 3,652 lines (99.6%). The run took 39 minutes on
four cores with other work on the machine, the build included. The unit
testbenches were not merged into this figure, and no figure with them was
made.

======================================  =====  =====  ======  ================================
Run                                     Lines  Hit    %       Cases
======================================  =====  =====  ======  ================================
bcbd153, the RTL of 7868a6f             3,575  3,552  99.4    47 of 47 passed
de7f7d7, after the merge of the RTL of  3,652  3,631  99.4    46 of 48 passed
288060b                                                       (``long_trace_captures`` and
                                                              ``long_trace_edges`` failed)
2ad134c, with the cases below           3,652  3,639  99.6    49 of 49 passed
======================================  =====  =====  ======  ================================

The merge brought 77 more lines, most of them in the USB bridge, the SDRAM
controller and the key banks of ``fs_hash_key``. The figure of de7f7d7 was
taken from the data of that run with the report's case check set aside, for
comparison only, because the report refuses a run with a failed case. Three
groups of lines that it did not reach are function that a user relies on,
and each now has a case:

========================================  =====  ==================================================
Lines                                     Count  Reached by
========================================  =====  ==================================================
``fs_engine`` 912 to 913, DROP NO_PAGE    2      ``pool_exhaustion``, the first short case whose
                                                 page opens are refused since the pool's fixes
``fs_hash_key`` 69 to 73, a key write     5      ``hash_key_write``, whose third key now comes as
during the bank copy restarts it                 two commands sent back to back
``fs_usb_bridge`` 141 to 143, a byte      3      ``registers``, with the FIFO chip model's stalls
refused by the FIFO chip is driven again
========================================  =====  ==================================================

The 13 lines that no case reaches fall into these groups:

========================================  =====  ==================================================
Lines                                     Count  Reason
========================================  =====  ==================================================
``default`` arms of the state machines    5      unreachable by design, because the state registers
in ``fs_page_dma`` 898, ``fs_page_pool``         take only the listed states (page DMA head, page
278, ``fs_rgmii_rx`` 159,                        pool, MAC frame state, SDRAM controller, bridge
``fs_sdram_ctrl`` 540 and                        read side)
``fs_speed_bridge`` 332
``fs_host_regs`` 89 to 92                 4      not a gap. The case items of ``arg_bytes`` end in
                                                 ``return``, and Verilator 5.046 records no hit for
                                                 such items although every command passes through
                                                 them. A small module with the same function reads
                                                 0 for each item, and 1 once the items assign the
                                                 function name instead
``fs_rgmii_rx`` 117 and 125               2      error paths of a faulty line: a frame that starts
                                                 with a byte that is neither preamble nor SFD, and
                                                 RX_DV falling inside the preamble. The PHY model
                                                 sends a damaged preamble byte only after the first
                                                 (``badpre``), so neither occurs at the top level.
                                                 Both are specified (*Receive port*, a frame
                                                 dropped in its preamble is counted as not
                                                 received). The coverage of the receive port's
                                                 unit testbench was not measured, so whether its
                                                 bad-preamble cases reach them is not known
``fs_rgmii_rx`` 153                       1      error path: the receive clock stopping while the
                                                 MAC discards such a frame
``fs_sdram_ctrl`` 162                     1      error path after a memory-side reset: a partial
                                                 block that shows as beats with no head, which the
                                                 memory resets of ``dr1_rx_reset`` and
                                                 ``dr9_resets`` did not give
========================================  =====  ==================================================

Reaching ``fs_rgmii_rx`` 117 and 125 at the top level needs two more
port-file flags, a first preamble byte other than 0x55 and RX_DV falling
inside the preamble, in the PHY model, the model's reader and the counter
check. They have not been added.

The report was seen to fail on bad input, each time with exit status 1 and
a message that names the fault. On the data of 2ad134c it failed with
``--minimum 99.9`` (``line coverage 99.6% (3639 of 3652 lines, 48 cases) is
under 99.9%``), with the lines of ``fs_trace.sv`` removed from every
``coverage.dat`` (``rtl/proto/fs_trace.sv has no line in the data and is not
listed``) and with the ``coverage.dat`` of ``bulk`` removed (``bulk: no
coverage data``). The run of de7f7d7 failed ``make coverage`` on its two
failed cases (``2 of 48 cases failed or left no data``).
