Bench bring-up
==============

The prototype runs on a board that carries the LFE5U-85F-8BG554 with four
RGMII PHYs, two 8M × 32 SDR SDRAMs, a USB FIFO chip and a 25 MHz oscillator,
wired as in the *Pin and bank plan*. The bitstream is built from a clean
checkout with the open-source flow of this repository and loaded over JTAG.
A host on the USB FIFO bridge then checks the identity and status registers,
resets the PHYs, writes the configuration and reads the counters, ring
indexes and ring entries that show traffic. No step of this chapter has been
run on hardware. The register values were taken from the register tables of
*Interface* and the unit chapters, compared with the RTL decode, and read back
in the top-level testbench (case ``bench``, section "What was run" below).

Board
-----

The design assumes the board below. Figures marked (a) are assumed and
come from the chapters named, not from a board.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Item
     - Setting
     - Reason
   * - PHY link
     - RGMII at 1000 Mb/s, full duplex
     - the MAC supports no other speed (*Specification*)
   * - PHY receive delay
     - off, so that RXC changes with the data. Set by the PHY's strap pins or
       its management registers.
     - with the delay on, the receive hold margin is −1.80 ns (*Receive
       port*, "Interface timing")
   * - PHY transmit delay
     - off
     - TXC already lags the data by a quarter period (same section)
   * - PHY I/O supply
     - 2.5 V, banks 6 and 7
     - *Pin and bank plan*
   * - PHY addresses
     - four different addresses on the shared MDC and MDIO
     - one management master serves all four PHYs
   * - MDIO pull-up
     - on the board, raising the line within 680 ns (a)
     - the no-answer flag (*Interface*, "PHY management")
   * - PHY reset
     - phy_rst_n[p], low active, held at least 10 ms (a)
     - same section
   * - SDRAM
     - 8M × 32 SDR, 125 MHz, CAS latency 3, 6 ns speed grade figures (a)
     - *Memory fabric and SDRAM controllers*, "Timing"
   * - USB FIFO chip
     - synchronous 245 FIFO mode, CLKOUT (60 MHz) on usb_clk
     - *Host bridge*
   * - oscillator and button
     - 25 MHz on clk25 (C25), button low on rst_btn_n (AA22)
     - *Pin and bank plan*

The SDRAM read margins, the PLL phase convention of the SDRAM and transmit
clocks and the edge that IDDRX1F gives as Q0 rest on assumptions that no
board has confirmed.

Building the bitstream
----------------------

A clean checkout needs Yosys with its built-in SystemVerilog frontend
(``read_slang``), nextpnr-ecp5, ecppack of Project Trellis, Python 3 and the
JTAG loader of the board. The figures below were taken with Yosys 0.69 and
nextpnr-ecp5 0.11.1. ``build/`` receives every product and can be a
link to a cache folder. The committed seed is the Makefile's default
``SEED``, which is 2.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Command
     - Product and check
     - Time
   * - ``make synth``
     - ``build/synth/fs_top.json``, with the LUT and block RAM count checked
       against the device
     - 6 min 42 s together with ``make pack`` at 288060b
   * - ``make pack``
     - packing, and every SDRAM, RGMII and USB FIFO register checked in its
       I/O cell (``build/pack/io_registers.txt``)
     - included above
   * - ``make pnr SEED=2``
     - ``build/pnr/seed2/fs_top.bit`` and ``summary.txt`` with the Fmax of
       every clock and the floorplan check. The target fails when a clock
       misses its frequency, the floorplan check fails or the route does not
       finish.
     - placement took about 20 minutes per seed in the floorplan runs of
       7868a6f. Not timed here.
   * - ``make signoff SEED=2``
     - hold slack and clock crossings of the routed seed,
       ``build/timing/seed2/summary.txt``
     - not timed here

A bitstream is loaded only when ``make pnr`` and ``make signoff`` both exit
with status 0. ``make seeds`` routes seeds 4, 1, 2 and 3 side by side, and
``make test`` runs the CI suite (lint, testbenches, synthesis and pack),
which can be run first.

Loading
-------

The bitstream is written into the configuration SRAM of the device over the
board's JTAG port with the open-source loader that the board uses, for
example:

.. code-block:: sh

   openFPGALoader --cable <adapter> build/pnr/seed2/fs_top.bit

The cable name depends on the board's JTAG adapter. A load into SRAM is lost
at power-off, and writing the configuration flash is not covered here.

Power-up
--------

