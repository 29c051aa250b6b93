Rates and budgets
=================

The rates, buffer depths and budgets of the prototype follow from the
specification's figures for line rate, core clock and memory, and from the
sizes in the package ``fs_pkg``. The specification states the segment rate,
the peak payload, the SDRAM rate at 70%, the bridge cover, the 30 µs limit
and the unit estimates. Their derivations are repeated below so that each can be
checked, and every other figure is derived here once.

Line and engine
---------------

=========================  ===============================================  ======================
Figure                     Derivation                                       Value
=========================  ===============================================  ======================
minimum frame on the wire  64 bytes with 8 of preamble and SFD and 12 of    84 bytes, 672 ns
                           gap
segment rate               4 × 10⁹ / (84 × 8)                               5.95 Mpps
core time per segment      50 MHz / 5.95 Mpps                               8.4 core cycles
engine capacity            one descriptor per slot of 6 core cycles,        8.33 Mpps
                           50 MHz / 6
engine margin              8.33 / 5.95                                      1.40
maximum frame on the wire  1,518 bytes with 20 of overhead                  1,538 bytes, 12.3 µs
peak payload               4 × 1,460 / 1,538 × 1 Gb/s                       3.80 Gb/s
core read per port         32 bits × 50 MHz                                 1.6 Gb/s, 1.6 × line
=========================  ===============================================  ======================

The engine takes one descriptor in every slot of six core cycles whatever
the mix of flows, because each slot's flow-table write lands before the next
slot reads the table. Back-to-back segments of one flow therefore cost the
same as segments of different flows, and the margin of 1.40 holds for any
traffic.

The read side of a speed bridge leaves two idle cycles between frames. A
64-byte frame (15 words without the FCS) takes 17 core cycles against 33.6
of line time, and a 1,518-byte frame takes 381 against 615.

Buffers
-------

============================  =======================  ============================================
Buffer                        Size                     Use
============================  =======================  ============================================
speed bridge, per port        12,288 bytes             98 µs of core stall at line rate (12,288 × 8
                                                       / 1 Gb/s)
staging FIFO, per parser      4,096 bytes (1,024       the payload of one maximum frame being moved
                              words)                   and all of the next while its descriptor
                                                       waits
descriptor queue, per parser  4 descriptors            minimum frames while the engine serves the
                                                       other ports
extent queue, per port        16 extents               a descriptor is offered only with room for
                                                       six
close queue                   64 records               see "Close queue" below
DMA chunk buffers             128 chunks of 64 bytes   every write until it is acknowledged, 10.2
                                                       µs of writes at the fabric rate
publication queue             64 closed pages          pages in close order until published
============================  =======================  ============================================

Memory bandwidth
----------------

The page DMA copies every completed extent as whole 64-byte blocks with byte
enables. An extent of 1,460 bytes at a random offset touches on average
(1,460 + 63) / 64 = 23.8 rows, so 1,523 bytes cross the bus for 1,460 bytes
of payload. The memory fabric takes a block in four core cycles, one per
beat, which is the 128-bit bus rate.

=========================  ===============================================  ======================
Figure                     Derivation                                       Value
=========================  ===============================================  ======================
memory write bus           128 bits × 50 MHz                                6.4 Gb/s
fabric write rate          64 bytes per 4 core cycles                       6.4 Gb/s
SDRAM peak                 2 × 32 bits × 125 MHz                            8.0 Gb/s
SDRAM usable               70% of 8.0 Gb/s                                  5.6 Gb/s
payload blocks             3.80 × 1,523 / 1,460                             3.96 Gb/s
ring entries               116,000 pages/s (3.80 Gb/s / 4 KB), one          0.06 Gb/s
                           64-byte write each
consumer reads             one 64-byte read per entry                       0.06 Gb/s
host reads                 at most one byte per usb_clk cycle, 60 MB/s      0.48 Gb/s
total                                                                       4.56 Gb/s
=========================  ===============================================  ======================

The writes (4.02 Gb/s) fit the fabric's 6.4 Gb/s with a margin of 1.59, and
the total fits the 5.6 Gb/s of the two SDRAMs at 70% with a margin of 1.23.
The host bridge cannot read faster than the USB FIFO accepts bytes, which
keeps host reads under the specification's 0.5 Gb/s.

Page to ring entry
------------------

