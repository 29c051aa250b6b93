Memory fabric and SDRAM controllers
===================================

The memory fabric (``fs_mem_fabric``) carries page writes, ring entries and
reads between core_clk and the two SDR SDRAM controllers (``fs_sdram_ctrl``)
at mem_clk. Each controller drives one 8M × 32 SDRAM through its own I/O
cells (``fs_sdram_io``), which the prototype top level instantiates next to
the pins. The core-side ports, the interleave between the controllers and the
address mapping inside a controller are those of *Data formats and internal
interfaces*, sections "Memory fabric ports" and "Memory map".

Fabric
------

A write command is routed to controller ``addr[9] ^ addr[12]``. It goes into
that controller's command queue in the cycle its first beat goes into the
controller's data queue, and the other three beats follow. A read command is
routed the same way into the queue of its port and controller. Every
crossing is a ``fs_async_fifo``.

=============================  =========  =====  =====  ================================
Queue                          Direction  Width  Depth  Entry
=============================  =========  =====  =====  ================================
write command, per controller  to memory  30     8      block, tag and epoch
write data, per controller     to memory  144    16     byte enables and data of a beat
read command, per controller   to memory  19     4      controller-local block address
and port
read data, per controller and  to core    64     16     two SDRAM words in address order
port
acknowledgement, per           to core    11     4      epoch and tag
controller
=============================  =========  =====  =====  ================================

A write takes four core cycles on the core side, one for each beat. The
fabric takes a command into a holding register whenever the register is
empty and queues it with the block's first beat, so the next command is
taken while the beats of a block go out. The command carries the
controller-local block address ``{addr[25:10], addr[8:6]}``. On the memory
side a beat counter gives the controller the command as a head and then four
beats, the same sequence that a single queue would carry. A head uses only
the low 30 bits of the word, and its upper bits carry whatever the data queue
shows, because the controller never reads them.

A memory reset empties both queues. If it cuts a block, the core side still
takes the block's remaining beats from the writer and drops them, so the
writer stays in step. A command still in the holding register is queued
with its first beat after the reset and written with its old epoch, so the
writer drops its acknowledgement and writes the same bytes again. The beat counter is cleared by the memory reset and
held at zero while the core side is in reset, which ends long before a new
entry can cross. The controller drops a partial block, which shows as a head
arriving before the fourth beat or as beats with no head.

Reads of one port are returned in command order although the two controllers
finish them independently. The core side keeps, per port, the controller of
each accepted command in an order queue of four entries and takes words only
from the read-data queue that the oldest command is waiting for. A port may
have two blocks outstanding in each controller. This credit guarantees room
in the read-data queue, so a controller never waits on it and its burst is
never cut. The memory side pairs the words of a port before the queue, which
a burst of eight always fills evenly, so the queue's distributed RAM needs no
read multiplexer. The pairing restarts while the core side is in reset,
because that can cut a burst. The core side takes a pair at most every other
cycle and gathers two pairs into each 128-bit beat, so a port delivers at
most one beat every four core cycles (1.6 Gb/s).

The two acknowledgement queues are taken in turn. An acknowledgement is
pushed only after the last word of the write has left the I/O cell, so an
acknowledged block is in the SDRAM.

Ports beyond the core interface
-------------------------------

==================  ===  ====================================================
Signal              Dir  Meaning
==================  ===  ====================================================
core_por_n          in   power-on reset at core_clk, clears ``mem_epoch``
mem_rst_n           in   memory-domain reset, released at mem_clk
mem_por_n           in   power-on reset released at mem_clk, tells the
                         controllers which wait to take
quiesce             in   from the reset controller, synchronized here
cfg_wr[2:0],        in   register windows 0x3000 (fabric), 0x3400 (A) and
cfg_rd[2:0]              0x3800 (B), one strobe pair each
cfg_rdata[3]        out  read data of each window
sd_cmd[1:0][3:0]    out  {cs_n, ras_n, cas_n, we_n} to the I/O cells
sd_ba, sd_a         out  bank and address to the I/O cells
sd_dq_o, sd_dq_oe   out  write data and its enable
sd_dqm              out  byte masks, high is masked
sd_dq_i             in   read data from the I/O input registers
==================  ===  ====================================================

Resets and epochs
-----------------