The PLL locks on the 25 MHz clock, the power-on reset is released in every
clock, and each SDRAM controller waits 100 µs before it initializes its
SDRAM. The core then clears its flow table and writes zero to every ring
entry. In the top-level testbench the ring manager became ready 487 µs
after the button's release, the SDRAM wait and the ring clear included. The
LEDs show the state.

=======  ===========================================  ==========================
LED      Meaning                                      Expected
=======  ===========================================  ==========================
led[0]   PLL locked                                   on
led[1]   core out of reset                            on
led[2]   at least one receive port down               off once every RXC runs
led[3]   core_clk counter bit 24                      blinking, 0.67 s period
=======  ===========================================  ==========================

Host link
---------

The host sets the USB FIFO chip to synchronous 245 FIFO mode, so that
CLKOUT runs, and then sends commands as bytes. Multi-byte fields and reply
words are sent least significant byte first (*Host bridge*, "Commands").

=========  ======  =============================================  ====================
Command    Opcode  Bytes sent, example                            Reply
=========  ======  =============================================  ====================
write      0x01    ``01 00 08 10 32 54 76`` writes 0x76543210     ``01``
                   to 0x0800
read       0x02    ``02 00 00`` reads 0x0000                      ``31 50 53 46``
mem read   0x03    ``03 00 00 00 00 01 00`` reads one 64-byte     64 bytes
                   block at byte address 0
=========  ======  =============================================  ====================

A byte that is not an opcode is dropped, so the host starts by sending seven
zero bytes, discarding whatever comes back and reading IDENTITY until it
returns 0x46535031. The zero bytes complete any command that was cut. A
write cut before its last data byte is then carried out with the missing
bytes zero, and a memory read cut before its block count reads up to 65,536
blocks (4 MB), which the host discards before it goes on.

First reads
-----------

These reads need no configuration and show that the clocks, the memory and
the core have come out of reset. A counter or another register that a table
names by its low word is read low word first, then the high word at the next
offset.

================  =======================  ==========  =========================================
Address           Register                 Expected    Meaning of the expected value
================  =======================  ==========  =========================================
0x0000            IDENTITY                 0x46535031  the prototype answers
0x0004            VERSION                  0x00010000
0x0008            STATUS                   0x00000001  PLL locked, no reset sequence running,
                                                       both epochs 0, no receive port down
0x3000            fabric status            0x00000001  memory domain up, memory epoch 0
0x3400, 0x3800    SDRAM A, B status        0x00000003  initialized and taking accesses
0x3404, 0x3804    SDRAM A, B config        0x3075030D  CAS latency 3, refresh interval 1,875 / 16,
                                                       initial wait 12,500 / 16
0x1004            engine status            0x00000007  slots running, ready, flow table cleared,
                                                       no open slot
0x18C0            ring manager status      0x00000007  ready, pool built and prefetched, rings
                                                       cleared
0x2000 + 0x400p   receive port p status    0x00000003  link up, receive clock present, receive
                                                       logic out of reset
0x1840 + 4r       ring r next entry        0x00000400  index 0, phase 1
================  =======================  ==========  =========================================

A port whose PHY gives no receive clock reads 0x00000004 at 0x2000 + 0x400p
(down, no clock, receive logic held in reset) and sets its bit in STATUS
[27:24].

PHY reset and management
------------------------

The PHYs leave reset with the power-on reset, whose length is not
guaranteed, so the host resets them again:

#. Write 0x0000000F to PHY_RESET (0x4408) and wait at least 10 ms (a).
#. Write 0x00000000 to PHY_RESET and wait as long as the PHY requires.
#. For each PHY address a, write (a << 24) | (2 << 16) to COMMAND (0x4400),
   a read of register 2, and read STATUS (0x4404) until bit 16 (busy) is
   low, which takes 31.2 µs. Bit 17 must be 0, and [15:0] holds the upper
   word of the PHY's identifier.
#. Check through the PHY's own status registers that each link is up at
   1000 Mb/s, full duplex.

A PHY that stops RXC while in reset takes its port down, and the port
comes back up 100 µs after the clock returns. Each such loss adds one to the
port's count of times down (0x2158 + 0x400p).

Configuration
-------------

