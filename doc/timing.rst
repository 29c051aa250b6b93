Hold and clock crossing sign-off
================================

nextpnr reports the setup Fmax of each clock but no hold slack, and it has
no way to cut a path between two clocks. Two checks therefore run on every
routed seed. ``scripts/hold_check.py`` computes the hold slack of every
register-to-register connection within one clock from the routed SDF, and
``scripts/cdc_check.py`` finds every path between two clocks in the
synthesized netlist, requires it to end in a synchronizer or a dual-clock
RAM, and bounds its routed delay. ``flow/signoff.sh`` runs both and fails on
any violation and on any input that it cannot analyse.

Running the checks
------------------

The route step must write the SDF of the routed design next to its report.
``flow/pnr.sh route`` passes ``--sdf "$out/fs_top.sdf"`` to nextpnr-ecp5 for
this, so each seed directory holds ``fs_top.sdf``, ``report.json`` and
``nextpnr.log``. The checks are then run from the top of the tree on the
netlist that the seed was routed from:

.. code-block:: sh

   bash flow/signoff.sh build/pnr/seed1
   bash flow/signoff.sh build/pnr/seed1 other/build/synth/fs_top.json

The netlist defaults to ``build/synth/fs_top.json``. ``ROOT`` names the tree
that the netlist's source paths start from when it is not the current one,
and ``ASYNC_INPUTS`` lists the input pins that have no clock (``rst_btn_n``
and ``mdio`` unless set). The results are written under ``build/timing/seed1``.

===============  ==============================================================
File             Contents
===============  ==============================================================
hold.txt         worst hold slack per clock and the worst paths, step by step
crossings.txt    one row per crossing with its kind, routed delay and bound,
                 then the failing endpoints
summary.txt      the verdicts and the failing rows, as printed
===============  ==============================================================

Exit status 0 means that both checks passed, 1 that at least one found a
violation and 2 that an input was missing or could not be read. An unparsed
SDF line, a missing clock constraint, a clock that does not trace to the PLL
or a pin, an unknown cell type and a missing Trellis database all stop the
check with status 2.

Hold
----

Every timing check in the SDF with a hold figure is an endpoint. Its
arrival is the earliest over all paths from a register of the same clock:

   slack = launch clock + clock-to-out + nets + logic − capture clock − hold − skew allowance

The delays are the smallest of each min:typ:max triple, and the hold figure
is the largest, so every term leans towards a violation. Paths are followed
through every cell arc of the SDF, including the carry chains and the write
ports of distributed RAM. The SDF has no arc from the write clock of a
distributed RAM to its read output, so the check adds the Trellis figure
for it and times the stored word as launched by that clock. Paths that start
in another clock are left to the crossing check.

The model figures that bound the tightest paths are these, from the Project
Trellis database for the ECP5, speed grade 8 cell timing, entries SLOGICB and
SDPRAME. nextpnr writes the same figures into the SDF.

=========================  ==============  ===========
Arc                        Figure (ps)     Cell
=========================  ==============  ===========
CLK to Q                   328 to 395      SLOGICB
hold of DI                 213 to 232      SLOGICB
hold of M                  196 to 232      SLOGICB
hold of CE                 113 to 116      SLOGICB
hold of LSR                0               SLOGICB
WCK to F                   706 to 717      SDPRAME
=========================  ==============  ===========

Clock skew
^^^^^^^^^^

nextpnr gives every global clock net of the ECP5 a delay of zero, so every
clock pin in the SDF reads 0 ps from its DCCA. Only the connection from the
clock pin or the PLL to the DCCA has a delay, and it is common to both ends
of a path within one clock. The check takes that common part at its minimum
on both ends, so that its min-to-max spread is not counted twice.

