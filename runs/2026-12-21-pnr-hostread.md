# Full device after the host read mend, 2026-12-21

The RTL of a532528 differs from that of the final run of
`runs/2026-12-21-pnr-final.md` (1aeac14) in `fs_host_regs` alone: the host
register block asks for a memory read's block again when the core epoch
changes, as it did when the memory epoch changed, and takes both epochs
again at each later block's request. `make synth` gave 33,665 LUT4, 3,795
CCU2C, 1,560 DPR16X4, 157 DP16KD and 25,421 flip-flops (35 LUT4 fewer than
1aeac14), and 52,962 LUT cells after packing, 63%.

The run was `PNR_THREADS=2 PNR_HEATMAP=1 bash flow/seeds.sh 4 1 2 3`
(nextpnr-ecp5 0.11.1, `--placer static --router router2`, the floorplan of
2c0bb36, every clock constrained, no allow-fail option), followed by
`make signoff` and `scripts/io_budget.py` on each routed seed and
`scripts/congestion_report.py` with the hotspot rectangle (42, 9)-(76, 33)
of the earlier records. The host register block alone (`make ooc`'s
`fs_host_regs` entry) reaches 139.2 MHz against 67 (150.1 at bf3489d).

## Result

| Seed | Router2 iterations | core_clk | mem_clk | rgmii_rxc[0..3] | tx_clk90 | usb_clk | Hold worst slack |
|---|---|---|---|---|---|---|---|
| 4 | 59 | 54.27 | 139.06 | 184.0, 191.8, 142.0, 176.8 | 469.5 | 130.9 | 59 ps |
| 1 | 57 | 59.33 | 134.07 | 184.5, 184.4, 191.4, 182.4 | 509.9 | 127.8 | 59 ps |
| 2 | 75 | 50.65 | 133.35 | 180.5, 197.7, 177.5, 185.8 | 531.1 | 115.5 | 59 ps |
| 3 | not routed, stopped at 1,200 | - | - | - | - | - | - |

Targets are 50, 125, 125, 125 and 60 MHz. Seeds 4, 1 and 2 met every
clock, so the release condition (the flow's default seed, 2, and one of the
other three) holds. The core clock's margin is 8.5% on seed 4, 18.7% on
seed 1 and only 1.3% on seed 2, against 9.5% to 17.0% at 1aeac14; the
memory clock keeps 6.7% to 11.2%. Each sign-off checked 99,605 register
inputs with no violation after the assumed 300 ps clock skew, and 196
crossings and 102 input pins (2 asynchronous) with none failing. Router2
took 167 to 193 s.

Worst path of each clock inside its own domain (receive clocks at most
7.04 ns, tx_clk90 at most 2.13 ns):

```
seed 4  core_clk 18.43 ns  u_dma.decide_slot -> u_dma.flush_pick
seed 4  mem_clk   7.19 ns  g_ctrl[1].u_ctrl.issue_ptr -> cand
seed 4  usb_clk   7.64 ns  u_usb_bridge.u_in.wr_gray -> usb_wr_n I/O register
seed 1  core_clk 16.86 ns  u_pool.u_bitmap RAM -> u_dma.ring_index
seed 1  mem_clk   7.46 ns  g_ctrl[0].g_port[0].u_rq.rd_bin -> g_ctrl[0].u_ctrl.cand
seed 1  usb_clk   7.83 ns  u_usb_bridge.u_in.wr_gray -> usb_wr_n I/O register
seed 2  core_clk 19.75 ns  u_dma.decide_slot -> u_dma.flush_pick
seed 2  mem_clk   7.50 ns  g_ctrl[0] controller reset synchronizer -> wbuf_wdata
seed 2  usb_clk   8.66 ns  u_usb_bridge.u_in.wr_gray -> usb_wr_n I/O register
```

The page DMA's decision into its flush pick, 18.27 ns on seed 1 of
1aeac14, is now the worst core path on seeds 4 and 2. On seed 2 it was at
most 17.10 ns at 1aeac14, where a mover's byte enables were worst, and it
is now 19.75 ns. The host register block is on no listed path; the change
of about 0.1% of the cells moved the placement, and the spread between
placements decides these figures.

## Seed 3

Seed 3 did not converge. Router2 reached 7 overused wires at iteration 576
and then wandered between 9 and 62 until it was stopped at iteration 1,200.
Unlike the earlier failures, the overuse was not between the movers and the
page store but at the right edge:

```
least overuse: 7 wires at iteration 576, 0% of the overuse inside (42,9)-(76,33)
  overused tiles x 97..105 (median 101), y 39..44 (median 41); cells there: sdram0 49%, trace 45%, host 3%, other 2%
tiles overused in each of the last 11 iterations: 11
cells on those tiles by unit: sdram0 48%, trace 43%, host 4%, sdram1 3%, other 2%, fabric 1%
```

The trace region and SDRAM controller A's logic meet there. The floorplan
constrains the trace buffer's RAMs to the right edge and leaves the
controller's logic free; on this seed the controller's logic was drawn
into the trace rows. No fix was tried in this run.

## Heatmaps

| Run | Routed | Overused at iteration 20 | Share in (42,9)-(76,33) | Units on the overused tiles at iteration 20 |
|---|---|---|---|---|
| a532528 seed 4 | yes, 59 | 164 | 15% | movers 45%, engine 17%, trace 10%, sdram0 9% |
| a532528 seed 1 | yes, 57 | 154 | 11% | movers 37%, sdram0 13%, engine 12%, trace 10% |
| a532528 seed 2 | yes, 75 | 187 | 10% | movers 48%, engine 17%, store 9%, trace 8% |
| a532528 seed 3 | no, least 7 at 576 | 283 | - | sdram0 and trace at the least |

## Interfaces

`scripts/io_budget.py` computed all five interfaces on the three routed
seeds with no margin missed. The I/O-cell figures are the same on every
seed, so only MDIO and the USB inputs' half-period path differ:

| Path (margin in ns) | Seed 4 | Seed 1 | Seed 2 |
|---|---|---|---|
| USB input registers to the bridge logic, in CLKOUT's low time | 2.56 | 2.19 | 2.05 |
| MDIO read | 124.25 | 123.42 | 123.26 |

The other margins are those of 1aeac14: RGMII receive setup 0.29 and hold
0.50, transmit 0.60, SDRAM read setup 0.93, write setup 1.92, first write
word 1.88, USB output setup 1.09 and input setup 1.13.

The placement picture of seed 2 is `runs/2026-12-21-pnr-hostread-seed2.png`
and `doc/floorplan.png`.

## Not run or not checked

- Seed 3 was not routed, and no other seed was tried in its place.
- `make ooc` was run for the host register block only; the other units'
  RTL did not change.
- No bitstream was loaded on a board.