``mem_rst_n`` is synchronized into core_clk by a synchronizer that only the
power-on reset clears. ``mem_epoch`` counts each assertion it sees. While the
synchronized reset is low every core-side ready is low, no acknowledgement or
read beat is returned, and the order queues and credits restart. The
crossing queues empty on both sides while either side is in reset.

A commanded memory reset raises ``quiesce`` first. The controllers then take
no new access into their slots, finish the accesses already there and keep
refreshing. Status bit 2 shows a controller that is quiesced and idle. The
drain takes at most about 100 memory cycles (a refresh under way, two
accesses with bank conflicts and the last acknowledgement), so ``quiesce``
must be held for at least 1 µs (50 core cycles) before the reset asserts.
When the reset then asserts, every write that the fabric accepted has either
been written whole or not started. Its acknowledgement may still be lost, so
the writer learns of the reset from ``mem_epoch`` and writes again everything
not acknowledged. ``wr_ack_abort`` is always 0 for this reason. A power-on reset
or loss of lock asserts without quiesce and can cut a burst, leaving a block
partly written until the writer writes it again.

Reads in flight at a memory reset return nothing, and their readers issue
them again when ``mem_epoch`` changes. Reads that a controller took before a
core reset are performed but return no data, so a stale word is never taken
as the answer to a later command. The core reset also empties the core
side's read state of both ports. The consumer is reset with the core, and
the host register block, which is not, issues its read again when the core
epoch changes (*Host bridge*, "Commands"). A write command whose beats are still
being sent when the memory reset asserts stays in step on the core side. Its
remaining beats are accepted after the reset and dropped by the memory side.
Acknowledgements of writes from an older core epoch are returned unchanged.

The memory side of the fabric and each controller have their own reset
synchronizer on mem_clk, fed by ``mem_rst_n``. Each copy asserts at once with
``mem_rst_n`` and releases two mem_clk edges after it. Because ``mem_rst_n``
is itself released at mem_clk, the three copies release at the same edge. A
single tree reaching every register of both controllers did not meet mem_clk
in the full device.

The I/O-cell registers have no reset. They copy the controller's command
register, which falls back to command inhibit (CS_N high) with the data bus
released and the bytes masked as soon as its reset asserts, so an
asynchronous reset never changes a pin between two clock edges. Idle cycles
are command inhibit rather than NOP. With NOP the chip select of both
controllers would be a constant, synthesis would merge the two registers into
one, and a register that drives two pins cannot be placed in an I/O cell.

Controller
----------

Every access moves one 64-byte block, which is 16 words of one row in one
bank. The mode register sets burst length 8, sequential bursts and CAS
latency 3 (value 0x033), and a block is two READ or two WRITE commands eight
cycles apart, at column ``{col[8:4], 0, 000}`` and ``{col[8:4], 1, 000}``.
Two bursts of eight were chosen over a full-page burst with burst terminate
because each burst then ends by itself and no BURST TERMINATE has to be timed
against the data. No command uses auto precharge. Rows stay open until a different
row of the same bank or a refresh needs the bank.

Accesses are taken in the order writes, consumer reads, host reads. One is
held in a candidate register and moves into slot 1 when slot 1 is empty, but
no earlier than the cycle after it was taken, because its row compares against
the open rows are registered. Slot 1 moves into slot 0, which owns the data
bus, in the cycle after slot 0 retires, which the bus spacing hides. Slot 0
issues its column commands as soon as its row is open and the bus allows. A
slot whose row is not open issues PRECHARGE and ACTIVATE for its bank. Slot 1
prepares its bank while slot 0 waits for the bus between its two bursts or
after them, unless both use the same bank, so row activation of the next
access overlaps the current transfer. When slot 1 enters behind slot 0 in the
same bank it takes the row that slot 0 leaves open. One command is issued per
cycle, and the column command of slot 0 never waits for a PRECHARGE or
ACTIVATE.

The command choice selects nothing by bank number. Each slot keeps copies of
the timer flags of its own bank, loaded with the values the bank's timers will
have in the next cycle, and slot 1 keeps a registered flag for its turn to
prepare. Every write-queue entry passes through a register before it is
written into the write buffer. The candidate's wait delays an access that
finds slot 1 free by one memory cycle, and the queue register delays a write
by one more. The spacing of commands does not change. A simulation check
compares the copies with the state they are taken from in every cycle.