The firmware expects a completed page's ring entry in memory within 30 µs of
the page's last byte at the pin, with all ports loaded. The budget below
follows the path of a page completed by a maximum segment.

=================================  ===========================================  =======
Step                               Derivation                                   Budget
=================================  ===========================================  =======
MAC, FCS check and commit          frame end, commit, pointer crossing          0.2 µs
read, decide and move the frame    1,514 bytes at 4 per core cycle (7.6 µs),    8.6 µs
                                   parse, decision and mover rows
last 2 KB of the page to memory    2,048 bytes on the 128-bit bus               2.6 µs
queue ahead of it                  6 KB of the other ports' writes at 5.6 Gb/s  8.8 µs
ring entry                         combining wait, entry write,                 1.5 µs
                                   acknowledgements
total                                                                           21.7 µs
=================================  ===========================================  =======

The fabric takes a block in four core cycles, the rate of the 128-bit bus, so
the last 2 KB take 2.6 µs and the total stays at 21.7 µs, 8.3 µs below the
30 µs limit. The RTL's combining wait is 32 core cycles (0.64 µs), inside the
1.5 µs of the last step.

Minimum frames over more flows than slots close a page for nearly every
segment, one page every 8.4 core cycles. The path of one such page is short,
but the DMA must finish each page's work within those 8.4 cycles on average,
or the pages queue and every later page waits. The work of one page is one
close record (1 cycle), the publication (3 cycles and the wait for the entry
stage), and 1 + 1/k chunks on the chunk path at 4 cycles each, where k is the
number of entries combined into one entry chunk. With k = 1 the chunk path
needs 8 of the 8.4 cycles. Memory takes 1 + 1/k writes and the consumer's
reads for each page. The figures measured in ``long_slotpressure`` are given
in *Ring manager and page DMA*, section "Page rate".

The long top-level cases give these worst page-to-entry latencies, measured
from the page's last byte at the pin. The 99.9th percentiles at 84dc3ee are
within 4.4 µs of the worst.

=========================  ============  ============
Case                       b3d522a (µs)  84dc3ee (µs)
=========================  ============  ============
long_bulk                  27.2          26.7
long_reorder               23.5          22.9
long_loss                  25.3          25.1
long_overlap               21.8          21.6
long_slotpressure          35.7          18.6
long_minframes             4.8           3.9
long_badfcs                22.2          22.1
long_striped               20.5          20.3
long_holes                 26.8          26.0
long_dr3_evict_storm       21.0          25.3
=========================  ============  ============

Every case now meets the 30 µs limit, but ``long_bulk``, ``long_loss``,
``long_holes`` and ``long_dr3_evict_storm`` are above 25 µs. In the first
three the engine never stalled and the DMA's page rate is not the limit.
Their cause was not analysed here. In the last the engine stalled in 5.7% of
the cycles, and memory is the slowest step, as given in "Command rate"
below.

The budget holds because the DMA writes behind the movers. It copies every
extent as soon as the extent's rows are in the page store, held islands
included, so the work that waits for the DMA grows no faster than the ports'
payload (3.80 Gb/s) and stays below the fabric's 6.4 Gb/s. A completing
page then has little more than its last segment left to write.

Were pages written only once complete, the four ports could complete one
page for every maximum segment, one every 3.08 µs, while the fabric needs
5.12 µs to write a page (4,096 bytes at 6.4 Gb/s). With all 32 slots nearly
full, the 32nd page would wait for 31 pages ahead of it, and its entry would
appear about 32 × 5.12 − 31 × 3.08 = 68 µs after its last byte. Held islands
must be copied early for the same reason. A retransmission that fills one
hole in each of eight pages otherwise releases 32 KB at once, which takes
41 µs at the fabric rate.

Command rate
------------

The worst case for the number of SDRAM commands is different. Minimum frames
over more flows than slots make nearly every segment evict a page, so each
segment costs a short page write and a ring entry. The controller of an
address is chosen by address bit 9 XOR bit 12, so these writes divide evenly
between the two controllers.

===========================  ==========================================  ====================
Access, per controller       Derivation                                  Rate
===========================  ==========================================  ====================
short page writes            5.95 M segments/s / 2                       3.0 M/s
ring entry writes            5.95 M entries/s in fours / 2               0.75 M/s
consumer reads               one 64-byte read per four entries / 2       0.75 M/s
total                                                                    4.5 M/s
interval                     125 MHz / 4.5 M/s                           28 memory cycles
===========================  ==========================================  ====================

