Host bridge
===========

The host reaches the prototype through a high-speed USB FIFO chip in
synchronous 245 FIFO mode. The FIFO side (fs_usb_bridge) runs at the chip's
60 MHz CLKOUT and moves bytes in both directions through two 16-entry
dual-clock FIFOs. The command side (fs_host_regs) runs at core_clk. It
decodes the host's commands, masters the register bus, fans it out to the
unit windows, implements the global window and reads memory through the host
read port of the memory fabric.

FIFO interface
--------------

============  ===  ===========================================================
Pin           Dir  Use
============  ===  ===========================================================
usb_clk       in   60 MHz CLKOUT of the chip, on a PCLK pin
usb_d[7:0]    io   data, driven by the FPGA only while writing
usb_rxf_n     in   low while the chip holds a byte from the host
usb_txe_n     in   low while the chip can take a byte for the host
usb_rd_n      out  low to take a byte
usb_wr_n      out  low to give a byte
usb_oe_n      out  low to let the chip drive usb_d
usb_siwu_n    out  send immediate, held high
============  ===  ===========================================================

Each FIFO pin but usb_clk and the constant usb_siwu_n passes a register in
its I/O cell. usb_rd_n, usb_wr_n,
usb_oe_n and the eight data outputs are registered on the rising edge of
usb_clk, and so is the output enable of each data pad, which has a register
of its own because one register cannot sit in eight I/O cells. The bridge
logic never reads these registers back. usb_d, usb_rxf_n and usb_txe_n are
registered on the falling edge. The chip changes its outputs shortly after
its rising edge, and usb_clk reaches the I/O registers through its pin and
the global network several nanoseconds later, so a rising-edge input
register would sample after the chip's outputs had changed ("Interface
timing" below). The falling-edge sample holds the values that the chip acts
on at the next rising edge. At that edge the bridge therefore knows whether
the chip gives or takes a byte, and it judges every byte by the status
sampled with it.

A read lowers usb_oe_n for one cycle, then usb_rd_n for one cycle, and then
raises both. The byte sampled in the usb_rd_n cycle is stored if usb_rxf_n
was low in the same sample. Otherwise the chip kept the byte and nothing is
stored. One byte is read per burst, so that the receive queue always has
room for it, which gives at most 20 MB/s from the host. A write drives the
byte and lowers usb_wr_n. The chip takes the byte at each rising edge where
usb_wr_n and usb_txe_n are both low. A byte offered while usb_txe_n was high
stays on the pins with usb_wr_n low and is offered again at the next edge.
Once a byte is taken the bridge offers the next in the same way, up to one
byte per cycle. Reads take priority over writes when both are possible, and
the bridge releases usb_d in the cycle before it lowers usb_oe_n.

While its quiesce level is high, the bridge starts no transfer and ends a
write burst once the byte being offered has been taken.

Interface timing
^^^^^^^^^^^^^^^^

The chip's CLKOUT edge reaches the I/O registers through the trace, the
LVCMOS33 input buffer, the pin's connection to its clock buffer and the
global network. The outputs then pass the output register, its connection
and the output buffer, or the enable register and the tristate control for
the data pads, and the trace back. The inputs pass the trace, the input
buffer and the connection to the falling-edge input register. Figures
marked (a) are assumed and must be replaced by the data sheets' figures.

=============================================  ==============  =======================
Figure                                         Value (ns)      Source
=============================================  ==============  =======================
usb_clk period                                 16.667
LVCMOS33 input buffer                          0.921 to 0.970  device data
usb_clk pin to its clock buffer                0.250           routed, a532528, seed 2
global network, clock buffer to a leaf (a)     1.0 to 2.5
output register, CLK to the pad connection     1.018           device data
enable register, CLK to the pad connection     0.763           device data
I/O cell connection, output                    0.100           routed, a532528, seed 2
I/O cell connection, enable                    0.050           routed, a532528, seed 2
I/O cell connection, input                     0.050           routed, a532528, seed 2
LVCMOS33 output buffer                         1.819 to 2.193  device data
LVCMOS33 tristate control to the pad           2.113 to 2.542  device data
input register setup, hold                     0.317, 0.258    device data
trace each way (a)                             0.5
chip outputs valid after CLKOUT (a)            1.0 to 7.2
chip setup before CLKOUT (a)                   7.5
chip hold after CLKOUT (a)                     0.0
CLKOUT high and low time (a)                   7.5 at least
=============================================  ==============  =======================