The write buffer is a 64 × 36 block RAM whose own output register feeds the
PIO registers of the data and byte masks, because the RAM's clock-to-output
delay and the route to the pins do not fit in one mem_clk cycle. That
register holds the RAM beside the pins, so the RAM's write enable, write
address, write data and read address each come from a register of their own
as well, and no logic of the controller drives a RAM input directly.

A word written into the buffer reaches the RAM one cycle after the fill
logic produces it. The command side sees a block through a copy of the fill
pointer that moves on the edge that writes the block's last word, so every
word of a block is in the RAM before the block can be taken.

A word reaches the pins three cycles after its read address is chosen (the
address register, the RAM read and its output register), so the first two
words of a burst are read before the WRITE is chosen. While no burst is
being read, the address rests on word 0 of the half that slot 0 will hold in
the next cycle. It steps to word 1 in the cycle before slot 0's row, tRCD
and bus flags will all be set, and a WRITE can be chosen only in a cycle
that reads word 1 right after word 0 (``slot0_data_ok``). The WRITE then
steps the address through words 2 to 7, and the data and byte masks reach
the pins in the same cycles relative to the WRITE as before the address
register. The second burst of a block is read from the end of the first and
goes at the earliest cycle the bus allows. A write that has just moved up
from slot 1 cannot issue its WRITE in its first cycle in slot 0, and a WRITE
that was expected but not chosen (``run_q`` low for a refresh or quiesce)
waits two cycles while words 0 and 1 are read again. In the saturated phase of the memory unit
testbench controller A takes 20.8 memory cycles per access at 531afdc,
against 20.7 at 7868a6f.

The byte enables leave the RAM's output register whatever the buffer reads,
and the masks are cleared behind that register while the output enable flag
(``wseq_active``) is low. While the controller is in reset a register holds
every mask high instead, because a power-on reset can cut a write burst and
the SDRAM finishes it from the released bus. The WRITE choice therefore reaches only that flag
in its cycle, not the mask register through a multiplexer. On the one seed of
the full device that routed at 0e37134, mem_clk failed on that path from a
slot bus flag to the mask register (8.19 ns against 8.0 ns).

Timing
~~~~~~

The part figures below are assumed, for a generic 8M × 32 SDR SDRAM of the
6 ns speed grade, and must be checked against the data sheet of the fitted
part.

==========  ====================  ======  ======================================
Parameter   Assumed figure        Cycles  Rule in the controller
==========  ====================  ======  ======================================
CL          3 at 125 MHz          3       read data 3 edges after READ
tRCD        18 ns                 3       ACTIVATE to READ or WRITE
tRP         18 ns                 3       PRECHARGE to ACTIVATE or REFRESH
tRAS        42 ns                 6       ACTIVATE to PRECHARGE
tRC         60 ns                 9       follows from tRAS + tRP
tRRD        12 ns                 2       ACTIVATE to ACTIVATE, any banks
tWR         12 ns                 2       last write word to PRECHARGE
tRFC        66 ns                 9       REFRESH to any command
tMRD        2 clocks              2       mode register set to any command
refresh     4,096 rows in 64 ms   1,875   one REFRESH every 15.0 µs
power-up    100 µs once power     12,500  NOP for 100 µs after power-on, then
            and clock are                 PRECHARGE ALL, eight REFRESH and the
            stable, then                  mode register
            PRECHARGE ALL, two
            REFRESH, mode
            register
==========  ====================  ======  ======================================

================  ==============================================
Column commands   Smallest spacing in cycles
================  ==============================================
READ to READ      8
WRITE to WRITE    8
WRITE to READ     8
READ to WRITE     12 (CL + 8 + 1 for bus turnaround)
READ to PRE       8, so the burst is never cut
================  ==============================================

Command rate
~~~~~~~~~~~~

A block holds the data bus for 16 cycles. Back-to-back blocks in different
banks therefore take 16 cycles each, because the next bank is activated
during the transfer. A block in the same bank as the one before but in
another row waits for write recovery, tRP and tRCD, and starts 7 cycles
late. A write after a read loses 4 cycles to turnaround. With random banks
(a quarter of the pairs conflict) and one read in five, an access costs
about 18.4 cycles. The budget's command-rate case needs one short access per
28 memory cycles per controller. The testbench saturates one controller with
that mix and measures 21.0 cycles per access, including the refreshes of its
shortened refresh interval, which gives a margin of 1.33 against the budget.
The budget assumes entries combined in fours. In the top-level case
``long_slotpressure`` the DMA combines about 1.5 entries per write, and each
controller sees one access about every 21 memory cycles (84dc3ee, *Ring
manager and page DMA*, section "Page rate"), so memory has no margin left in
that case.

