Clock and reset plan
====================

A 25 MHz oscillator drives one EHXPLLL, which gives the core, memory and
transmit clocks from a 500 MHz VCO. Each PHY supplies its own receive clock
and the USB FIFO chip supplies the bridge clock. Every pair of clocks is
treated as asynchronous, including core_clk and mem_clk, and every signal
that passes between two of them goes through one of the synchronizer
wrappers.

Clocks
------

=============  ==========  ==================================  ====================================
Clock          Frequency   Source                              Users
=============  ==========  ==================================  ====================================
core_clk       50 MHz      PLL CLKOS, divide by 10             core, bridge read sides, consumer,
                                                               trace, host registers, reset control,
                                                               MDIO master
mem_clk        125 MHz     PLL CLKOP, divide by 4              SDRAM controllers, memory fabric,
                                                               RGMII transmit data
tx_clk90       125 MHz     PLL CLKOS2, divide by 4, +90°       RGMII TXC outputs only
sdram_clk      125 MHz     PLL CLKOS3, divide by 4, delayed    SDRAM CLK pins through ODDRX1F
                           by ``SDRAM_DELAY_PS``
rx_clk[0..3]   125 MHz     RGMII RXC on a PCLK pin             MAC receive, bridge write side
usb_clk        60 MHz      USB FIFO CLKOUT on a PCLK pin       USB bridge FIFO side
clk25          25 MHz      oscillator on a GPLL input pin      PLL reference only
=============  ==========  ==================================  ====================================

The pins of the four external clocks are given in the pin and bank plan. The
constraints file gives a frequency for each of them, and nextpnr derives the
four PLL outputs from the clk25 constraint.

PLL settings
------------

CLKOP is the feedback path, so the VCO runs at 25 MHz × CLKFB_DIV ×
CLKOP_DIV = 25 × 5 × 4 = 500 MHz, and one VCO cycle is 2 ns.

======  =======  ======  ======  ======================================
Output  Divider  CPHASE  FPHASE  Phase relative to CLKOP
======  =======  ======  ======  ======================================
CLKOP   4        3       0       0
CLKOS   10       9       0       unrelated (treated as asynchronous)
CLKOS2  4        4       0       +2 ns (+90°)
CLKOS3  4        3 + n   m       +(2n + m/4) ns
======  =======  ======  ======  ======================================

An output with CPHASE equal to its divider minus one is in phase with CLKOP.
Each further unit of CPHASE delays the output by one VCO cycle and each unit
of FPHASE by an eighth of one. Only outputs with the same divider as CLKOP
rely on a phase (tx_clk90 and sdram_clk), so the result does not depend on
how the phase counters of different dividers start. ``SDRAM_DELAY_PS`` of
fs_pll sets the sdram_clk delay in steps of 250 ps from 0 to 7,750 ps, and
any other value stops elaboration. Its value comes from the SDRAM timing
budget. The PLL has no reset input in use, and its LOCK output takes part in
the power-on reset.

Wrappers
--------

Every SRAM, clock gate, clock divider and synchronizer is a wrapper with the
same module name and ports on both sides. The side is chosen by file list:
``rtl/wrap/asic`` for lint and simulation of the core, ``rtl/wrap/fpga`` for
synthesis. Synthesis declares the ECP5 cells that the FPGA sides and the
prototype instantiate, with their parameters, from the installed Yosys cell
library at build time. Simulation of an FPGA side uses the behavioural cell
models of the testbench tree instead.

=============  =============================  ======================================================
Wrapper        ASIC side                      FPGA side
=============  =============================  ======================================================
fs_sram_dp     register array, read latency   DP16KD tiles, read latency 1, output held while
               1, output held while rd_en     rd_en is low. Below 2 Kbit, distributed RAM with an
               is low. ``OUT_REG`` adds an    output register. ``OUT_REG`` selects the tile's
               output register (latency 2)    own output register (latency 2).
fs_sync        two flops                      two flops kept apart by ``keep`` on the flops and
                                              their process, so that they are neither merged
                                              nor retimed
fs_reset_sync  two flops, asynchronous        as the ASIC side, kept
               assert
