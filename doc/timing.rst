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
unless set). The results are written under ``build/timing/seed1``.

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
(``--skew-ps``). In the full build of the crossing list below, the slack
before the allowance was 317 ps at worst, for a register that drives an
address input of a block RAM over a 74 ps net. A register that drives the M
input of a nearby slice, the most common short path, had 359 ps. The slack
after the allowance was as follows.

=============  ===============  ====================
Clock          Checked inputs   Worst slack (ps)
=============  ===============  ====================
core_clk       90,042           17
mem_clk        9,172            59
rgmii_rxc[p]   1,054 each       59
tx_clk90       8                102
usb_clk        179              59
=============  ===============  ====================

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
async                     none           PLL LOCK, rst_btn_n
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
shortest.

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

Crossings of the design
-----------------------

The crossings of ``fs_top`` are listed below, one row for each group of like
instances (p is a receive port, c an SDRAM controller, r a read port of the
fabric and d a reset domain). Instance paths start below ``fs_top``. The
routed figure is the worst over the instances of the row. A Gray row gives
the delay bound and the skew bound, and the delay and the skew, each as a
pair. The figures come from a full build routed with nextpnr-ecp5 0.11
(static placer, router2, seed 1), so a new route changes the figures but not
the rows. ``crossings.txt`` of each sign-off run holds the full list with
one row per instance. The rows of ``u_snapshot`` were found in the
synthesized netlist and have not yet been routed in a full build, so they
have no routed figure.