Refresh and initialization
~~~~~~~~~~~~~~~~~~~~~~~~~~

A timer marks a refresh due every 1,875 cycles, so 4,096 refreshes take
61.44 ms. Up to three due refreshes are owed, so one that waits behind
traffic is never lost. An owed refresh stops new accesses from entering the
slots, waits for both slots to empty, precharges all banks when any is open
and issues REFRESH. It waits at most about 40 cycles.

After power-on the controller waits 12,500 cycles (100 µs) with command
inhibit, precharges all banks, issues eight auto refreshes, sets the mode
register and starts the refresh timer. The wait is the data sheet's
power-up wait, which is counted from the time power and clock are stable.

A memory reset that is not a power-on reset leaves the SDRAM powered, with
CKE high and its clock running, because sdram_clk stops only when the PLL
loses lock, and loss of lock is a power-on reset (*Clock and reset plan*,
section "Resets"). The SDRAM is then already initialized and needs no
power-up wait. It only has to be idle before the PRECHARGE ALL, so the
controller waits ``WARM_WAIT`` (16) cycles instead, which covers the longest
command that can still be under way when the reset asserts (tRFC, 9 cycles,
for a REFRESH issued during the quiesce, and tRAS for a row opened then). The
reset itself lasts 16 core cycles (40 memory cycles), so the margin is larger
than the wait. The rest of the sequence is the same, and the mode register is
written again with the same value.

The controller tells the two cases apart by a flag that only the power-on
reset clears (``mem_por_n``) and that is set when an initialization ends. A
memory reset during the power-on wait therefore keeps the whole wait.

================================  ==================  ==================
Cycles after the reset's release  Power-on            Memory reset
================================  ==================  ==================
PRECHARGE ALL                     ``INIT_WAIT`` + 4   ``WARM_WAIT`` + 5
mode register set                 ``INIT_WAIT`` + 79  ``WARM_WAIT`` + 80
in the full design                12,579 (100.6 µs)   96 (0.77 µs)
================================  ==================  ==================

The counts were measured in the memory unit testbench (404 and 479 cycles
with its wait scaled to 400, 21 and 96 after a memory reset, 5850760). They
include the controller's two-flop reset release and its command register.
Accesses start two cycles after the mode register is set. With the 64-cycle
quiesce and the 16-cycle reset, a commanded memory reset holds memory writes
for about 2.4 µs, well inside a bridge's 98 µs cover. The eight refreshes make up for up to 120 µs without refresh, so a
controller reset costs no refresh margin after either wait and the SDRAM
contents survive it. The SDRAM keeps its own refresh row counter across the
reset.

Registers
---------

The counters are 48 bits and follow the low-then-high rule of the register
bus, and the exact increment of each is given in *Interface*, section
"Counters". They count at mem_clk and reach core_clk through a bus synchronizer
(fs_bus_sync): the memory side loads all counters into the held word, which
stays still until core_clk has taken it, and then loads the next, so a read
returns a coherent value at most about 0.15 µs old. The held bits are bounded
by the crossing check like every held bus. A controller's counters clear with
its memory-domain reset. The byte counter adds 64 in exactly the cycles in
which the block counter adds 1, so it is not kept. A read of it returns the
block count of the held word shifted left by six, and the fabric's byte
counter is read from its command counter in the same way.

Controller window (0x3400 for A, 0x3800 for B):

======  ==========  ===========================================================
Offset  Name        Meaning
======  ==========  ===========================================================
0x000   status      bit 0 initialized, bit 1 taking accesses, bit 2 quiesced
                    and idle
0x004   config      [31:28] CAS latency, [27:16] refresh interval / 16,
                    [15:0] initial wait / 16
0x100   bytes       64 per block moved
0x108   frames      blocks moved
0x110   drops       partial blocks discarded
0x118   stalls      cycles with an access in slot 0 and no command issued
0x120   busy        cycles with the data bus in use
0x128   refreshes   REFRESH commands
0x130   row hits    accesses that found their row open
0x138   row misses  accesses that needed PRECHARGE or ACTIVATE
======  ==========  ===========================================================