Because the model holds no skew for the primary clock network, the check
subtracts a fixed allowance from every slack. It is 300 ps, an assumed
figure, not taken from a device document, and must be replaced by the
primary clock skew of the data sheet when one is at hand
(``--skew-ps``). In the sign-off of a532528, the slack before the
allowance was 359 ps at worst on each of the three routed seeds, for a
register that drives the M input of a nearby slice, the most common short
path (a synchronizer's second flop in the receive ports, for instance).
Each seed checks 99,605 register inputs, 7,176 of which have no path from
their own clock, and finds no violation. Seed 3 of a532528 did not route.
The worst slack after the allowance,
from ``hold.txt`` of each seed, was as follows.

=============  ==============  ===========  ===========  ===========  ===========
Clock          Checked inputs  Seed 1 (ps)  Seed 2 (ps)  Seed 3 (ps)  Seed 4 (ps)
=============  ==============  ===========  ===========  ===========  ===========
core_clk       84,943          59           59           -            59
mem_clk        9,931           59           59           -            59
rgmii_rxc[p]   1,133 each      59           59           -            59
tx_clk90       8               59           59           -            61
usb_clk        191             59           59           -            61
=============  ==============  ===========  ===========  ===========  ===========

Limits
^^^^^^

A path launched on one edge and captured on the other is checked as if both
edges were the same, which gives away half a period. The ODDRX1F cells have
no hold figure in the timing model, so their inputs are not checked. In
this design their data inputs are constants and their reset comes from a
synchronizer in the same clock. Paths from input pins are interface timing
and are covered by the interface budgets, not here.

Clock crossings
---------------

The clock of every register is found by following its clock pin back
through DCCA buffers to a PLL output or an input pin. Any other clock source
(logic, a register output) stops the check. The domains are named after the
net at the PLL output or the pin.

========================  =============  =============================
Domain                    Period (ns)    Root
========================  =============  =============================
core_clk                  20.0           PLL CLKOS
mem_clk                   8.0            PLL CLKOP
tx_clk90                  8.0            PLL CLKOS2
sdram_clk                 8.0            PLL CLKOS3
rgmii_rxc[0..3]           8.0            pin
usb_clk                   16.7           pin
async                     none           PLL LOCK, rst_btn_n, mdio
========================  =============  =============================

Registers, RAM ports and I/O registers launch their outputs in their own
domain, and the storage of a distributed RAM launches its read data in the
domain of its write clock. Each domain is carried forward through the
logic, and every register or RAM input reached from a domain other than
its own is a crossing endpoint. The registers behind each endpoint are then
collected, and the endpoint is judged by the rules below. A dual-clock block
RAM has no path between its ports in the netlist and is listed as a
crossing of its own.

==========================  =============================================  ======================
Kind                        Endpoint and source                            Bound
==========================  =============================================  ======================
gray pointer                first flop of fs_sync, one register of         delay < T(to), bit
                            fs_async_fifo or fs_speed_bridge behind it     skew < min(T(from),
                                                                           T(to))
level                       first flop of fs_sync, one register behind it  delay < T(to)
pulse                       first flop of fs_sync, the toggle of           delay < T(to)
                            fs_pulse_sync behind it
reset                       clear input of a flop of fs_reset_sync         none
fifo data                   any register, only the distributed RAM of      delay < 2 T(to)
                            fs_async_fifo behind it
ram read data               any register, only the distributed RAM of      delay < 2 T(to)
                            fs_sram_dp behind it
held bus                    dst_word of fs_bus_sync, only src_hold of the  delay < 2 T(to)
                            same instance behind it
block ram                   DP16KD of fs_sram_dp with two clocks           inside the RAM
==========================  =============================================  ======================

Every other crossing fails, and so does a first synchronizer flop with more
than one register behind it, because the logic between them can glitch and
the glitch can be sampled. A reset synchronizer may have logic in front of
its clear input, because the resets are combined there by design. A level
synchronizer wider than one bit is accepted like any other. The three bits
of ``u_status`` in each SDRAM controller are independent flags, which the
check cannot see for itself.

The delay of a crossing is the longest routed path from the launching clock
pin to the endpoint, clock-to-out, nets and logic at the largest figure of
each triple. The skew of a Gray bus is its longest bit delay less its
shortest. An endpoint flop that packing moved into a pad's I/O logic has no
cell of its own in the SDF, so its path is followed to the TXDATA0 or
TSDATA0 input of that I/O logic, as for the word of the USB reply queue
that reaches the data pads.

A Gray bus must arrive within one period of the destination clock, so that
the first flop sees each code by the edge after the one it missed. The bits
must be skewed by less than either period, so that two successive codes,
which are one source period apart, are never sampled out of order. The
level and pulse crossings are held to one destination period too, because
the latencies in the clock plan assume it. The clear input of a reset
synchronizer is listed with its delay but has no bound. Its assertion takes
effect at once, and its release passes both flops of the synchronizer
whenever it arrives, so a long delay only shifts the reset by a cycle.

The word of an fs_async_fifo is written on the same write edge that moves
the Gray pointer. The pointer passes the two synchronizer flops, so the read
side can use the word no earlier than the third destination edge after the
write, which is more than two destination periods later. The routed delay
from the write clock through the RAM and the read logic must therefore stay
below two destination periods. The block RAMs of the speed bridges are
ordered the same way by their Gray pointers, and their write-to-read path
lies inside the tile, so no routed delay is given for them.

An fs_bus_sync loads ``src_hold`` on the same source edge that toggles its
request, and the request passes two synchronizer flops before ``dst_word``
takes the word. The source register then stays still until the
acknowledgement returns, so the held bus has the same bound as the word of
an fs_async_fifo. The check finds both registers by name, so the FPGA side
keeps them. The request and acknowledgement toggles are level crossings,
and the two reset synchronizers are reset crossings.

The instance and module of a register are taken from the net names that
synthesis kept and from the instantiations in the source files that the
netlist's source locations name. A register whose name was lost is shown by
its source line.

Input pins
^^^^^^^^^^

With ``--input-pins``, which ``flow/signoff.sh`` passes, every input pin of
``fs_top`` is judged too. A unit checked alone has no pins, so without the
option only the inputs named by ``--async-input`` launch in the async
domain and the others are left out. A pin whose loads are all
clock inputs is a clock. A pin whose loads are all I/O registers of one
clock, flops with ``syn_useioff`` that take the pin on their data input or
IDDRX1F cells, is sampled by its own clock, and its timing belongs to its
interface budget. Every other pin is asynchronous: it launches in the async
domain, so each register it reaches is a crossing endpoint and must be the
first flop of an ``fs_sync`` or the clear input of an ``fs_reset_sync``. An
asynchronous pin must also be listed in ``ASYNC_INPUTS``, so that a new pin
never passes unseen, and a pin listed there is treated as asynchronous even
if an I/O register samples it. The check fails on an asynchronous pin that
is not listed, that reaches no register or that reaches a register other
than a synchronizer. The report ends with one row for each group of pins,
their kind and their clock or the synchronizers they reach.

A USB input that fabric logic read straight from the pin would therefore
be asynchronous by this rule and fail the check, as the inputs of the USB
bridge did in 4f32766. The bridge samples every FIFO input in its I/O
cells, and the sign-off of a532528 judges usb_d, usb_rxf_n and usb_txe_n
as I/O registers of usb_clk on every routed seed.

I/O-cell registers
------------------

``scripts/check_io_registers.py`` runs in the pack step (``make pack``) on
the design that nextpnr writes after packing (``--pack-only --write``). It
reads the pins and the registers each must have in its I/O cell from
``flow/io_registers.txt``: an output register, an input register or an
output enable register, where a DDR cell counts as the register of its
direction. A pin passes when its PIO takes its data, its input or its
tristate control from the I/O logic of the same site and that I/O logic is
in the matching mode. The check fails when a listed register is missing,
when a pattern matches a number of pins other than the list gives, and when
the design cannot be read. The list holds the SDRAM command, address, mask,
clock and data pins, the RGMII data, control and transmit clock pins, and
the USB FIFO data, strobe and status pins, with an output enable register
in each SDRAM and USB data pad. The result is written to
``build/pack/io_registers.txt``.

Crossings of the design
-----------------------

The crossings of ``fs_top`` are listed below, one row for each group of like
instances (p is a receive port, c an SDRAM controller, r a read port of the
fabric and d a reset domain). Instance paths start below ``fs_top``. The
table is generated by ``scripts/crossing_table.py`` from ``crossings.txt``
of the sign-off of a532528 on seed 2 (nextpnr-ecp5 0.11.1, static placer,
router2, floorplan applied) and is not edited by hand:

.. code-block:: sh

   python3 scripts/crossing_table.py build/timing/seed2/crossings.txt

The routed figure is the worst over the instances of the row. A Gray row
gives the delay bound and the skew bound, and the delay and the skew, each
as a pair. The Bits column is the largest endpoint count of the row's
instances, and a fifo data row shows none. A block RAM has no endpoint in
the fabric and its bound lies inside the RAM, so its row shows 0 and no
figures. A new route changes the figures but not the rows. A new netlist
can also change the Bits of a reset row. From 2c0bb36 to 1aeac14 and again
to a532528, reset rows of the memory fabric changed by one endpoint, the
same on every seed, although no RTL change of either step is in the fabric.
The cause was not traced. ``crossings.txt`` of each sign-off run
holds the full list with one row per instance.

The script stops with status 1 and prints no table on a line of
``crossings.txt`` that it cannot read (a row without an ``ok`` or ``FAIL``
verdict), when the header or the summary line is missing, and when the
number of rows differs from the summary's count. It also stops on a delay,
skew or bound that is neither a number nor one of the words that the report
gives in place of one (``-``, ``async``, ``in ram`` and ``no path``).

============  ============  =================================================  ============  ====  =============  ===========
From          To            Instance                                           Kind          Bits  Bound (ns)     Routed (ns)
============  ============  =================================================  ============  ====  =============  ===========
async         core_clk      u_locked_sync                                      level         1     -              -
async         core_clk      u_mdio.u_mdio_sync                                 level         1     -              -
async         core_clk      u_reset_ctrl.g_domain[d].u_por_sync                reset         2     none           -
async         core_clk      u_reset_ctrl.g_domain[d].u_rst_sync                reset         2     none           -
async         core_clk      u_reset_ctrl.u_por                                 reset         2     none           -
async         mem_clk       u_reset_ctrl.g_domain[d].u_por_sync                reset         2     none           -
async         mem_clk       u_reset_ctrl.g_domain[d].u_rst_sync                reset         2     none           -
async         rgmii_rxc[p]  u_reset_ctrl.g_domain[d].u_por_sync                reset         2     none           -
async         rgmii_rxc[p]  u_reset_ctrl.g_domain[d].u_rst_sync                reset         2     none           -
async         usb_clk       u_reset_ctrl.g_domain[d].u_por_sync                reset         2     none           -
async         usb_clk       u_reset_ctrl.g_domain[d].u_rst_sync                reset         2     none           -
core_clk      mem_clk       g_port[p].u_port.u_tx.u_mem_rst                    reset         2     none           5.68
core_clk      mem_clk       u_fabric.g_ctrl[c].g_port[r].u_ret.u_rd_ptr        gray pointer  5     8.00 / 8.00    1.57 / 0.79
core_clk      mem_clk       u_fabric.g_ctrl[c].g_port[r].u_ret.u_rd_rst        reset         2     none           4.12
core_clk      mem_clk       u_fabric.g_ctrl[c].g_port[r].u_rq                  fifo data     -     16.00          3.97
core_clk      mem_clk       u_fabric.g_ctrl[c].g_port[r].u_rq.u_wr_ptr         gray pointer  3     8.00 / 8.00    1.31 / 0.50
core_clk      mem_clk       u_fabric.g_ctrl[c].g_port[r].u_rq.u_wr_rst         reset         2     none           3.72
core_clk      mem_clk       u_fabric.g_ctrl[c].u_ack.u_rd_ptr                  gray pointer  3     8.00 / 8.00    1.12 / 0.30
core_clk      mem_clk       u_fabric.g_ctrl[c].u_ack.u_rd_rst                  reset         2     none           4.83
core_clk      mem_clk       u_fabric.g_ctrl[c].u_cq + u_fabric.g_ctrl[c].u_dq  fifo data     -     16.00          2.30
core_clk      mem_clk       u_fabric.g_ctrl[c].u_cq.u_wr_ptr                   gray pointer  4     8.00 / 8.00    1.13 / 0.32
core_clk      mem_clk       u_fabric.g_ctrl[c].u_cq.u_wr_rst                   reset         3     none           4.69
core_clk      mem_clk       u_fabric.g_ctrl[c].u_ctrl.u_snapshot.u_ack         level         1     8.00           1.53
core_clk      mem_clk       u_fabric.g_ctrl[c].u_ctrl.u_snapshot.u_src_rst     reset         2     none           3.64
core_clk      mem_clk       u_fabric.g_ctrl[c].u_dq                            fifo data     -     16.00          0.83
core_clk      mem_clk       u_fabric.g_ctrl[c].u_dq.u_wr_ptr                   gray pointer  5     8.00 / 8.00    1.18 / 0.41
core_clk      mem_clk       u_fabric.g_ctrl[c].u_dq.u_wr_rst                   reset         2     none           4.69
core_clk      mem_clk       u_fabric.u_core_up                                 level         1     8.00           2.31
core_clk      mem_clk       u_reset_ctrl.g_domain[d].u_quiesce                 level         1     8.00           1.13
core_clk      mem_clk       u_reset_ctrl.g_domain[d].u_rst_sync                reset         2     none           2.20
core_clk      rgmii_rxc[p]  g_port[p].u_port.u_bridge.u_queue_rptr             gray pointer  9     8.00 / 8.00    2.05 / 1.25
core_clk      rgmii_rxc[p]  g_port[p].u_port.u_bridge.u_rd_ptr                 gray pointer  13    8.00 / 8.00    1.65 / 1.01
core_clk      rgmii_rxc[p]  g_port[p].u_port.u_monitor.u_rx_por                reset         2     none           5.03
core_clk      rgmii_rxc[p]  g_port[p].u_port.u_records.u_rd_ptr                gray pointer  4     8.00 / 8.00    1.39 / 0.61
core_clk      rgmii_rxc[p]  g_port[p].u_port.u_records.u_rd_rst                reset         2     none           5.69
core_clk      rgmii_rxc[p]  g_port[p].u_port.u_rx_logic_rst                    reset         2     none           5.09
core_clk      rgmii_rxc[p]  g_port[p].u_port.u_rx_ptr_rst                      reset         2     none           5.53
core_clk      rgmii_rxc[p]  u_reset_ctrl.g_domain[d].u_quiesce                 level         1     8.00           1.90
core_clk      rgmii_rxc[p]  u_reset_ctrl.g_domain[d].u_rst_sync                reset         2     none           2.14
core_clk      tx_clk90      g_port[p].u_port.u_tx.u_clk90_rst                  reset         2     none           5.81
core_clk      usb_clk       u_reset_ctrl.g_domain[d].u_quiesce                 level         1     16.67          1.62
core_clk      usb_clk       u_reset_ctrl.g_domain[d].u_rst_sync                reset         2     none           1.64
core_clk      usb_clk       u_usb_bridge.u_in.u_rd_ptr                         gray pointer  5     16.67 / 16.67  1.55 / 0.76
core_clk      usb_clk       u_usb_bridge.u_in.u_rd_rst                         reset         2     none           3.65
core_clk      usb_clk       u_usb_bridge.u_out                                 fifo data     -     33.33          2.09
core_clk      usb_clk       u_usb_bridge.u_out.u_wr_ptr                        gray pointer  5     16.67 / 16.67  1.32 / 0.68
core_clk      usb_clk       u_usb_bridge.u_out.u_wr_rst                        reset         2     none           3.65
mem_clk       core_clk      u_fabric.g_ctrl[c].g_port[r].u_ret                 fifo data     -     40.00          3.38
mem_clk       core_clk      u_fabric.g_ctrl[c].g_port[r].u_ret.u_wr_ptr        gray pointer  5     20.00 / 8.00   1.39 / 0.62
mem_clk       core_clk      u_fabric.g_ctrl[c].g_port[r].u_ret.u_wr_rst        reset         2     none           3.47
mem_clk       core_clk      u_fabric.g_ctrl[c].g_port[r].u_rq.u_rd_ptr         gray pointer  3     20.00 / 8.00   1.38 / 0.61
mem_clk       core_clk      u_fabric.g_ctrl[c].g_port[r].u_rq.u_rd_rst         reset         3     none           3.47
mem_clk       core_clk      u_fabric.g_ctrl[c].u_ack                           fifo data     -     40.00          2.09
mem_clk       core_clk      u_fabric.g_ctrl[c].u_ack.u_wr_ptr                  gray pointer  3     20.00 / 8.00   1.26 / 0.48
mem_clk       core_clk      u_fabric.g_ctrl[c].u_ack.u_wr_rst                  reset         3     none           4.69
mem_clk       core_clk      u_fabric.g_ctrl[c].u_cq.u_rd_ptr                   gray pointer  4     20.00 / 8.00   1.17 / 0.47
mem_clk       core_clk      u_fabric.g_ctrl[c].u_cq.u_rd_rst                   reset         2     none           4.69
mem_clk       core_clk      u_fabric.g_ctrl[c].u_ctrl.u_snapshot               held bus      336   40.00          2.53
mem_clk       core_clk      u_fabric.g_ctrl[c].u_ctrl.u_snapshot.u_dst_rst     reset         2     none           2.35
mem_clk       core_clk      u_fabric.g_ctrl[c].u_ctrl.u_snapshot.u_request     level         1     20.00          1.34
mem_clk       core_clk      u_fabric.g_ctrl[c].u_ctrl.u_status                 level         3     20.00          2.13
mem_clk       core_clk      u_fabric.g_ctrl[c].u_dq.u_rd_ptr                   gray pointer  5     20.00 / 8.00   1.54 / 0.90
mem_clk       core_clk      u_fabric.g_ctrl[c].u_dq.u_rd_rst                   reset         3     none           4.44
mem_clk       core_clk      u_fabric.u_mem_up                                  reset         1     none           1.86
rgmii_rxc[p]  core_clk      g_port[p].u_port.u_bridge.u_data                   block ram     0     -              -
rgmii_rxc[p]  core_clk      g_port[p].u_port.u_bridge.u_queue                  block ram     0     -              -
rgmii_rxc[p]  core_clk      g_port[p].u_port.u_bridge.u_queue_wptr             gray pointer  9     20.00 / 8.00   1.57 / 0.76
rgmii_rxc[p]  core_clk      g_port[p].u_port.u_bridge.u_wr_ptr_rst             level         1     20.00          1.90
rgmii_rxc[p]  core_clk      g_port[p].u_port.u_frame_open                      level         1     20.00          1.20
rgmii_rxc[p]  core_clk      g_port[p].u_port.u_logic_rst                       level         1     20.00          1.54
rgmii_rxc[p]  core_clk      g_port[p].u_port.u_monitor.u_toggle                level         1     20.00          1.59
rgmii_rxc[p]  core_clk      g_port[p].u_port.u_records                         fifo data     -     40.00          8.60
rgmii_rxc[p]  core_clk      g_port[p].u_port.u_records.u_wr_ptr                gray pointer  4     20.00 / 8.00   1.32 / 0.54
rgmii_rxc[p]  core_clk      g_port[p].u_port.u_records.u_wr_rst                reset         2     none           2.15
usb_clk       core_clk      u_usb_bridge.u_in                                  fifo data     -     40.00          7.06
usb_clk       core_clk      u_usb_bridge.u_in.u_wr_ptr                         gray pointer  5     20.00 / 16.67  1.34 / 0.49
usb_clk       core_clk      u_usb_bridge.u_in.u_wr_rst                         reset         2     none           1.68
usb_clk       core_clk      u_usb_bridge.u_out.u_rd_ptr                        gray pointer  5     20.00 / 16.67  1.31 / 0.54
usb_clk       core_clk      u_usb_bridge.u_out.u_rd_rst                        reset         2     none           2.19
============  ============  =================================================  ============  ====  =============  ===========

Sign-off result
^^^^^^^^^^^^^^^

The sign-off of a532528 passes on the three routed seeds (4, 1 and 2). Each finds
196 crossings, none failing, and 102 input pins, two of them asynchronous
(rst_btn_n and mdio), none failing. usb_d, usb_rxf_n and usb_txe_n are
sampled by I/O registers of usb_clk, and their timing belongs to the USB
budget (*Host bridge*, section "Interface timing"). The twelve failing
groups and ten failing pins of 4f32766, where fabric registers of usb_clk
took these pins straight from the pads, are gone.

The data of the USB output FIFO (``u_usb_bridge.u_out``) end in the output
registers of the eight data pads, which packing moved into the I/O cells.
The check follows them to the TXDATA0 inputs of those cells and times them
as fifo data, 1.85 ns against 33.33 ns on seed 2 and 2.08 and 2.09 ns on
seeds 4 and 1.

Two groups failed on the first routed build of the full design and were
fixed: ``pll_locked`` now passes an fs_sync in core_clk before the global
status register, and the quiesce level of each domain now leaves a register
in the reset controller before its synchronizer, because the decode of the
phase could glitch when the phase stepped from QUIESCE to RESET.
