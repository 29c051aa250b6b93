# Full device on four seeds, 2026-12-21

Three runs of this record placed and routed the design with nextpnr-ecp5
0.11.1, `--placer static --router router2`, every clock constrained, no
allow-fail or allow-unconstrained option, the floorplan applied and
`PNR_HEATMAP=1`, as `PNR_THREADS=2 bash flow/seeds.sh 4 1 2 3`, four seeds
side by side with two threads each. Hold and crossings come from `make
signoff`, the interface margins from `scripts/io_budget.py` and the
congestion figures from `scripts/congestion_report.py` with the hotspot
rectangle (42, 9)-(76, 33) of the earlier runs.

The first two runs placed the netlist of df98e14 (33,640 LUT4, 3,796 CCU2C,
1,560 DPR16X4, 157 DP16KD, 25,419 flip-flops; 52,939 LUT cells after
packing, 63%). Its RTL differs from that of the floorplan record (7868a6f)
in the page store without its root stage, the mover's skid buffer, the SDRAM
write buffer's input register, the key banks, the short memory restart, the
receive port's drop fixes, the I/O-cell registers of the USB pins and the
SDRAM data enables, the pool's later ready, and two indexes kept known for
four-state simulation. The final run placed the netlist of 1aeac14, whose
RTL adds two more such fixes (the mover's take-mask index and the chunk
kind gated by its valid), 60 LUT4 more (33,700).

## First run: two seeds stopped by the floorplan check

With the floorplan of b69b384, seeds 4 and 1 routed and met every clock
(core_clk 59.74 and 57.35 MHz, router2 iterations 78 and 69). Seeds 2 and 3
stopped before routing, each with one block RAM outside its region:

```
seed 2  region engine 24 2 103 36 cells 34 outside 1, DP16KD 34/35 (97%)
          outside u_core.u_engine.u_body_far_b.g_ebr.g_row[0].g_col[2].u_ram at 107,22
seed 3  region store 26 44 100 72 cells 64 outside 1, DP16KD 64/66 (97%)
          outside u_core.u_page_store.group[3].lane[15].u_ram.g_ebr.g_row[0].g_col[0].u_ram at 24,70
```

The RAMs without a region had taken the sites. On seed 2, two trace buffer
RAMs sat in row 22 inside the engine's rectangle, and two more in row 46
inside the store's. On seed 3, a trace RAM took an engine site and the pool
bitmap a store site. The static placer legalises block RAMs one at a time,
so a region with one spare site loses it to any RAM legalised before its
own. The floorplan now constrains every block RAM: the parsers' staging
RAMs to row 82 at the left, the trace buffer to rows 46 and 70 at the right
edge, and the pool bitmap with the page DMA. The engine's rectangle reaches
x 110 and the store's x 24 to 102, and every region keeps at least 8% of its
RAM sites spare, which `flow/floorplan.py` now enforces (2c0bb36).

The sign-off of the first run's seed 4 also failed one crossing. The USB
output FIFO's read data enter the data pads' I/O-cell registers, which the
SDF names after the pad, so the crossing check found no routed path:

```
core_clk  usb_clk  u_usb_bridge.u_out  fifo data  8  no path  FAIL
no routed path found for 8 endpoints, first u_usb_bridge.d_out_q_TRELLIS_FF_Q/DI
```