Fabric window (0x3000), counted at core_clk and cleared by the core reset:

======  ==========  ===========================================================
Offset  Name        Meaning
======  ==========  ===========================================================
0x000   status      bit 0 memory domain up, bits 2:1 ``mem_epoch``
0x008   stall       write command ready held low for [15:0] cycles, then
                    free for [31:16] cycles, repeating. Off while either
                    field is 0, which is the reset value
0x100   bytes       64 per write or read command accepted
0x108   frames      write and read commands accepted
0x110   drops       writes not acknowledged when a memory reset asserted
0x118   stalls      cycles in which a command or beat waited for ready
======  ==========  ===========================================================

The stall register makes memory slow on purpose, so that a testbench can run
the same traffic under different memory timing. Only write commands are held
back. The beats of a command already taken always pass, so the fabric never
splits a block, and the stalled cycles are counted at 0x118 like any other.

I/O cells and interface timing
------------------------------

Command, address, byte masks and write data leave through output registers
in the PIO, and read data enters through the PIO input registers, all on
mem_clk. The registers carry ``syn_useioff``, and the pack check
(*Hold and clock crossing sign-off*, section "I/O-cell registers") fails
when one of them is not in its I/O cell. The data output enable has a
register of its own in each DQ PIO, 32 copies of the controller's enable
kept apart by ``keep``, because a single fabric register reached the
farthest pad too late for the first word of a write burst. The
SDRAM CLK is forwarded by an ODDRX1F (D0 = 1, D1 = 0) clocked by sdram_clk,
so the pin follows sdram_clk through the same kind of output path as the
data.

sdram_clk lags mem_clk by 180° (4 ns). With the 500 MHz VCO this is two VCO
cycles of coarse phase on CLKOS3.

The budget is computed by ``scripts/io_budget.py`` from a routed seed folder
(``--interfaces sdram``). The FPGA figures below come from the routed design
of a532528 on seed 2 where its SDF gives them, and from the Project Trellis
timing database for the ECP5, speed grade 8 (device data), otherwise. Seeds
1 and 4 of a532528 give the same routed figures on both controllers.
nextpnr gives the global clock networks no delay, and the database has no
figure for them. mem_clk and sdram_clk leave the same PLL through global
networks of the same kind, so only their skew at the leaves enters the
budget, and it is assumed. Figures marked (a) are assumed and must be
replaced by the data sheets' figures.

============================================  ==================  =======================
Figure                                        Value (ns)          Source
============================================  ==================  =======================
output register, CLK to the pad connection    1.018               device data
ODDRX1F, CLK to the pad connection            0.739 to 0.743      device data
I/O cell connection, output and input         0.100, 0.050        routed, a532528, seed 2
I/O cell connection, output enable            0.050               routed, a532528, seed 2
LVCMOS33 output buffer                        1.819 to 2.193      device data
LVCMOS33 tristate control to the pad          2.113 to 2.542      device data
LVCMOS33 input buffer                         0.921 to 0.970      device data
input register setup, hold                    0.317, 0.258        device data
enable register, CLK to the pad connection    0.763               device data
skew of sdram_clk to mem_clk (a)              ±0.3
board trace each way, clock and data (a)      0.5, matched
SDRAM input setup tIS (a)                     1.5
SDRAM input hold tIH (a)                      0.8
SDRAM access time from CLK tAC, CL 3 (a)      5.4
SDRAM output hold tOH (a)                     2.5
============================================  ==================  =======================

Commands, addresses, masks and write data leave mem_clk edge k through the
output register, and the CLK edge that captures them leaves sdram_clk 4 ns
later through the ODDRX1F. Both pass the same kind of pad and matched traces,
so those terms cancel at the SDRAM. The output enable leaves its PIO
register on the same edge as the first word of a write, and the pins are
released before it, so the first word is valid at the SDRAM only once the
enable has reached its pad.

A READ captured at SDRAM edge S returns its first word valid from
S + 16 + tAC to S + 24 + tOH. S reaches the SDRAM 4 ns plus the clock path
and one trace after the launching mem_clk edge k, the word returns through
the second trace, the input buffer and the connection, and the input
register captures it at edge k + 4 (32 ns).