fs_pulse_sync  toggle and fs_sync             as the ASIC side
fs_async_fifo  Gray pointers through fs_sync  as the ASIC side, storage in distributed RAM
fs_bus_sync    held word, toggle handshake    as the ASIC side, toggles and both words kept
fs_clock_gate  latch and AND                  DCCA with CE = en | test_en
fs_clock_div   even divider                   pass-through, clk_out = clk_in
=============  =============================  ======================================================

fs_bus_sync carries a wide word at a low rate, such as a counter snapshot. A
word is loaded into the source register in a src_clk cycle with ``src_load``
high and ``src_busy`` low, and it is held there until the acknowledgement of
the destination has come back. ``dst_data`` takes the word on the third
dst_clk edge after the load at the earliest, and ``dst_valid`` is high for
one cycle with the new word. A reset of either side resets both sides at
once, because a reset of one side alone could leave the other side taking a
word while the source register clears. ``src_busy`` is then high and
``dst_data`` is zero until both resets have been released.

fs_clock_div passes its input through on the FPGA, because the PLL already
gives core_clk at 50 MHz, and its DIV parameter and reset are ignored there.
The prototype instantiates neither fs_clock_div nor fs_clock_gate nor
fs_pulse_sync. The core's ``clk`` input is the PLL CLKOS output itself, and
fs_core exports no clock.

The block RAM tile is the DP16KD mode with the fewest RAMs, and among equal
counts the one with the fewest rows, so no output multiplexer is added where
it can be avoided. The row select is registered with the read and held with
the output. Every fs_sram_dp of the prototype holds 2 Kbit or more and takes
one of the shapes below, 157 DP16KD in all, as in the synthesized netlist of
288060b.

===================  ================================  =====  =========  ====  =========
Shape                Memory                            Mode   DP16KD     Rows  Instances
===================  ================================  =====  =========  ====  =========
3,072 × 32           speed bridge data                 × 18   6          3     4
256 × 11             speed bridge frame queue          × 18   1          1     4
1,024 × 36           parser staging                    × 18   2          1     4
1,024 × 72           flow table word                   × 18   4          1     6
32 × 80              engine page bodies                × 36   3          1     2
64 × 137             engine close queue                × 36   4          1     1
2,048 × 9            page store byte lane              × 9    1          1     64
512 × 144            page DMA chunk buffer             × 36   4          1     1
64 × 127             page DMA close records            × 36   4          1     1
512 × 32             free-page bitmap                  × 36   1          1     1
64 × 36, OUT_REG     SDRAM controller write buffer     × 36   1          1     2
3,072 × 72           trace buffer                      × 18   12         3     1
===================  ================================  =====  =========  ====  =========

Resets
------

Every reset is active low, asserted asynchronously and released through
fs_reset_sync in its own clock.

================  =========  ===============================================  ======================================
Reset             Clock      Asserted by                                      Clears
================  =========  ===============================================  ======================================
power-on          all        board button (rst_btn_n) or PLL loss of lock     everything, epochs, reset control,
                                                                              host registers, clock-loss dividers
core              core_clk   power-on, host command                           the core and its counters
memory            mem_clk    power-on, host command                           SDRAM controllers and memory fabric
usb               usb_clk    power-on, host command                           USB bridge FIFO side and both byte
                                                                              queues
receive port p    rx_clk[p]  power-on, host command, rx_down[p]               the port's MAC receive side and
                                                                              bridge write side
================  =========  ===============================================  ======================================

The reset controller (fs_reset_ctrl) runs at core_clk and is reset only by
the power-on reset, so a core reset never resets it. The host register block
that holds the reset command bits is reset by the power-on reset too.

Each domain gets three signals from the controller: its reset, a power-on
reset synchronized into its clock (for logic that must survive the domain
reset, such as the clock-loss divider of a receive port) and a quiesce level
synchronized into its clock.