The check now follows such a flop to the pad's `TXDATA0` or `TSDATA0` input
(9243fa5). In the final run the crossing measures 1.82 to 1.85 ns against its
bound of 33.33 ns (1.91 ns on the first run's seed 4).

## Second run (2c0bb36)

With every block RAM in a region, every seed routed, met every clock and
passed hold and crossings.

| Seed | Router2 iterations | core_clk | mem_clk | rgmii_rxc[0..3] | tx_clk90 | usb_clk | Hold worst slack |
|---|---|---|---|---|---|---|---|
| 4 | 65 | 54.54 | 139.90 | 195.4, 184.8, 191.7, 186.2 | 401.6 | 122.7 | 17 ps |
| 1 | 89 | 59.21 | 147.43 | 173.6, 176.2, 179.0, 189.9 | 463.2 | 128.5 | 59 ps |
| 2 | 75 | 55.88 | 135.23 | 168.0, 197.2, 188.3, 169.4 | 424.5 | 124.6 | 59 ps |
| 3 | 57 | 59.88 | 133.23 | 174.2, 182.9, 154.3, 186.9 | 469.3 | 127.3 | 17 ps |

Each sign-off checked 99,599 register inputs with 0 violations and 196
crossings and 102 input pins with none failing.

## Final run (1aeac14)

Every seed routed, met every clock and passed hold and crossings.

| Seed | Router2 iterations | core_clk | mem_clk | rgmii_rxc[0..3] | tx_clk90 | usb_clk | Hold worst slack |
|---|---|---|---|---|---|---|---|
| 4 | 83 | 56.98 | 140.83 | 168.6, 199.2, 173.8, 186.1 | 455.6 | 119.8 | 17 ps |
| 1 | 49 | 54.75 | 143.33 | 209.6, 193.5, 159.8, 180.5 | 449.4 | 121.4 | 59 ps |
| 2 | 50 | 58.48 | 138.29 | 183.6, 194.7, 186.7, 177.6 | 449.8 | 127.2 | 59 ps |
| 3 | 81 | 57.11 | 129.79 | 183.1, 170.0, 160.3, 179.3 | 485.7 | 119.2 | 17 ps |

Targets are 50, 125, 125, 125 and 60 MHz, in MHz. The core clock's margin
is 14.0% (seed 4), 9.5% (seed 1), 17.0% (seed 2, the flow's default) and
14.2% (seed 3), and the memory clock's 3.8% (seed 3) to 14.7%. Each
sign-off checked 99,599 register inputs with 0 violations after the assumed
300 ps clock skew, 196 crossings with none failing and 102 input pins, 2 of
them asynchronous (`rst_btn_n`, `mdio`), none failing. Placement took about
25 minutes beside other simulation jobs and router2 296 to 405 s.

Worst path of each clock inside its own domain (receive clocks at most
6.26 ns, tx_clk90 2.06 to 2.23 ns, all in the MAC or the transmit reset):

```
seed 4  core_clk 17.55 ns  g_mover[3].head_end -> u_page_store.group[1].wr_byte
seed 4  mem_clk   7.10 ns  g_ctrl[1].u_ctrl.issue_ptr -> count_inc
seed 4  usb_clk   8.35 ns  u_usb_bridge.u_in.u_rd_ptr -> usb_wr_n I/O register
seed 1  core_clk 18.27 ns  u_dma.decide_slot -> u_dma.pend_extents RAM
seed 1  mem_clk   6.98 ns  g_ctrl[0].u_ctrl.run_q -> turn_next
seed 1  usb_clk   8.24 ns  u_usb_bridge.u_in.u_rd_ptr -> usb_wr_n I/O register
seed 2  core_clk 17.10 ns  g_mover[0].head_end -> u_page_store.group[1].wr_byte
seed 2  mem_clk   7.23 ns  g_ctrl[0].u_ctrl.retire -> act_bank
seed 2  usb_clk   7.86 ns  u_usb_bridge.u_in.wr_gray -> usb_wr_n I/O register
seed 3  core_clk 17.51 ns  g_mover[3].head_end -> u_page_store.group[0].wr_byte
seed 3  mem_clk   7.71 ns  g_ctrl[1] controller reset synchronizer -> sd_cmd
seed 3  usb_clk   8.39 ns  u_usb_bridge.u_in.wr_gray -> usb_wr_n I/O register
```

On three seeds the worst core path is now a mover's byte enables into a
store group, which the store without its root stage takes straight from the
granted mover. The others are the DMA's decision and close-record take and
the pool bitmap read, known from the unit runs. The usb_clk paths end in the
write strobe's I/O register, at twice the clock's rate.

## Heatmaps

| Run | Routed | Overused at iteration 20 | Share in (42,9)-(76,33) | Units on the overused tiles at iteration 20 |
|---|---|---|---|---|
| 7868a6f seed 3, no floorplan | no, least 81 at 73 | 520 | 96% at its least | movers 59%, store 23%, DMA 12% (at the least) |
| 7868a6f seed 4, no floorplan | yes, 192 | 258 | 81% | movers 53%, store 17%, trace 9%, DMA 8% |
| 7868a6f seeds 4, 1, 2, 3, floorplan of b69b384 | yes, 86 to 124 | 102 to 270 | 11% to 36% | movers 33% to 45% |
| df98e14 seeds 4, 1, floorplan of b69b384 | yes, 78 and 69 | 246 and 207 | 21% and 31% | movers 46% and 39%, engine 24% and 36% |
| 2c0bb36 seed 4 | yes, 65 | 76 | 16% | movers 45%, trace 15%, engine 13%, DMA 10% |
| 2c0bb36 seed 1 | yes, 89 | 141 | 13% | movers 33%, trace 15%, engine 15%, DMA 9% |
| 2c0bb36 seed 2 | yes, 75 | 105 | 12% | movers 35%, engine 18%, DMA 18%, trace 12% |
| 2c0bb36 seed 3 | yes, 57 | 157 | 6% | movers 42%, trace 16%, DMA 11%, engine 10% |
| 1aeac14 seed 4 | yes, 83 | 209 | 6% | movers 50%, engine 13%, trace 9%, store 7% |
| 1aeac14 seed 1 | yes, 49 | 127 | 7% | movers 52%, engine 20%, DMA 11%, store 6% |
| 1aeac14 seed 2 | yes, 50 | 107 | 6% | movers 51%, DMA 17%, engine 12%, trace 6% |
| 1aeac14 seed 3 | yes, 81 | 231 | 5% | movers 56%, engine 14%, store 8%, trace 8% |

The rows of 7868a6f come from `runs/2026-12-21-floorplan.md`. The page
store without its root stage, placed without a floorplan at 3f03e1b, did
not route on seeds 4 and 3 (least 30 overused wires at iteration 99 and 679
at iteration 23), so that structural change alone did not lift the
congestion. With it and the final floorplan, the overuse at iteration 20
fell to 76 to 231 wires and the hotspot's share to 5% to 16%, and router2
finished in 49 to 89 iterations against 86 to 124 for the floorplan alone.
The overused tiles at iteration 20 now centre near (70, 73), between the
movers and the store's lower row, and no tile stays overused.

## Interfaces

`scripts/io_budget.py` computed all five interfaces on each seed of the final
run with no margin missed. The I/O cell connections are the same on every
seed, so only the paths through the fabric differ:

| Interface | Worst margin (ns) | Seeds |
|---|---|---|
| RGMII receive, PHY delay off, setup and hold | 0.29, 0.50 | all |
| RGMII transmit, setup and hold at the PHY | 0.60, 0.60 | all |
| SDRAM write setup, hold, first word behind the I/O-cell enable | 1.92, 3.18, 1.88 | all |
| SDRAM read setup, hold | 0.93, 2.57 | all |
| USB outputs setup, hold at the chip | 1.09, 6.11 | all |
| USB inputs setup, hold at the falling edge | 1.13, 5.49 | all |
| USB input register to the bridge logic, in CLKOUT's low time | 2.41, 1.61, 1.34, 1.87 | 2, 4, 1, 3 |
| MDIO read | 122.10, 122.11, 122.06, 122.54 | 2, 4, 1, 3 |

The script first stopped on the SDRAM, because the data enables now leave
per-pad I/O-cell registers and it looked for a fabric register. It now takes
the tristate register's figures and the routed enable connection
(e9a0050). nextpnr's report names no falling-edge path, so the path from
the USB inputs' falling-edge registers into the bridge logic is now budgeted
by the script from the SDF against CLKOUT's low time (115609d), and fails
when that time is cut to 5 ns. Every part figure in these budgets is
assumed, as the interface chapters mark.

## Not run or not checked

- `make ooc` ran as a set on the RTL of df98e14, not of 1aeac14 (see the
  README).
- The analytic placer and a floorplan with every cell constrained were not
  run again.
- No bitstream was loaded on a board.