============  ============  ==============================================  =========================  ====  ===========  ===========
From          To            Instance                                        Kind                       Bits  Bound (ns)   Routed (ns)
============  ============  ==============================================  =========================  ====  ===========  ===========
async         core_clk      u_host_regs                                     unsynchronized             -     none         -
async         core_clk      u_reset_ctrl.g_domain[d].u_por_sync             reset                      2     none         -
async         core_clk      u_reset_ctrl.g_domain[d].u_rst_sync             reset                      2     none         -
async         core_clk      u_reset_ctrl.u_por                              reset                      2     none         -
async         mem_clk       u_reset_ctrl.g_domain[d].u_por_sync             reset                      2     none         -
async         mem_clk       u_reset_ctrl.g_domain[d].u_rst_sync             reset                      2     none         -
async         rgmii_rxc[p]  u_reset_ctrl.g_domain[d].u_por_sync             reset                      2     none         -
async         rgmii_rxc[p]  u_reset_ctrl.g_domain[d].u_rst_sync             reset                      2     none         -
async         usb_clk       u_reset_ctrl.g_domain[d].u_por_sync             reset                      2     none         -
async         usb_clk       u_reset_ctrl.g_domain[d].u_rst_sync             reset                      2     none         -
core_clk      mem_clk       g_port[p].u_port.u_tx.u_mem_rst                 reset                      2     none         5.68
core_clk      mem_clk       u_fabric.g_ctrl[c].g_port[r].u_ret.u_rd_ptr     gray pointer               6     8.0 / 8.0    1.58 / 0.66
core_clk      mem_clk       u_fabric.g_ctrl[c].g_port[r].u_ret.u_rd_rst     level                      1     8.0          4.68
core_clk      mem_clk       u_fabric.g_ctrl[c].g_port[r].u_rq               fifo data                  -     16.0         3.90
core_clk      mem_clk       u_fabric.g_ctrl[c].g_port[r].u_rq.u_wr_ptr      gray pointer               3     8.0 / 8.0    1.18 / 0.41
core_clk      mem_clk       u_fabric.g_ctrl[c].g_port[r].u_rq.u_wr_rst      level                      1     8.0          4.23
core_clk      mem_clk       u_fabric.g_ctrl[c].u_ack.u_rd_ptr               gray pointer               3     8.0 / 8.0    1.41 / 0.39
core_clk      mem_clk       u_fabric.g_ctrl[c].u_ack.u_rd_rst               level                      1     8.0          4.46
core_clk      mem_clk       u_fabric.g_ctrl[c].u_ctrl.u_snapshot.u_ack      level                      1     8.0          -
core_clk      mem_clk       u_fabric.g_ctrl[c].u_ctrl.u_snapshot.u_src_rst  reset                      2     none         -
core_clk      mem_clk       u_fabric.g_ctrl[c].u_wq                         fifo data                  -     16.0         6.56
core_clk      mem_clk       u_fabric.g_ctrl[c].u_wq.u_wr_ptr                gray pointer               5     8.0 / 8.0    1.37 / 0.53
core_clk      mem_clk       u_fabric.g_ctrl[c].u_wq.u_wr_rst                level                      1     8.0          3.76
core_clk      mem_clk       u_fabric.u_core_up                              level                      1     8.0          3.64
core_clk      mem_clk       u_reset_ctrl.g_domain[d].u_quiesce              logic before synchronizer  -     8.0          2.14
core_clk      mem_clk       u_reset_ctrl.g_domain[d].u_rst_sync             reset                      2     none         3.16
core_clk      rgmii_rxc[p]  g_port[p].u_port.u_bridge.u_queue_rptr          gray pointer               9     8.0 / 8.0    1.99 / 0.95
core_clk      rgmii_rxc[p]  g_port[p].u_port.u_bridge.u_rd_ptr              gray pointer               13    8.0 / 8.0    1.85 / 1.08
core_clk      rgmii_rxc[p]  g_port[p].u_port.u_monitor.u_rx_por             reset                      2     none         8.76
core_clk      rgmii_rxc[p]  g_port[p].u_port.u_records.u_rd_ptr             gray pointer               4     8.0 / 8.0    1.32 / 0.54
core_clk      rgmii_rxc[p]  g_port[p].u_port.u_records.u_rd_rst             level                      1     8.0          4.89
core_clk      rgmii_rxc[p]  g_port[p].u_port.u_rx_logic_rst                 reset                      2     none         3.19
core_clk      rgmii_rxc[p]  g_port[p].u_port.u_rx_ptr_rst                   reset                      2     none         5.35
core_clk      rgmii_rxc[p]  u_reset_ctrl.g_domain[d].u_quiesce              logic before synchronizer  -     8.0          3.13
core_clk      rgmii_rxc[p]  u_reset_ctrl.g_domain[d].u_rst_sync             reset                      2     none         2.64
core_clk      tx_clk90      g_port[p].u_port.u_tx.u_clk90_rst               reset                      2     none         5.06
core_clk      usb_clk       u_reset_ctrl.g_domain[d].u_quiesce              logic before synchronizer  -     16.7         2.54
core_clk      usb_clk       u_reset_ctrl.g_domain[d].u_rst_sync             reset                      2     none         1.78
core_clk      usb_clk       u_usb_bridge.u_in.u_rd_ptr                      gray pointer               5     16.7 / 16.7  1.32 / 0.56
core_clk      usb_clk       u_usb_bridge.u_in.u_rd_rst                      level                      1     16.7         1.44
core_clk      usb_clk       u_usb_bridge.u_out                              fifo data                  -     33.3         0.83
core_clk      usb_clk       u_usb_bridge.u_out.u_wr_ptr                     gray pointer               5     16.7 / 16.7  1.16 / 0.39
core_clk      usb_clk       u_usb_bridge.u_out.u_wr_rst                     level                      1     16.7         1.44
mem_clk       core_clk      u_fabric.g_ctrl[c].g_port[r].u_ret              fifo data                  -     40.0         3.96
mem_clk       core_clk      u_fabric.g_ctrl[c].g_port[r].u_ret.u_wr_ptr     gray pointer               6     20.0 / 8.0   1.33 / 0.69
mem_clk       core_clk      u_fabric.g_ctrl[c].g_port[r].u_ret.u_wr_rst     level                      1     20.0         1.92
mem_clk       core_clk      u_fabric.g_ctrl[c].g_port[r].u_rq.u_rd_ptr      gray pointer               3     20.0 / 8.0   1.23 / 0.46
mem_clk       core_clk      u_fabric.g_ctrl[c].g_port[r].u_rq.u_rd_rst      level                      1     20.0         1.65
mem_clk       core_clk      u_fabric.g_ctrl[c].u_ack                        fifo data                  -     40.0         2.29
mem_clk       core_clk      u_fabric.g_ctrl[c].u_ack.u_wr_ptr               gray pointer               3     20.0 / 8.0   1.12 / 0.35
mem_clk       core_clk      u_fabric.g_ctrl[c].u_ack.u_wr_rst               level                      1     20.0         1.59
mem_clk       core_clk      u_fabric.g_ctrl[c].u_ctrl.u_snapshot            held bus                   -     40.0         -
mem_clk       core_clk      u_fabric.g_ctrl[c].u_ctrl.u_snapshot.u_dst_rst  reset                      2     none         -
mem_clk       core_clk      u_fabric.g_ctrl[c].u_ctrl.u_snapshot.u_request  level                      1     20.0         -
mem_clk       core_clk      u_fabric.g_ctrl[c].u_ctrl.u_status              level                      3     20.0         1.18
mem_clk       core_clk      u_fabric.g_ctrl[c].u_wq.u_rd_ptr                gray pointer               5     20.0 / 8.0   1.39 / 0.62
mem_clk       core_clk      u_fabric.g_ctrl[c].u_wq.u_rd_rst                level                      1     20.0         2.02
mem_clk       core_clk      u_fabric.u_mem_up                               level                      1     20.0         1.17
rgmii_rxc[p]  core_clk      g_port[p].u_port.u_bridge.u_data                block ram                  -     in RAM       -
rgmii_rxc[p]  core_clk      g_port[p].u_port.u_bridge.u_queue               block ram                  -     in RAM       -
rgmii_rxc[p]  core_clk      g_port[p].u_port.u_bridge.u_queue_wptr          gray pointer               9     20.0 / 8.0   1.32 / 0.67
rgmii_rxc[p]  core_clk      g_port[p].u_port.u_bridge.u_wr_ptr_rst          level                      1     20.0         1.11
rgmii_rxc[p]  core_clk      g_port[p].u_port.u_frame_open                   level                      1     20.0         0.96
rgmii_rxc[p]  core_clk      g_port[p].u_port.u_logic_rst                    level                      1     20.0         1.15
rgmii_rxc[p]  core_clk      g_port[p].u_port.u_monitor.u_toggle             level                      1     20.0         1.13
rgmii_rxc[p]  core_clk      g_port[p].u_port.u_records                      fifo data                  -     40.0         11.23
rgmii_rxc[p]  core_clk      g_port[p].u_port.u_records.u_wr_ptr             gray pointer               4     20.0 / 8.0   1.18 / 0.40
rgmii_rxc[p]  core_clk      g_port[p].u_port.u_records.u_wr_rst             level                      1     20.0         1.13
usb_clk       core_clk      u_usb_bridge.u_in                               fifo data                  -     40.0         7.80
usb_clk       core_clk      u_usb_bridge.u_in.u_wr_ptr                      gray pointer               5     20.0 / 16.7  1.38 / 0.75
usb_clk       core_clk      u_usb_bridge.u_in.u_wr_rst                      level                      1     20.0         1.10
usb_clk       core_clk      u_usb_bridge.u_out.u_rd_ptr                     gray pointer               5     20.0 / 16.7  0.97 / 0.34
usb_clk       core_clk      u_usb_bridge.u_out.u_rd_rst                     level                      1     20.0         1.10
============  ============  ==============================================  =========================  ====  ===========  ===========

Open crossings
^^^^^^^^^^^^^^

The crossing check passes on the current netlist: 185 crossings, none
failing. Two groups failed on the first routed build of the full design and
were fixed: ``pll_locked`` now passes an fs_sync in core_clk before the
global status register, and the quiesce level of each domain now leaves a
register in the reset controller before its synchronizer, because the
decode of the phase could glitch when the phase stepped from QUIESCE to
RESET.
