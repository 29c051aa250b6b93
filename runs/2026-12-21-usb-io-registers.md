# USB FIFO pins in I/O registers

The USB bridge drove its pads from fabric flops and read usb_d, usb_rxf_n
and usb_txe_n through logic straight from the pins. Its pins now pass
registers in their I/O cells, the pack step checks every listed pin's
registers, the crossing check judges every input pin, and the external
interfaces have budgets computed by `scripts/io_budget.py`.

## Cause and fix

The first version (not committed) registered the inputs on the rising edge
and qualified each byte one cycle later. A byte could then be written only
every second cycle, because a byte offered at one edge can be neither
repeated nor followed at the next edge before the bridge knows whether the
chip took it. The interface budget then gave the rising-edge input register
a hold margin of −2.01 ns under the assumed figures. usb_clk reaches the I/O registers 2.7 to
4.2 ns after the chip's edge (pin, buffer connection and the assumed global
network), while the chip may change its outputs 1.0 ns after that edge.

The inputs are now sampled on the falling edge. The sample holds the status
that the chip acts on at the next rising edge, so the bridge knows at each
edge whether the chip gives or takes a byte there, as it did when it read
the pins through logic. The bridge is cycle for cycle the same at its pins,
a refused byte stays on the pins until taken, and writes keep one byte per
cycle. nextpnr needs an equal clear for all registers of one I/O cell, so
the input registers are cleared by the USB reset like the outputs, and each
data pad has its own enable register, kept apart with `keep`.

## Results

| Figure | 7868a6f (before) | 88980f4 (after) |
|---|---|---|
| `rate_maxframes_hostread` host read | 34.72 MB/s (135,168 bytes in 3,893.1 µs) | 34.72 MB/s, the same bytes in the same time |
| same case, worst page-to-entry latency | 26.225 µs | 26.225 µs |
| short top-level cases | not run | 33 of 33 |
| usb unit bench | had no status stalls, not run here | passes with 458 refused writes and 75 refused reads |
| USB pins with I/O registers after packing | none | 13 of 13 (`make pack`) |
| crossing check, input pins failing | 10 of 102 (4f32766, seed 2) | 0 of 102 (netlist only, no route) |

Each check was seen to fail once. The unit bench failed with the bridge
changed to ignore usb_txe_n (no reply), to ignore usb_rxf_n (wrong data),
and to sample on the rising edge (no reply). The I/O register check failed
on `usb_wr_n: out register not in the I/O cell` after `syn_useioff` was
removed from that one flop in a copy of the synthesized netlist. The
crossing check failed on the netlist of 4f32766 (usb inputs unsynchronized)
and on the current netlist with `mdio` left out of `ASYNC_INPUTS`.
`scripts/io_budget.py` stops with status 2 on the run of 4f32766 because
that run has no I/O registers on the USB pins.

## Not checked

No routed run of this RTL was made, so the half-period path from the input
registers into the bridge logic is not timed, and the USB budget takes the
I/O cell connection figures from the other pins of 4f32766. The budgets rest
on assumed figures for the global clock network and for every part. The
first word of an SDRAM write burst has no margin behind the fabric output
enable (−0.85 ns on controller A, −0.22 ns on B).