=====================  ===  =========  ==================================================
Port                   Dir  Clock      Meaning
=====================  ===  =========  ==================================================
rst_btn_n, pll_locked  in   async      power-on reset while either is low
reset_cmd[6:0]         in   core_clk   one-cycle request per domain, from the global window
rx_down[3:0]           in   core_clk   receive clock lost, level from each MAC
por_n                  out  core_clk   power-on reset released in core_clk
reset_busy[6:0]        out  core_clk   commanded sequence running per domain
core_epoch[1:0]        out  core_clk   commanded core resets since power-on, modulo 4
mem_epoch[1:0]         out  core_clk   commanded memory resets since power-on, modulo 4
core_rst_n             out  core_clk   core domain reset
core_quiesce           out  core_clk   core domain quiesce
mem_rst_n              out  mem_clk    memory domain reset
mem_por_n              out  mem_clk    power-on reset released in mem_clk
mem_quiesce            out  mem_clk    memory domain quiesce
usb_rst_n              out  usb_clk    USB domain reset
usb_por_n              out  usb_clk    power-on reset released in usb_clk
usb_quiesce            out  usb_clk    USB domain quiesce
rx_rst_n[3:0]          out  rx_clk[p]  receive port resets
rx_por_n[3:0]          out  rx_clk[p]  power-on reset released in each rx_clk
rx_quiesce[3:0]        out  rx_clk[p]  receive port quiesce
=====================  ===  =========  ==================================================

Commanded reset sequence
^^^^^^^^^^^^^^^^^^^^^^^^

A write of a one to bit d of the global reset register starts the sequence
for domain d (0 core, 1 memory, 2 usb, 3 to 6 receive ports 0 to 3). A
command for a domain whose sequence is running is ignored.

#. Quiesce is raised for the domain. On seeing it, the domain stops RAM
   writes and SDRAM commands in that same cycle.
#. The controller waits ``QUIESCE_CYCLES`` (64) core cycles.
#. The domain reset is asserted for ``RESET_CYCLES`` (16) core cycles. The
   epoch of the core or memory domain counts up by one as the reset asserts.
#. Quiesce and the reset request are released together, and the reset is
   released through the synchronizer of the domain two of its own clock
   cycles later.

The quiesce level passes two synchronizer flops in the domain clock and one
controller flop, at most 3 core cycles (60 ns) for the slowest domain clock,
usb_clk. The 64-cycle wait (1.28 µs) covers that and lets the SDRAM
controllers drain, which takes about 100 memory cycles (0.8 µs). The 16-cycle reset covers the two
release flops of every domain with a margin.

Power-on and loss of a receive clock assert the reset at once, without a
quiesce phase. rx_down[p] is a level at core_clk from the clock-loss
detector of the port's MAC. It is registered once in the controller and then
holds the port's reset asserted, even with the receive clock stopped,
because the reset asserts asynchronously. The reset is released one core cycle
and two receive clock cycles after rx_down falls. The global status register shows
rx_down, and the reset control register shows which sequences are running.

Single-domain resets
^^^^^^^^^^^^^^^^^^^^

A reset of one domain, commanded through the global reset register or caused
by the loss of a receive clock, leaves every other domain running. The table
gives what each one clears, what it leaves intact and what traffic sees.