The device data are those of the Project Trellis timing database for the
ECP5, speed grade 8. The routed figures are those that
``scripts/io_budget.py`` reads from the sign-off of a532528 on seed 2, where
every FIFO pin but usb_clk and usb_siwu_n has its register in its I/O cell.
Seeds 1 and 4 give the same figures for the I/O cells and the clock pin, so
every margin below holds on the three routed seeds except that of the input
registers to the bridge logic, which runs through the fabric. Seed 3 of
a532528 did not route.

The CLKOUT edge reaches the registers 2.67 to 4.22 ns after it leaves the
chip, and the outputs reach the chip 6.11 to 8.08 ns after its edge.

======================================  ===========================================  ===========
Path                                    Derivation                                   Margin (ns)
======================================  ===========================================  ===========
outputs, setup at the chip              16.667 − 8.075 − 7.5                         1.09
outputs, hold at the chip               6.11 − 0.0                                   6.11
inputs, setup at the falling edge       7.5 + 2.67 − (7.2 + 0.5 + 0.970 + 0.050)     1.13
                                        − 0.317
inputs, hold at the falling edge        16.667 + 1.0 + 0.5 + 0.921 + 0.050           5.49
                                        − (16.667 − 7.5 + 4.22) − 0.258
input registers to the bridge logic     7.5 − 5.446                                  2.05
inputs captured on the rising edge,     1.0 + 0.5 + 0.921 + 0.050 − 4.22 − 0.258     −2.01
hold (not used)
======================================  ===========================================  ===========

The latest output is the enable of a data pad (4.22 + 0.763 + 0.050 +
2.542 + 0.5 = 8.075 ns), 0.04 ns behind the data outputs (4.22 + 1.018 +
0.100 + 2.193 + 0.5 = 8.031 ns). The input registers pass their values to
the bridge logic in the low time of CLKOUT, at least 7.5 ns (assumed). The
script takes the latest arrival at any register input behind the ten input
registers from the SDF, with the register's setup: 5.446 ns on seed 2 and
4.937 and 5.311 ns on seeds 4 and 1, margins 2.05 to 2.56 ns.

==============================  ========  ========  ========  ========
Input registers (ns, a532528)   Seed 1    Seed 2    Seed 3    Seed 4
==============================  ========  ========  ========  ========
latest arrival with setup       5.311     5.446     -         4.937
margin to the low time          2.19      2.05      -         2.56
==============================  ========  ========  ========  ========

Both edges leave the same clock network, so its delay cancels, but the duty
cycle that the input buffer and the global network add is not counted.
nextpnr meets usb_clk on the three routed seeds of a532528, but its report names no
falling-edge path, so its figure is not used for this path.

Ports
-----

fs_usb_bridge has the FIFO pins above, its own ``usb_rst_n`` and
``usb_quiesce`` at usb_clk, and two byte streams at core_clk. Their reset
input ``core_rst_n`` is tied to the power-on reset in fs_top, so a core
reset leaves both byte queues intact. The stream from the host is ``host_valid``, ``host_ready``
and ``host_data``, and the stream to the host is ``reply_valid``,
``reply_ready`` and ``reply_data``. fs_host_regs takes these streams, the
core register port, the unit slave ports, the fabric's host read port and
the reset controller's status, all at core_clk.

============================  ===  ============================================
fs_host_regs port             Dir  Meaning
============================  ===  ============================================
clk, rst_n                    in   core_clk and the power-on reset
reg_req_*, reg_rsp_*          io   core register bus, as in the data formats
                                   document
cfg_wr[17:0], cfg_rd[17:0]    out  unit strobes, index addr[15:10]
cfg_addr[9:2], cfg_wdata      out  shared address and write data
cfg_rdata[18]                 in   read data per window, valid the cycle
                                   after cfg_rd
rd_cmd_*, rd_dat_*, rd_dat    io   fabric read port 1
pll_locked                    in   PLL lock, for the status register
reset_busy[6:0], rx_down      in   reset controller and MAC status
core_epoch, mem_epoch         in   epochs from the reset controller
reset_cmd[6:0]                out  one-cycle reset requests to the reset
                                   controller
============================  ===  ============================================