A short access costs its bank about 11 memory cycles of activation,
transfer and recovery when it moves a few words. In the RTL every access
moves a whole 64-byte block, which holds the data bus for 16 cycles, and a
row miss adds precharge, activation and write recovery (8 cycles) in the
same bank. Done one after another, an access would take about 24 of the 28
cycles, so the controller opens the row of the next access in another bank
while the current one transfers, and row activation overlaps across the four
banks. The controller's cost per access and its measured margin are given in
*Memory fabric and SDRAM controllers*, section "Command rate".

The table assumes that ring entries are combined in fours. The DMA combines
the entries of one ring that fall into one 64-byte block, and it keeps a
ring's turn while that ring has pages ready to publish, so entries combine
whenever several pages of one ring wait together. With the evicting flows
spread over all 16 rings, one ring's pages close only about every 134 core
cycles, far longer than the 32-cycle combining wait. While memory
keeps up, every entry is then written alone and read alone, which needs one
access per 14 memory cycles per controller, less than the 16 bus cycles of a
block. Memory therefore falls behind, pages wait longer for their
acknowledgements before they are published, and the pages of each ring that
wait together are combined, which brings the demand back toward the table.
The rate case ``rate_minframes`` (*Verification*, section "Rate runs") covers
this case with a page closed about every second segment. The DMA keeps the
partial last row of a page's in-order data pending, so the short segments of
one page share a block (*Ring manager and page DMA*, section "Copy-out").
Before this, every segment was written as its own block, memory moved 1.65
blocks per segment with 74% row misses, the engine was stalled in 81% of the
rate window, the bridges dropped 35 frames and the worst latency was 158.0 µs
(99a4d1c). With the pending rows memory moves 1.52 blocks per segment with 81%
row misses, because the writes that used to hit the same row are now one
block. The engine never stalls, the backlog at the pins stays at 5 frames or
fewer, no frame is dropped and the worst latency is 16.8 µs (25471be). The
table's case of a page closed on every segment gains nothing from the pending
rows.

In ``long_slotpressure`` (48 flows over 16 rings at line rate, 84dc3ee) this
settles at about 1.5 entries per write and one consumer read per three
pages, so each controller sees one access about every 21 memory cycles
rather than 28. No page waited more than 18.6 µs and the engine never
stalled, but memory has no margin left in that case.

Close queue
-----------

A segment causes at most two closes (*Reassembly decisions*, section
"Consequences"), so one engine slot adds at most two records to the close
queue. A record leaves the queue when the DMA takes it, which happens as soon
as the page store buffer of its slot holds the record's generation. A record
waits at the head only while the buffer still holds an older page of the
same slot, which the DMA releases once every extent decided into that page
has been written and copied out.

The pages that can be closed and still wait for the DMA are one per buffer
(32) plus the later pages of the same slots. Each later page has at least one
extent that is still in an extent queue or in its mover, because a mover
writes into a buffer only once it holds the extent's generation. With 64
extents in the four queues and one in each mover, this bound (32 + 64 + 4 =
100) exceeds the queue's 64 entries, so the queue is protected by admission
instead. The engine keeps room for a record from every open page, as given
in *Reassembly engine*, section "Queues and acceptance", and the cycles in
which a port's descriptor waits for that room count as stalled cycles of the
engine.

Core reset and ring clearing
----------------------------

After power-on and after every core reset, the ring manager writes zero to
every ring entry and the engine takes no descriptor until every one of those
writes is acknowledged.

==============================  =========================================  ==================
Step after the core reset       Derivation                                 Time
==============================  =========================================  ==================
ring clear                      16 rings × 1,024 entries × 16 bytes =      328 µs
                                256 KB, 4,096 blocks × 4 core cycles
memory side of the ring clear   2,048 blocks per controller × 16 memory    262 µs
                                cycles
flow table clear                1,024 sets, one per core cycle             20 µs
page store clear                2,048 rows, one per core cycle             41 µs
pool bitmap build               512 words, one per core cycle              10 µs
==============================  =========================================  ==================

The ring clear sets the time, 328 µs after a core reset alone. After power-on
the SDRAM controllers first wait 100 µs and initialize, so the engine takes
its first descriptor about 0.5 ms after the power-on reset ends.