==================  ===================================================  ===========
Path                Derivation                                           Margin (ns)
==================  ===================================================  ===========
write setup         4 − 0.3 + 0.739 + 0.100 − (1.018 + 0.100) − tIS      1.92
write hold          8 + 1.018 + 0.100 − (4 + 0.3 + 0.743 + 0.100) − tIH  3.18
first write word    4 − 0.3 + 0.739 + 0.100 + 2.193 − (0.763 + 0.050     1.88
                    + 2.542) − tIS
read setup          32 − 0.3 − (4 + 0.743 + 0.100 + 2.193 + 0.5 + 16     0.93
                    + tAC + 0.5 + 0.970 + 0.050) − 0.317
read hold           4 + 0.739 + 0.100 + 1.819 + 0.5 + 24 + tOH + 0.5     2.57
                    + 0.921 + 0.050 − 32 − 0.3 − 0.258
==================  ===================================================  ===========

Every path has margin on both controllers and on all four seeds, and
``scripts/io_budget.py`` reports the same five margins for controllers A and
B. With the single fabric enable register of 4f32766, the first word of a
write missed by 0.85 ns on controller A and 0.22 ns on B, because the routes
to the farthest DQ pad took 3.5 ns and 2.9 ns. The later words of a burst
find the enable already on.

The read setup is the tightest path. The read data reach the controller
``CL + 1`` cycles after the READ leaves its command register (the parameter
``RD_DELAY``), and a later capture edge can be chosen by that parameter if
the fitted part needs it. In simulation the SDRAM model adds the
clock output delay and the trace round trip (4.5 ns nominal) to its read data
and the testbench passes with 3.5 ns and 5.5 ns as well, which shows the
capture edge inside the window. It fails at 7.5 ns.

Verification
------------

The unit testbench (``tb/unit/mem``) runs the fabric, both controllers and
their I/O cells against two instances of the SDRAM model, with core_clk
slightly off 50 MHz so that the clock phases drift. It scales the refresh
interval to 120 cycles and the initial wait to 400 cycles, and the model's
refresh window to 4,096 intervals of 120 cycles with the same 64/61.44
ratio, so that every row must be refreshed several times during the run.

The SDRAM model (``tb/models/fs_sdram_model.sv``) decodes commands at its
CLK pin and checks tRCD, tRP, tRAS, tRC, tRRD, tWR, tRFC, tMRD, the power-up
wait, the initialization order, the refresh interval of every row, input
setup and hold, commands to a bank in the wrong state, a PRECHARGE that cuts
a burst and write data that collides with read data. It applies DQM on writes
and returns read data CL edges after READ, masked by DQM two edges before.
Every violation prints an error and is counted. The testbench reads memory
through ``read_local`` and ``read_global`` and can write a dump of every word
written.

==========================================  =====================================
Test                                        Check
==========================================  =====================================
random masked writes and reads, both        every read beat and, at the end,
controllers and ports, an access in the     every written byte in the models
first cycle after power-on                  against a reference memory
acknowledgement                             tag and epoch as issued, block
                                            already in memory
back-pressure, writes and reads back to     fabric counts stalled cycles, data
back                                        stays correct
command rate, one controller saturated      at most 23.3 cycles per access
with 80 % writes in random banks            (28 with a margin of 1.2)
refresh under load                          refreshes run, no row older than
                                            the window, no timing violation
memory reset mid-traffic with quiesce,      ``mem_epoch`` rises by one, every
an access in the first cycle after it       unacknowledged write whole or
                                            absent, nothing accepted or
                                            returned during the reset,
                                            rewritten blocks correct,
                                            PRECHARGE ALL 16 to 22 cycles
                                            after the release
memory reset after a 1 µs quiesce, in the   as above, with the reset asserted
cycle that registers a write buffer word    while a word waits in the buffer's
of controller A, writes slowed              write register
power-on, and a memory reset inside the     PRECHARGE ALL no earlier than
power-on wait                               ``INIT_WAIT`` cycles after the
                                            release
core reset alone mid-traffic, an access     every orphaned write whole or
in the first cycle after it                 absent, ``mem_epoch`` unchanged
core reset with eight reads inside the      no read word returned for a
controllers                                 command taken before the reset
counters read low then high                 frames match the model's commands,
                                            refreshes counted
pins                                        no DQ contention, no model error
power-on reset inside a write burst of      no byte outside the enables of an
controller A, at the end of the run         unacknowledged write changes
==========================================  =====================================

