Receive port
============

Each of the four gigabit ports has one receive port (``fs_rx_port``). It
contains the RGMII receive MAC (``fs_rgmii_rx``), the 12 KB speed bridge
(``fs_speed_bridge``), the receive clock monitor (``fs_rx_clock_monitor``),
the idle RGMII transmit side (``fs_rgmii_tx``), the port counters and the
port's register window. The MAC and the bridge write side run on the port's
own receive clock (rx_clk, the PHY's RXC). The bridge read side, the counters
and the registers run on core_clk. Frames leave the port on the received frame
interface (Data formats and internal interfaces, "Received frame").

Ports
-----

=======================  ===  ==========  ============================================
Port                     Dir  Clock       Use
=======================  ===  ==========  ============================================
rx_clk                   in   ``-``       RXC from the PHY, 125 MHz
rgmii_rxd[3:0]           in   rx_clk      receive data, both edges
rgmii_rx_ctl             in   rx_clk      RX_DV on the rising edge, RX_DV xor RX_ER on
                                          the falling edge
rgmii_txc                out  tx_clk90    forwarded transmit clock
rgmii_txd[3:0]           out  mem_clk     transmit data, held at zero
rgmii_tx_ctl             out  mem_clk     held low
mdc, mdio_out, mdio_oe   out  ``-``       held low, MDIO released
core_clk                 in   ``-``       50 MHz core clock
mem_clk                  in   ``-``       125 MHz transmit data clock
tx_clk90                 in   ``-``       125 MHz, 90 degrees after mem_clk
por_n                    in   async       power-on reset (board reset or PLL loss of lock),
                                          not a copy released in rx_clk
rx_rst_n                 in   async       receive domain reset from the reset controller
quiesce                  in   async       stop request ahead of a commanded port reset
core_rst_n               in   core_clk    core domain reset, released synchronously
rx_valid ... rx_count    out  core_clk    received frame interface
rx_ready                 in   core_clk    received frame interface
rx_down                  out  core_clk    the receive clock is lost or not yet steady
cfg_wr, cfg_rd           in   core_clk    register strobes
cfg_addr[9:2]            in   core_clk    register word address in the 1 KB window
cfg_wdata[31:0]          in   core_clk    write data (no register is writable)
cfg_rdata[31:0]          out  core_clk    read data in the cycle after cfg_rd, else zero
=======================  ===  ==========  ============================================

Receive MAC
-----------

RXD and RX_CTL are captured by IDDRX1F cells clocked by rx_clk. The PHY
must run with its internal receive clock delay off. RXC then changes with
the data at the pins, and the delay of rx_clk through its pin and the
global network moves the sampling edges into the eye ("Interface timing"
below). The MAC adds no delay of its own. Q0 of each IDDRX1F is
taken as the rising-edge sample and Q1 as the falling-edge sample that follows
it, so a byte is ``{Q1 of RXD, Q0 of RXD}``. This pairing is an assumption about
the primitive that the bench must confirm.

After reset, and after any stop request, the MAC waits for one idle sample
(RX_DV low) in the byte register behind the capture cells before it looks
for a frame. The byte register is cleared only by the pointer reset, to
"data valid", so the reset value never counts as that idle sample. A frame
already on the wire when a core reset ends, with RX_DV high in the first
sample after the pointer reset, is therefore neither received nor counted.

Through a port reset the byte register goes on sampling the line. A frame
whose first preamble byte is loaded into the byte register on the first
rx_clk edge after the edge that releases the MAC's logic reset, or later,
follows an idle sample and is received. A frame whose first byte was loaded
on the releasing edge or earlier is counted as not received. The wait for the
idle sample does not look at the stop request. The stop and the logic reset
reach the MAC through separate synchronizers, so the stop can fall one cycle
after the release, and a wait that returned to the stopped state would lose
the frame received above. A stop still high once the MAC is idle stops it
there.

A frame starts at the SFD (0xD5) after zero to seven preamble bytes (0x55).
Any other byte before the SFD discards the burst until RX_DV falls. The frame
ends when RX_DV falls. Its bytes, from the destination address through the
FCS, are passed to the bridge one per rx_clk cycle. The MAC checks:

============  ===========================================================
Check         Rule
============  ===========================================================
FCS           the CRC-32 over all bytes including the FCS leaves the
              residue 0xDEBB20E3 (in the bit-reversed register form)
RX_ER         RX_DV and RX_ER are both high in any byte of the frame
Runt          fewer than 64 bytes including the FCS
Oversize      more than 1,522 bytes including the FCS. Bytes after the
              1,523rd are not passed to the bridge.
============  ===========================================================

Carrier extension and false carrier (RX_DV low, RX_ER high) are ignored.

Speed bridge
------------

The bridge is a store-and-forward dual-clock FIFO of 3,072 words of 32 bits
(12,288 bytes) in one ``fs_sram_dp``, which the FPGA side maps to six 512 × 36
block RAMs. A second ``fs_sram_dp`` of 256 × 11 bits holds the frame queue, one
entry per committed frame with its length without the FCS. A queue of 256
entries is enough because the smallest good frame takes 15 words, so at most
204 frames fit in the data store.

The write side packs bytes little-endian into words, every frame starting on
a new word at the committed pointer. A word is written only while the store
has room. When the frame ends, it is committed if every check passed, no word
was refused for lack of room and the frame queue has a free entry. The length
without the FCS is then written to the frame queue, the queue's write pointer
advances in the same cycle as that write, and the committed pointer moves past
the last word that holds a frame byte. Otherwise the frame is dropped and one
drop record is sent to core_clk. A dropped frame leaves nothing behind, because
the next frame is written from the committed pointer again. The last frame
byte always lies in a word that has been written, because the four FCS bytes
follow it.

The full flags of the store and of the frame queue are registered. The write
address moves at least four cycles before the next word write, and a frame
that can be committed lasts at least 64 cycles, so both flags see a settled
write pointer. The read pointers they use are one rx_clk cycle older, which
can only make the store or the queue look full for one cycle longer.

The drop reason is the first that applies, in this order:

=====  ================  ==================================================
Code   Reason            Cause
=====  ================  ==================================================
5      reset             the frame was cut by a stop request (commanded reset)
1      RX_ER             receive error inside the frame
2      runt              below 64 bytes
3      oversize          above 1,522 bytes
4      overflow          the data store or the frame queue was full
0      bad FCS           CRC residue wrong
``-``  clock loss        the frame was cut by a stopped rx_clk
=====  ================  ==================================================

The read side takes the next queue entry, then reads the frame's words from
the data store into a three-word output buffer and offers them on rx_frame. A
word read is issued whenever the buffer and the read in flight together hold
fewer than three words, so the read side delivers one word per core_clk cycle
with two idle cycles between frames. That is 1.6 Gb/s against the 1 Gb/s line.
In the last word, the bytes beyond rx_count are zero. A full store covers
12,288 × 8 / 1 Gb/s = 98 µs of stalled reader at line rate.

The data store pointers take 2 × 3,072 values, which is not a power of two.
The read pointer crosses to rx_clk as the reflected Gray code of its value
plus 1,024 in a 13-bit code. The codes of 1,024 and 7,167 differ only in the
top bit, so the wrap changes one bit like every other step. The write side
turns the code back into an address and a lap bit over four pipelined
register stages, which only makes its view of free space more conservative.

Resets
------

The port uses three resets in the rx_clk domain, all asserted asynchronously
and released through ``fs_reset_sync``.

==================  =====================================  ===============================
Reset               Asserted by                            Clears
==================  =====================================  ===============================
pointer reset       power-on reset, core reset             committed pointers, frame queue
                                                           write pointer, the open-frame
                                                           flag, record FIFO write side,
                                                           the MAC's byte register
logic reset         the above and rx_rst_n                 MAC, frame being written
divider reset       power-on reset only                    clock monitor divider
==================  =====================================  ===============================

A receive port reset (rx_rst_n, from clock loss or a host command) resets only
the write side logic. The committed pointers keep their values, so every
committed frame stays in the store and the read side goes on delivering it.
When the write side leaves reset it starts its next frame at the committed
pointer. This has the same effect as restarting both pointers once the reader
has caught up, and it does not make the port wait for a stalled reader before
it accepts frames again. The frame being received is never committed and is
counted as one drop.

A core reset clears the read side and, through the pointer reset, the
committed pointers and the write side. The read side stays in reset until the
pointer reset has been seen at core_clk, and no word is offered while either is
in reset. Frames held in the bridge are lost with the core reset, and the
counters are cleared.

A commanded port reset must raise ``quiesce`` at least 8 rx_clk periods
(64 ns, four core_clk cycles are enough) before rx_rst_n asserts. On quiesce
the MAC ends the frame in progress, which is dropped with reason "reset", and
the write side stops writing the RAM. A frame is in progress once the MAC has
taken its first preamble byte or SFD, one cycle after the byte is loaded into
the byte register. A frame whose RX_DV rises in the cycle that the stop
reaches the MAC, or later, is counted as not received instead. The drop
record is in the record FIFO before the reset can assert, and the record FIFO
is not cleared by a port reset. ``quiesce`` may fall together with the
release of rx_rst_n.

Receive clock loss
------------------

The monitor divides rx_clk by 16 into a toggle that is reset by the power-on
reset only. Each level of the toggle lasts 64 ns, or three core_clk cycles, so
every edge is seen after the ``fs_sync`` at core_clk.

==================  ==============  =====================================
Event               core_clk count  Time
==================  ==============  =====================================
port declared down  100 cycles      2 µs without a toggle edge
port declared up    5,000 cycles    100 µs of toggle edges after the loss
==================  ==============  =====================================

``rx_down`` is a level at core_clk. The reset controller holds the port's
receive domain reset while it is high. The port's ``por_n`` must not be a copy
released in rx_clk, because the core_clk side of the monitor has to leave
reset while RXC is absent. After power-on the port starts up, and
``rx_down`` rises 2 µs later if rx_clk is absent. The port returns about
100.1 µs after its clock does, and the MAC then waits for an idle line.
Neither the core nor the bridge read side is reset.

A frame whose RX_DV rises while the MAC is not listening (its logic in reset,
stopped by a quiesce, or waiting for an idle line after a reset) never reaches
the bridge. Two flops on the pointer reset follow RX_DV through the port
reset, and a rise seen while the MAC is not listening sends a drop record
with reason code 6, after any record of the bridge in the same cycle. The
frames that a partner sends before a recovering port is up are counted in
this way. A frame that the MAC drops in its preamble, for a byte other than
0x55 before the SFD or for RX_DV falling, sends the same record.

A frame cut by a stopped clock cannot report itself, because the port reset
that follows clears the MAC and the bridge write side. The port therefore
keeps an open-frame flag on the pointer reset. It is set in the cycle after a
frame's first byte is loaded into the byte register, if the MAC takes that
byte, and cleared in the cycle that the frame is committed, its drop record
is written or its preamble is found lost. A good frame is committed on the
fourth rx_clk edge after its first idle byte is loaded, when the frame queue
entry is written and the committed pointer moves with the queue's write
pointer. A port reset that cuts the commit therefore leaves both pointers as
they were. At core_clk, when ``rx_down`` rises with the synchronized flag
high, one drop is counted with reason "clock loss". In the first cycle of the
returning clock the logic is still in reset, and the flag is cleared without
a record.

Every other record survives the outage, in the record FIFO or in the flops
on the pointer reset, and is written once the clock returns. A frame whose
first byte is the last one loaded before the clock stops is not yet open. Its
RX_DV rise is seen in the first cycle of the returning clock, while the MAC is
in reset, and it is counted as not received then.

The flag is set and cleared per frame, so the previous frame must be
committed or recorded before the next frame's first byte is taken. The write
side starts the next frame at the committed pointer, so that pointer must
have moved before the SFD is taken. Both hold with three idle cycles between
frames, and legal RGMII framing keeps far more.

Counters and registers
----------------------

Every counter is kept at core_clk, so no count crosses a clock domain as a
value. Bytes, frames and stalled cycles are counted on the rx_frame interface.
Drops arrive as records through an 8-entry ``fs_async_fifo`` and as the clock
loss event. A legal frame and its gap take at least 13 rx_clk cycles, far
slower than the FIFO is emptied, so records are lost only on input that breaks
the RGMII framing.

Counters are 48 bits, wrap, and are cleared by the power-on reset and the core
reset. They are kept in one ``fs_counter_bank``, so reading the low word of a
counter copies its bits 47 to 32 into the port's one holding register, which
every high word returns. The exact increment of each counter is given in
*Interface*, section "Counters".

=======  =========================================================================
Offset   Register
=======  =========================================================================
0x000    status: bit 0 link up (``rx_down`` low), bit 1 receive clock present (a
         toggle edge within the last 2 µs), bit 2 receive logic in reset
0x100    bytes delivered on rx_frame, FCS excluded
0x108    frames delivered on rx_frame
0x110    frames dropped, all reasons
0x118    stalled cycles (rx_valid high, rx_ready low)
0x120    drops for bad FCS
0x128    drops for RX_ER
0x130    drops of runts
0x138    drops of oversize frames
0x140    drops for overflow
0x148    drops for clock loss
0x150    drops for a commanded reset
0x158    times the port went down
0x160    frames not received while the MAC was not listening
=======  =========================================================================

Clock crossings
---------------

=============================  ========  ========  ======================================
Signal                         From      To        Synchronizer
=============================  ========  ========  ======================================
data store read pointer        core_clk  rx_clk    13-bit offset Gray code, ``fs_sync``
frame queue read pointer       core_clk  rx_clk    9-bit Gray code, ``fs_sync``
frame queue write pointer      rx_clk    core_clk  9-bit Gray code, ``fs_sync``
data store and queue contents  rx_clk    core_clk  none, read only after the queue
                                                   write pointer has crossed
pointer reset level            rx_clk    core_clk  ``fs_sync``, holds the read side
drop records                   rx_clk    core_clk  ``fs_async_fifo``, 3 bits, 8 entries
open-frame flag                rx_clk    core_clk  ``fs_sync``
logic reset level (status)     rx_clk    core_clk  ``fs_sync``
monitor toggle                 rx_clk    core_clk  ``fs_sync``
quiesce                        async     rx_clk    ``fs_sync``
resets                         async     rx_clk    ``fs_reset_sync`` (three)
por_n                          async     core_clk  ``fs_reset_sync`` (monitor)
por_n                          async     mem_clk,  ``fs_reset_sync``
                                         tx_clk90
=============================  ========  ========  ======================================

The Gray-coded buses need a routed skew below one period of the receiving
clock (8 ns at rx_clk).

Transmit side
-------------

The transmit side only idles. TXD and TX_CTL are driven low by ODDRX1F cells
on mem_clk, and TXC is forwarded by an ODDRX1F on tx_clk90 with 1 in the first
half and 0 in the second, so the clock edges fall in the middle of the data
eye. The port's MDC and MDIO outputs are parked (MDC low, MDIO released)
and left open at the top level, where fs_mdio drives the management pins.

Interface timing
----------------

The budget is computed by ``scripts/io_budget.py`` from a routed seed folder
(``--interfaces rgmii_rx,rgmii_tx``). The FPGA figures come from the routed
design of a532528 on seed 2 where its SDF gives them, and from the Project
Trellis timing database for the ECP5, speed grade 8 (device data),
otherwise. Seeds 1 and 4 of a532528 give the same routed figures, so the
margins below hold on the three routed seeds. Figures marked (a) are assumed and
must be replaced by the data sheets' figures. The PHY figures are those of
the RGMII 2.0 specification for a PHY with and without its internal delay.

=============================================  ==============  =======================
Figure                                         Value (ns)      Source
=============================================  ==============  =======================
LVCMOS25 input buffer                          0.826 to 0.876  device data
I/O cell connection to the IDDRX1F             0.050           routed, a532528, seed 2
RXC pin to its clock buffer                    0.250           routed, a532528, seed 2
global network, clock buffer to a leaf (a)     1.0 to 2.5
IDDRX1F setup, hold                            0.305, 0.197    device data
ODDRX1F, CLK to the pad connection             0.739 to 0.743  device data
I/O cell connection from the ODDRX1F           0.100           routed, a532528, seed 2
skew of tx_clk90 to mem_clk (a)                ±0.3
trace mismatch of clock and data (a)           0.1
PHY data to RXC, delay off (a)                 ±0.5
PHY data valid around RXC, delay on (a)        1.2 each side
PHY TXD setup and hold to TXC, delay off (a)   1.0 each
=============================================  ==============  =======================

RXC and the data pass the same kind of input buffer, so that term cancels.
rx_clk reaches the IDDRX1F 0.250 ns plus the global network after its
buffer, and the data 0.050 ns after theirs, so every sampling edge lies
1.20 to 2.70 ns after the PHY's edge as the data see it. With the PHY's
delay off, a data half period is valid from 0.5 ns after one RXC edge to
0.5 ns before the next, 4 ns later.

=================  =============================================  ===========
Path               Derivation                                     Margin (ns)
=================  =============================================  ===========
receive setup,     1.20 − 0.5 − 0.1 − 0.305                       0.29
delay off
receive hold,      4 − 0.5 − 2.70 − 0.1 − 0.197                   0.50
delay off
receive setup,     1.2 + 1.20 − 0.1 − 0.305                       1.99
delay on
receive hold,      1.2 − 2.70 − 0.1 − 0.197                       −1.80
delay on
transmit setup     2 + 0.739 − 0.743 − 0.3 − 0.1 − 1.0            0.60
transmit hold      4 + 0.739 − 2 − 0.743 − 0.3 − 0.1 − 1.0        0.60
=================  =============================================  ===========

With the PHY's receive delay off, the capture has margin for any global
network delay from 0.71 to 3.00 ns. With the delay on, the PHY's 2 ns and
the network's delay add up, and the hold check passes only below 0.70 ns,
under the assumed range, so the delay must be off. The margins rest
on the assumed network delay, and the setup margin of 0.29 ns is thin. An
input delay cell on the data would move the window if the bench shows the
capture at its edge.

TXD and TX_CTL change on mem_clk and TXC on tx_clk90 a quarter period later,
through the same kind of cell and pad, so TXC reaches the PHY 2 ns after the
data less the clock skew, the spread of the ODDRX1F and the trace mismatch.
The PHY must run with its transmit delay off. The transmit side idles in
this design, and the budget holds for the day it carries frames.

PHY model
---------

``tb/models/fs_rgmii_phy.sv`` drives RXC, RXD and RX_CTL. Its clock period is
8 ns times (1 + (PPM + DRIFT_PPM × sin(2πt / DRIFT_PERIOD_US)) × 10⁻⁶), with the
edges placed from an accumulated real time so that the offset does not round
away. Data changes at the start of each half period and RXC switches a quarter
period later, matching the MAC's capture above.

====================  ==============================================================
Task or variable      Use
====================  ==============================================================
send_frame            queue a frame (bytes through the FCS, gap, fcs, er, short,
                      a damaged preamble byte)
play_file             queue every frame of a test case port file
stop_clock            hold RXC low and drop the rest of the frame on the wire
start_clock           restart RXC with an idle line
wait_idle             wait until every queued frame has been sent
frames_started        frames whose preamble has begun
frames_sent           frames sent to their last byte
frame_log             every queued frame as sent, with its flags
====================  ==============================================================

In a port file, several flags are joined by commas (``fcs,er``). The flag
``fcs`` inverts the last FCS byte, ``er`` replaces the middle byte with an
error symbol (RX_DV and RX_ER high, data 0x0E), ``short`` sends one
preamble byte before the SFD and ``nopre`` none. The MAC accepts a short or
missing preamble, so a frame flagged only ``short`` or ``nopre`` is
delivered. ``badpre`` sends 0x5D as the sixth of seven preamble bytes, so
the MAC drops the frame as not received.

Verification
------------

The unit testbench (``tb/unit/rx_port``) runs the port in Verilator against the
PHY model at +100 ppm with 50 ppm of drift and a core-side reader with random
back-pressure. It compares every delivered frame byte for byte with the frames
sent, and checks every counter after each case. It prints ``N passed, N
failed`` and exits nonzero on a failure or a time-out. ``tb/unit/rx_port/run.sh``
runs it together with the four-state run below, and ``run.sh --mutants`` runs
the planted faults.

==============================  ==============================================================
Case                            Expected
==============================  ==============================================================
line rate                       150 frames (64, 1,522 and random lengths) at the minimum gap
                                with a 75% ready reader are all delivered, no drop
error file                      the frames of ``tests/cases/rx_port_errors`` give two drops
                                each for FCS, RX_ER, runt and oversize, and the rest arrive
overflow, 1,518-byte frames     20 frames to a stalled reader, the first 8 are kept and 12
                                counted as overflow
overflow, 64-byte frames        250 frames to a stalled reader, 200 to 204 are kept, the
                                rest counted as overflow
clock loss, 10 µs and 500 µs    clock stopped in a frame with 5 frames committed and the
                                reader stalled. Down within 2.5 µs, the 5 frames arrive,
                                exactly one drop (clock loss), up again within the
                                specification's 1 ms.
clock loss 20 µs, early frames  as above, with three frames sent as soon as the clock
                                returns, before the port is up. They are counted as not
                                received, four drops in all.
host reset                      quiesce and reset in a frame with 4 frames committed and the
                                reader stalled, released while the frame is on the wire.
                                One drop (reset), the 4 frames and the next ones arrive.
release in a preamble           reset released five bytes into a preamble. That frame is
                                not received and counted as such, the next one arrives.
bad preamble                    a frame with 0x5D in its preamble between two good frames.
                                The good frames arrive, one drop (not received).
core reset                      reset in mid-traffic. In the first cycle after the release
                                no word is offered and a counter reads zero, and the
                                following frames arrive whole.
quiesce at a frame start        the stop reaches the MAC from six cycles before the first
                                preamble byte to six after it. Each frame is counted once,
                                as not received if its RX_DV rose with the stop high and
                                as a reset drop otherwise.
frames through a host reset     64-byte frames at the minimum gap through a whole commanded
                                reset, its start moved one cycle per step over 84 steps.
                                Every frame is delivered or counted once.
release at a frame start        the stop falling with the logic reset's release and one
                                cycle after it, and the first preamble byte loaded from
                                four edges before the first MAC cycle to four after. The
                                frame is received from the first MAC cycle on, and counted
                                as not received before it.
clock stop at each edge         RXC stopped after each edge from one before the first
                                preamble byte to three after it, and from one before the
                                first idle byte to five after it. Each frame is delivered
                                or counted once, a clock-loss drop from one edge after its
                                first byte.
core reset at a frame           a core reset released 60 to 1 cycles after a frame starts
                                on the wire, and 0 to 4 cycles before one starts. A frame
                                on the wire at the port's first sample is neither
                                delivered nor counted, and a later one is received.
==============================  ==============================================================

In these sweeps the testbench samples RX_DV at the output of the capture
cells, the stop and the reset releases inside the port to find the edge that
each step reached. The expected count follows from that edge by the rules
above, and a case fails if the edges named in the table were not reached.
Every result checked is a counter or a delivered frame.

``tb/unit/rx_port/mutants.py`` plants six faults in copies of the design and
checks that the testbench fails on each: committed pointers cleared by the
port reset, the clock monitor reset with the port, an idle taken from the reset
value, a maximum length one byte short, an output buffer credit one word too
large and a commit point one word off. Each fault's line is found with any
run of white space matching any other. The byte register is reset by the
pointer reset only, so the idle taken from the reset value shows only at the
release of a core reset with a frame on the wire, where the "core reset at a
frame" case counts or receives that frame.

A second testbench (``tb_rx_port_x``) runs the port in Icarus with four-state
values and fails if rx_valid, rx_down, cfg_rdata or any transmit output is
unknown in any core_clk cycle after the resets end.

The coherence of the high counter word across a carry out of bit 31 is not
exercised, because no case runs long enough to reach it.