This is more than three times the 98 µs that a bridge covers. A core reset
also clears the bridges, so the frames held in them are lost. Each loaded
port's bridge then fills in about 98 µs, and for the rest of the ring clear,
about 230 µs at line rate, the port drops its frames as overflow and counts them. The
core reset therefore drops traffic at the bridges while the rings clear.

Resources
---------

The specification estimates 43,200 LUTs and 152 block RAMs for the units below.

========================================  =====  ==========  =========  ===========  ===========
Unit                                      Count  LUTs each   RAMs each  LUTs         RAMs
========================================  =====  ==========  =========  ===========  ===========
RGMII MAC and speed bridge                4      2,200       8          8,800        32
parser and flow hash                      4      1,500       0          6,000        0
two-way flow table with ECC               1      5,500       24         5,500        24
reassembly engine and hole tracking       1      7,000       8          7,000        8
partial-page store, 16 banks              1      3,500       64         3,500        64
ring manager and page DMA                 1      3,900       6          3,900        6
SDRAM controller                          2      1,500       2          3,000        4
trace capture, 3,072 × 72                 1      2,500       12         2,500        12
host bridge, registers, counters          1      3,000       2          3,000        2
total                                                                   43,200       152
========================================  =====  ==========  =========  ===========  ===========

The LFE5U-85F has 83,640 LUTs and 208 block RAMs (DP16KD). The 152 RAMs are
73% of 208, which is the specification's percentage. Its first sentence
gives "about 43,000 LUTs" next to the device name. That figure
cannot be the device's, which has nearly twice as many, so it is read as the
size of the subsystem. It then agrees with the unit table's 43,200 LUTs,
which is 52% of the device. No figure was changed by this reading.

The RAM shapes in the RTL map to block RAMs by the tile rule of the
*Clock and reset plan*, section "Wrappers". The count below follows from
those shapes and is not taken from a synthesis report.

================================  ====  ========  ==============================================
Unit                              RAMs  Estimate  RAM shapes in the RTL
================================  ====  ========  ==============================================
RGMII MAC and speed bridge, four  36    32        bridge 3,072 × 32 (6), frame queue 256 × 11
                                                  (1), parser staging 1,024 × 36 (2), per port
flow table                        24    24        six 1,024 × 72
reassembly engine                 10    8         close queue 64 × 137 (4), late body fields
                                                  32 × 80 (3), two copies
partial-page store                64    64        sixty-four 2,048 × 9
ring manager and page DMA         9     6         chunk buffers 512 × 144 (4), close records 64
                                                  × 127 (4), pool bitmap 512 × 32 (1)
SDRAM controllers, two            2     4         write buffer 64 × 36, each
trace                             12    12        3,072 × 72
host bridge                       0     2         byte queues in distributed RAM
total                             157   152
================================  ====  ========  ==============================================