Commands
--------

Every command is an opcode byte followed by its argument bytes. Multi-byte
fields are sent least significant byte first, and so are the reply words.

=========  ======  ========================================  ================================
Command    Opcode  Arguments                                 Reply
=========  ======  ========================================  ================================
write      0x01    address (2 bytes), data (4 bytes)         one byte 0x01 after the write
                                                             has completed
read       0x02    address (2 bytes)                         data (4 bytes)
mem read   0x03    byte address (4 bytes), block count       64 bytes per block, lowest
                   (2 bytes)                                 address first
=========  ======  ========================================  ================================

Address bits 1 and 0 of a register access are ignored. For a memory read,
bits 25 to 6 of the byte address give the first 64-byte block and the other
bits are ignored. Successive blocks follow in address order, and a count of
zero reads 65,536 blocks. A byte that is not an opcode is dropped and counted,
so a host can resynchronize by sending several zero bytes and then a read of
the identity register.

The command side handles one command at a time. A memory read requests one
block on the fabric's host read port, stores its four beats and sends the
64 bytes before it requests the next block, so host reads never hold back
the fabric's read data. The block register keeps both epochs as they were
when the block was requested. A core or memory reset drops the read in the
fabric, so when either epoch differs the block is requested again and its
beats are stored afresh. The fabric refuses the new request until the reset
has ended, and the host receives every block once, read after the reset.
Trace readout uses ordinary register reads of the
trace unit window.

Register bus
------------

Register accesses are decoded by window, address bits 15 to 10.

===============  ================================================================
Windows          Target
===============  ================================================================
0x0000           global window, in fs_host_regs
0x0400 - 0x1BFF  the core register port (``reg_req`` and ``reg_rsp``)
0x1C00 - 0x3FFF  unit slave ports, ``cfg_wr[w]`` and ``cfg_rd[w]`` with w = addr[15:10]
0x4000           host bridge window, in fs_host_regs
0x4400           PHY management, unit slave port 17 (fs_mdio)
0x4800 - 0xFFFF  unmapped, reads return 0 and writes are dropped
===============  ================================================================

A core access holds ``reg_req_valid`` until the core accepts it and then
waits for ``reg_rsp_valid``. The core does not accept a request while it is
in reset, so an access during a core reset completes after the reset ends.
A unit access raises one strobe for one cycle and takes ``cfg_rdata[w]`` in
the following cycle. ``cfg_addr`` and ``cfg_wdata`` are shared by all units.
The answer is selected by a one-hot copy of the window, registered in the
strobe cycle, and the inputs of windows 1 to 6 are left out because those
windows go to the core port.

Global window
-------------

======  ========  ====  ==========================================================
Offset  Name      Type  Contents
======  ========  ====  ==========================================================
0x00    IDENTITY  RO    0x46535031
0x04    VERSION   RO    0x00010000
0x08    STATUS    RO    [0] PLL locked, [14:8] reset sequence running per domain,
                        [17:16] core epoch, [19:18] memory epoch, [27:24] rx_down
0x0C    RESET     W1    write 1 to bit d to reset domain d (0 core, 1 memory,
                        2 usb, 3 to 6 receive ports 0 to 3), reads [6:0] as
                        sequence running per domain
0x10    EPOCH     RO    [1:0] core epoch, [9:8] memory epoch
0x14    SCRATCH   RW    free for the host
======  ========  ====  ==========================================================

The whole window is cleared only by the power-on reset, so a core reset
leaves it and the reset command logic intact.

Host bridge window
------------------

The window at 0x4000 holds the bridge counters at the standard counter
offsets, defined exactly in *Interface*, section "Counters". Reading the low word of a counter latches its bits 47 to 32 for the
read of the high word.

======  ===============================================================
Offset  Counter
======  ===============================================================
0x100   bytes received from the host
0x108   commands received
0x110   bytes dropped as unknown opcodes
0x118   core cycles in which a reply byte waited for queue room
======  ===============================================================

USB domain reset
----------------

A reset of the USB domain empties both byte queues. While the sequence runs,
the command side drops any command it has partly received and any reply it
has not sent, so a write to the reset register that resets the USB domain
may not be acknowledged. The host waits at least 10 µs after that write,
discards any bytes it receives and continues with a read of the identity
register. The chip's own buffers are not cleared by the reset.