.. list-table::
   :header-rows: 1
   :widths: 12 26 28 34

   * - Domain
     - Reset
     - Survives
     - Traffic
   * - core
     - The core with every flow entry, partial page and core register
       window. The bridges' read sides, the frames held in the bridges and,
       through the pointer reset, each MAC and bridge write side. The
       consumer, the trace unit, the fabric's core side and every counter of
       a window whose reset is the core (*Interface*, "Register access").
     - The global window, the reset controller and both epochs, the host
       bridge and its counters, the clock-loss monitors, the memory domain
       with the SDRAM contents, and the USB domain.
     - Frames held in the bridges and parsers are lost, and the drops
       counted before the reset are cleared with the counters. Ring entries
       read zero once cleared, and pages published before the reset keep
       their bytes. No descriptor is taken until the ring clear has ended and
       the host has written the configuration again.
       A host memory read in flight is asked for again and answered after
       the release.
   * - memory
     - Both SDRAM controllers, the fabric's memory side and crossing queues,
       and the read state of its core side. The memory epoch counts up.
     - The SDRAM contents, the core with every flow entry and partial page,
       every counter outside the SDRAM controllers, and the other domains.
     - Writes accepted but not acknowledged are written again by the DMA,
       and reads in flight are asked for again by the consumer and the host
       bridge. Writes wait while the controllers initialize again, about
       0.8 µs after the release because the SDRAMs stay powered and clocked
       (*Memory fabric and SDRAM controllers*, section "Refresh and
       initialization"), and frames wait in the bridges meanwhile. No frame
       is lost unless a bridge fills.
   * - usb
     - The USB bridge's FIFO side and both byte queues.
     - Everything else, the host register block and its counters included.
     - No frame is affected. A command partly received and a reply not yet
       sent are dropped (*Host bridge*, "USB domain reset").
   * - receive port p, commanded
     - The port's MAC and bridge write side.
     - Every committed frame, which the read side goes on delivering, the
       port's counters and clock monitor, the other ports and the core.
     - The frame that the MAC has taken when quiesce reaches it is dropped
       and counted with reason "reset". A frame whose RX_DV rises from then
       until the release, or that is on the wire at the release, is not
       received and is counted as such. A frame whose first preamble byte
       reaches the MAC in its first cycle after the release is received.
   * - receive port p, clock loss
     - As a commanded port reset, without quiesce, held from 2 µs after RXC
       stops until 100 µs after it returns.
     - As a commanded port reset.
     - A frame that the MAC has taken and the bridge has not yet committed
       or recorded is counted as a clock-loss drop when the port goes down.
       Frames that arrive before the port is up again are counted as not
       received.

Ports during a reset
^^^^^^^^^^^^^^^^^^^^

No port takes a transfer while the logic behind it is in reset. A port
whose far side enters reset shows not ready, or not valid, from the first
edge of its own clock after the reset asserts. Each side of a
``fs_async_fifo`` and the fabric's core side (``mem_up``) see the other
side's reset through the asynchronous input of a ``fs_reset_sync``, not
through a data synchronizer, and are ready again two edges of their own
clock after the release. The testbench checks each of these ports at every
edge of its clock in every top-level case.

=================================  =========  ===========================================
Port                               Clock      Transfer refused while in reset
=================================  =========  ===========================================
rx_frame[p] (bridge to core)       core_clk   core
MAC bytes into the bridge          rx_clk[p]  receive port p
mem_write command and data         core_clk   core, memory
consumer and host memory reads     core_clk   memory, core
mem_ack and read data beats        core_clk   memory, core, counted without a ready
reg (host registers to core)       core_clk   core
host command and reply bytes       core_clk   usb
SDRAM commands (anything but NOP)  mem_clk    memory
USB FIFO reads and writes          usb_clk    usb
every fs_async_fifo, each side     own clock  writer or reader
=================================  =========  ===========================================

The bridge's read side keeps delivering committed frames during a port
reset, which is why rx_frame[p] is not refused for a receive port reset.

Epochs
^^^^^^

The core epoch and the memory epoch are 2-bit counts of the resets of their
domain. Only the power-on reset clears them. The reset controller keeps the
core epoch, which the page DMA reads. The memory fabric keeps the memory
epoch that the page DMA, the consumer, the host's block read and the global
window use, because it counts the resets that actually emptied its crossing
queues. The controller's own memory count is left unconnected.

Clock crossings
---------------

These are the crossings of the host bridge, the reset controller, the PLL
lock and the MDIO master. The crossing check of *Hold and clock crossing sign-off* lists
every crossing of the design with its routed delay bound.

=====================  ==========  ============  ==================  ===========================================
Signal                 From        To            Synchronizer        Note
=====================  ==========  ============  ==================  ===========================================
host command bytes     usb_clk     core_clk      fs_async_fifo       8 bits, 16 entries
reply bytes            core_clk    usb_clk       fs_async_fifo       8 bits, 16 entries
por release            async       every clock   fs_reset_sync       rst_btn_n and PLL lock, one per domain
PLL lock               async       core_clk      fs_sync             for the global status register
                                                                     (u_locked_sync)
domain reset release   core_clk    own clock     fs_reset_sync       one per domain
quiesce                core_clk    own clock     fs_sync             one per domain, reset by the power-on
                                                                     reset of the domain
MDIO input             pin         core_clk      fs_sync             PHY output, changes up to 300 ns after
                                                                     MDC rises
=====================  ==========  ============  ==================  ===========================================

rx_down, reset_busy and both epochs are generated and used at core_clk and
cross no clock.