The engine keeps its extent queues, flow-state pipeline and most of its slot
table in registers and distributed RAM, and every dual-clock FIFO stores its
entries in distributed RAM, so the RTL needs 157 block RAMs (75%), five more
than the estimate. The engine takes two more, because the slot body fields
that it needs only from phase 4 on are in block RAM (*Reassembly engine*,
section "Slot table"). The receive ports take one more RAM each than estimated,
because the parser's staging FIFO holds two maximum payloads (*Receive data
path*, section "Descriptor and staging commit"). The ring manager takes three
more, because its close records are kept one per word so that a record is
written and read in one cycle (*Ring manager and page DMA*, section "Page
rate").

External interfaces
-------------------

Each external interface has a timing budget in its own chapter, and the
PHY management interface has its budget below. ``scripts/io_budget.py``
computes every budget from a routed seed folder:

.. code-block:: sh

   python3 scripts/io_budget.py build/pnr/seed2 --out build/timing/seed2/io_budget.txt

It takes the routed delays from the seed's SDF, the cell and buffer delays
from the Project Trellis timing database for the ECP5, speed grade 8, and
the I/O type of each pin from the constraints. The assumed figures are
listed in the script and marked (a) in its report and in the chapters. The
script lists every figure with its source, exits with status 1 when a
margin is zero or less and with status 2 when a figure it needs is missing,
for instance when a listed register is not in its I/O cell in the run.

nextpnr gives the global clock networks no delay and the database has no
figure for them, so the delay from a clock buffer to the registers is
assumed to lie between 1.0 and 2.5 ns. It cancels where both ends of a path
hang on global networks of the PLL (the SDRAM and the RGMII transmit side),
which leaves only their skew, assumed to be 0.3 ns as in the hold check. It
counts in full where an external clock enters on a pin and clocks the
input or output registers (the RGMII receive side and the USB FIFO).

==================  ====================================  ===========  ========================
Interface           Tightest path                         Margin (ns)  Chapter
==================  ====================================  ===========  ========================
RGMII receive       setup, PHY delay off                  0.29         *Receive port*
RGMII transmit      setup and hold at the PHY             0.60         *Receive port*
SDRAM               read setup                            0.93         *Memory fabric and SDRAM
                                                                       controllers*
USB FIFO            outputs, setup at the chip            1.09         *Host bridge*
MDIO                read, PHY output to the sampling      123.26       below
                    edge
==================  ====================================  ===========  ========================

Every margin is taken from the report of ``scripts/io_budget.py`` on the
routed design of a532528, seed 2 (nextpnr-ecp5 0.11.1, static placer,
router2, floorplan applied), which computes all five interfaces and finds
no margin missed. No budget is a listed miss. Seeds 1 and 4 give the same
I/O cell and clock pin connections, so every margin is the same on the
three routed seeds except those of MDIO and the USB inputs' path from the
falling-edge registers to the bridge logic (2.05 to 2.56 ns, *Host bridge*),
which run through fabric routes. Seed 3 of a532528 did not route. The first write word of an SDRAM burst,
which missed by 0.85 ns in 4f32766 with one fabric enable register, has
1.88 ns behind the enable registers in the DQ pads.

PHY management
^^^^^^^^^^^^^^

MDC and the MDIO output and enable leave fabric registers on core_clk, and
the MDIO input enters the first flop of an ``fs_sync`` (*Interface*,
section "PHY management (0x4400)"). MDIO changes on the core_clk edge that lowers MDC, 240 ns
before the next rising edge and 240 ns after the last. A read bit is taken
40 ns before the core_clk edge that raises MDC at the end of the bit, 440 ns
after the rising edge that started it.

=============================================  ==============  =======================
Figure                                         Value (ns)      Source
=============================================  ==============  =======================
MDC register to its pad                        4.587 to 5.107  routed, a532528, seed 2
MDIO output register to its pad                4.869 to 5.432  routed, a532528, seed 2
MDIO enable register to its pad                5.312 to 6.033  routed, a532528, seed 2
LVCMOS25 output buffer                         1.736 to 1.766  device data
LVCMOS25 input buffer                          0.826 to 0.876  device data
MDIO pad to the first synchronizer flop        4.105 to 4.490  routed, a532528, seed 2
global network, clock buffer to a leaf (a)     1.0 to 2.5
trace each way (a)                             1.0
PHY MDIO valid after MDC rising (a)            300
PHY MDIO setup and hold to MDC rising (a)      10 (clause 22)
=============================================  ==============  =======================

The setup path takes the later of the MDIO output and enable at the pad
(the enable, 6.033 ns), and the hold path the earlier (the output,
4.869 ns).

==============================  ==============================================  ===========
Path                            Derivation                                      Margin (ns)
==============================  ==============================================  ===========
setup at the PHY, master        240 − (6.033 − 4.587) − 10                      228.55
driving
hold at the PHY, master         240 + 4.869 − 5.107 − 10                        229.76
driving
read                            440 − (2.5 + 5.107 + 1.766 + 1.0 + 300 + 1.0    123.26
                                + 0.876 + 4.490)
==============================  ==============================================  ===========

The MDC and MDIO pads share the output buffer type and the core_clk network,
so those terms cancel in the first two paths. The read path takes every term
at its largest, and the synchronizer flop's own setup is zero in the
database.

The routes of MDC and MDIO differ from seed to seed, and so do the margins.
The tightest is the read on seed 2.

==============================  ========  ========  ========  ========
Path (margin in ns, a532528)    Seed 1    Seed 2    Seed 3    Seed 4
==============================  ========  ========  ========  ========
setup at the PHY                228.53    228.55    -         228.38
hold at the PHY                 229.80    229.76    -         229.67
read                            123.42    123.26    -         124.25
==============================  ========  ========  ========  ========
