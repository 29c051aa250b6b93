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

After the quiet period the testbench starts one MDIO read frame and checks
that MDC pulses 65 times and that every phy_rst_n is high. The read goes to
address 0, where no PHY model answers, and the checks of "PHY management"
below apply to it as to every frame. A wrong count or level is counted in
``tb_errors``.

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
``mdio_frames``                             whole MDIO frames seen at the pins
``sdram_errors``, ``usb_protocol_errors``,  checks of the models and monitors, all zero in a
``close_overflow``, ``tb_errors``           good run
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
``mdio``               the PHY management window, the PHY models and the
                       resets that meet an MDIO frame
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
``mdio``             ``bulk``          the steps of "PHY management" from the
                                       start of traffic, and a power-on reset
                                       after the case's last register reads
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
power-on reset in bit 50 of a write, with  MDC low, MDIO high and undriven, phy_rst_n 0000.
MDC high                                   After the resync the window and its counters
                                           read 0, the write has not reached the model, and
                                           a new write and read at address 1 succeed
=========================================  ==================================================

The power-on reset comes after the case's last register reads, so it leaves
the model comparison and the drop counts alone. ``results.txt`` gives the
number of frames seen at the pins as ``mdio_frames``.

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