The run passes 37 checks with the default seed and with Verilator seeds 1
to 3 (6e5fc36). Each of
the following changes to a copy of the design made the testbench fail:

=========================================  ====================================
Change                                     Failing check
=========================================  ====================================
tRCD of 2 cycles                           SDRAM model errors
read data taken one cycle early            data errors
quiesce ignored                            partial block after the memory
                                           reset, data errors
refresh interval doubled                   SDRAM model refresh errors
``mem_epoch`` never incremented            time-out, reported as a failure
short wait after power-on too              power-on wait 21 cycles, SDRAM
                                           model power-up errors
``WARM_WAIT`` of 2 cycles                  memory reset wait 7 cycles
read words of a reset reader returned      data errors after the core reset
model read delay of 7.5 ns                 data errors
byte masks low while the controller is     12 bytes outside the enables of 3
in reset (3f03e1b)                         cut writes changed
=========================================  ====================================

Run it with ``tb/unit/mem/run.sh``. Build products go to ``build/mem/unit``.

Implementation
--------------

Each unit was placed and routed alone with nextpnr out of context on the
LFE5U-85F-8BG554 at a third above its clocks (167 MHz for mem_clk, 67 MHz for
core_clk), on seeds 1 and 2. The I/O cells were built in context with their
pins in banks 2 and 3.

=====================  =====  =====  ===  ======  ===============  ===============
Unit                   LUT4   FF     EBR  LUTRAM  Seed 1 (MHz),    Seed 2 (MHz),
                                                  mem/core         mem/core
=====================  =====  =====  ===  ======  ===============  ===============
fs_sdram_ctrl          1,566  1,797  1    8       181.5 / 236.0    181.5 / 250.6
fs_mem_fabric with     5,339  4,788  2    180     174.5 / 132.6    173.5 / 114.0
both controllers,
b3d522a
fs_mem_fabric with     5,626  4,894  2    194     175.4 / 130.8    not run
both controllers,
5cb09e1
fs_mem_fabric with     5,495  4,980  2    194     179.8 / 122.8    not run
both controllers,
313547d
fs_sdram_ctrl,         1,569  1,797  1    8       192.3 / 247.0    not run
313547d
=====================  =====  =====  ===  ======  ===============  ===============

The write command queues add 287 LUT4 cells and 106 flip-flops to the
fabric. A first version that widened the write queue to 175 bits and held its
output in a register reached only 155.4 MHz for mem_clk on seed 1, on a path
through the read command queue of a controller, and was replaced.

In the I/O-cell build nextpnr packed all 86 pin registers and the ODDRX1F
into 55 IOLOGIC sites, and only the output enable register stayed in the
fabric.

The fabric meets the 167 MHz aim on both seeds and on seed 3 (169.6 MHz).
Seed 4 reaches 160.9 MHz, on a path inside the command choice of a
controller, from ``run_q`` to the slot 1 turn flag (6.22 ns). On seeds 1 and
2 the worst path is inside a read-data crossing queue, from a pointer through
the full compare to the write enable of the queue's distributed RAM (5.73 and
5.77 ns). That queue is sized so that it never fills, but its full compare
still gates every write. Alone, the controller is limited by the write buffer
RAM's clock-to-output delay into the byte-mask register beside it (5.51 ns),
and at 313547d, with the mask gated behind that register, by the same delay
into the byte-enable register (5.20 ns).

With the write buffer RAM's inputs registered (531afdc) the controller alone
reaches 202.6 MHz for mem_clk and 255.0 MHz for core_clk on seed 1, against
204.9 and 262.1 MHz at 7868a6f, with 1,525 LUT cells and 1,684 flip-flops
against 1,515 and 1,635. The fabric with both controllers reaches 174.7 and
116.3 MHz, against 170.8 and 119.4 MHz. Out of context nothing pulls the
RAM to the pins, so these runs cannot show the full-device path that the
registers cut, and the full device was not placed and routed for this
change.

The LUT count is above the estimate of 1,500 per controller, mostly for the
144-bit write data queues in distributed RAM and the three copies of the
48-bit counters (eight counters before b2fc429, seven since).

Limitations
-----------

The write path is fixed at four core cycles per block, whatever the byte
enables, so a short write costs as much as a full block. Accesses are served in order
within a controller, so a block behind a bank conflict waits even when a
later block could go first.