The host writes the configuration after every power-on and every core reset,
in the order that the top-level testbench uses. Traffic must not reach the
ports until the last pool range is written, because a range write rebuilds
the pools and during traffic can give a page out twice (*Interface*, "Where
requests meet"). The receive ports have no enable bit. Each port takes
frames as soon as its RXC runs, so the link partner or traffic source is
held off until the last step.

=====  ========================  ====================================================
Step   Addresses                 Value written by the testbench
=====  ========================  ====================================================
1      0x1000                    idle limit, 0 (idle check off)
2      0x0800 to 0x083C          RSS table, 0x76543210 in even words and 0xFEDCBA98
                                 in odd words, the reset values
3      0x0400 to 0x0424          hash key words 0 to 9, the reset values of
                                 *Receive data path*, "Registers"
4      0x1C00 + 4r               consumer delay of ring r, 64 (20.5 µs). 0xFFFFF holds
                                 every page of the ring for reading at rest.
5      0x1800 + 4r               pool of ring r, (1,020 << 16) | 1,020r, so
                                 0x03FC0000 for ring 0 and 0x03FC3BC4 for ring 15
6      read 0x18C0               repeated until it reads 0x00000007, within 1,024
                                 core cycles of the last range write
7      none                      traffic starts
=====  ========================  ====================================================

The values of steps 2, 3 and 5 equal the reset values, so the steps only
matter when other values are wanted. A key or RSS change restarts or moves
flows as given in *Interface*, "Data path and engine windows". With every
consumer delay at 0xFFFFF, a ring refuses page opens once its 1,020 pages
are published.

Reads that show traffic
-----------------------

The frames must be TCP over IPv4. Other frames are counted as not steered
and dropped. Counters are 48 bits, and the addresses below are the low words.

=================  ===============================  ================================================
Address            Counter or register              Expected with traffic
=================  ===============================  ================================================
0x2108 + 0x400p    port p frames delivered          frames sent to port p less its drops
0x2110 + 0x400p    port p frames dropped            0 on a clean line, the reasons at 0x2120 to
                                                    0x2160 + 0x400p
0x0508 + 0x80p     parser p frames                  equal to port p frames delivered at rest
0x0510 + 0x80p     parser p frames not steered      frames other than TCP over IPv4
0x1108             descriptors accepted             the frames delivered by all four ports
0x1120             MERGE records                    grows with in-order segments
0x1110             DROP records                     frames not steered, duplicates, segments
                                                    outside the window, refused page opens
0x1908             ring entries published           grows as pages complete or are flushed
0x1938             pool refusals                    usually 0, each refusal by the rules of
                                                    *Interface*, "Where requests meet"
0x1840 + 4r        ring r next entry                [9:0] entries published in ring r, modulo
                                                    1,024, and [10] the phase of the next entry
0x1D08             consumer entries read            equal to 0x1908 at rest, delays elapsed
0x3508, 0x3908     SDRAM A, B blocks moved          grows with pages, ring entries and reads
=================  ===============================  ================================================

The exact increment and value at rest of every counter is given in
*Interface*, section "Counters".

Ring entries and pages
----------------------

Ring r holds 1,024 entries of 16 bytes from byte address r × 16,384, so the
memory read ``03 00 40 00 00 01 00`` returns entries 0 to 3 of ring 1. Bit
127 of an entry, the top bit of its sixteenth byte, is its phase, 1 on the
first pass. Bits 77 to 64 give the page and bits 90 to 78 its valid length
(*Data formats and internal interfaces*, "Ring entry"). Page p lies at byte
address 0x40000 + 4,096p, and a memory read of 64 blocks returns it whole.
Ring entries and pages are read at rest, after traffic has stopped and the
count of published entries no longer changes. A page read while the DMA
writes it returns each 64-byte block wholly before or wholly after the write.

What was run
------------

The top-level testbench case ``bench`` runs this sequence on the traffic of
``bulk`` through the USB host model. Before the configuration it reads every
register of "First reads" and checks the value in the table. After the pool
ranges it reads 0x18C0 until it returns 0x00000007, and at rest it reads
each ring's next entry against the entries published and the first entry of
a ring from memory. At a16e9a8 the case passed: every read gave its expected
value, 0x18C0 became 0x00000007 643 core cycles after the last range write
(29 reads), ring 0's first entry held page 0 with 4,096 bytes, and the 208
segments and 72 pages matched the model, with a worst page-to-entry latency
of 25.1 µs. The same case built with two expected values changed, VERSION
and the ring index, failed with 17 errors, one for VERSION and one for each
ring.

``make pack`` ran at 288060b on this machine in 6 min 42 s, with 33,640
LUT4, 3,796 CCU2C, 157 DP16KD and 25,419 flip-flops after synthesis, 52,939
LUT cells (63%) and 187 I/O after packing, and every listed I/O-cell register
in place. Place and route of this RTL, sign-off, loading, the PHY steps and
every read on a board were not run.
