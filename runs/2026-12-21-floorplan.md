# Floorplan of the full device

All runs in this record placed and routed the netlist of 7868a6f, synthesized
once with `flow/synth.sh` (33,373 LUT4, 3,795 CCU2C, 157 DP16KD, 25,587
flip-flops), with nextpnr-ecp5 0.11.1, `--placer static --router router2`,
every clock constrained and no allow-fail or allow-unconstrained option. Each
seed ran with two threads beside up to three other seeds, with
`PNR_HEATMAP=1` so that router2 wrote its congestion heatmaps. The figures
come from `scripts/congestion_report.py` and the seed summaries, and hold and
crossings from `flow/signoff.sh`. The floorplan is that of b69b384
(`doc/floorplan.rst`); the later commits change the picture script, the
report and the documents only.

## Without a floorplan

The two seeds that did not route at 4f32766 were run again on this netlist
without a floorplan. Seed 4 now routes and meets every clock (core_clk
53.83 MHz, mem_clk 138.47, the receive clocks 130.9 to 199.0, usb_clk 128.3,
192 router2 iterations). The only RTL change since 4f32766 is the counter
bank's register, which changes the netlist and with it the placement of
every seed. Seed 3 behaves as
seeds 4, 1 and 3 did before: router2 came down to 81 overused wires at
iteration 73 and then rose to 750 at iteration 123, when it was stopped.

```
least overuse: 81 wires at iteration 73, 96% of the overuse inside (42,9)-(76,33)
  overused tiles x 38..69 (median 54), y 5..30 (median 19); cells there: movers 59%, store 23%, dma 12%, parsers 5%
tiles overused in each of the last 11 iterations: 28
nets with a pin on those tiles: 585
```

The hotspot of both seeds is the rectangle (42, 9)-(76, 33), 35 by 25 tiles
in the upper middle of the die: it held 81% of the overuse of seed 4 at
iteration 20 and 96% of seed 3's at its least. The median tile of each unit
shows why. On seed 3 the movers sit at (54, 17), the page store at (60, 21)
and the page DMA at (59, 17), one on top of the other, so the movers' rows
into the store's root stage and the DMA's read rows out of the store share
the same tiles. The nets on the tiles that stay overused are the store's
`root_data`, `grp_wr_byte` and `rd_valid_2`, the store read data
`store_rd_data`, a lane RAM's output and the movers' `rotated` rows (the
others carry names that synthesis made up from mover 0's `stage_end`).

## Which cells the placer honours

The first floorplan constrained every cell of eight units. The static placer
solved for about 12 minutes as usual and then spent more than 30 minutes in its
strict legalisation on seeds 4 and 3 without finishing, and both were
stopped after 41 minutes. Its solver ignores regions, and its legaliser
searches outward from each cell's solved position, so every cell that the
solver put far from its region costs a long search. The analytic placer
(`--placer heap`), which keeps cells inside their regions while it solves,
did not finish its first iteration in 35 minutes on seed 4 and was stopped.

The floorplan of b69b384 therefore constrains only the block RAMs under the
static placer. It legalises the RAMs first and then solves the logic
around them, and the placement took about 20 minutes from the start of
nextpnr, as without a floorplan.

## With the floorplan

All four seeds routed, met every clock and passed hold and crossings:

| Seed | Routed | core_clk | mem_clk | rgmii_rxc[0..3] | tx_clk90 | usb_clk | Hold worst slack |
|---|---|---|---|---|---|---|---|
| 4 | iteration 86 | 54.92 | 144.09 | 201.3, 187.3, 160.9, 148.6 | 433.5 | 135.7 | 17 ps |
| 1 | iteration 108 | 56.98 | 146.61 | 223.8, 193.5, 187.8, 165.0 | 502.5 | 145.4 | 59 ps |
| 2 | iteration 124 | 53.46 | 127.60 | 210.4, 234.9, 166.9, 162.0 | 481.2 | 138.2 | 59 ps |
| 3 | iteration 115 | 54.52 | 135.10 | 200.5, 191.4, 209.3, 172.3 | 438.6 | 129.1 | 17 ps |

Targets are 50, 125, 125, 125 and 60 MHz. Each sign-off checked 99,821
register inputs with 0 violations (after the assumed 300 ps clock skew) and
195 crossings with none failing. The worst paths:

```
seed 4  core_clk 18.21 ns  u_pool.u_bitmap RAM -> u_pool.free_left
seed 4  mem_clk   6.94 ns  g_ctrl[1].u_ctrl.fill_ptr -> cand
seed 1  core_clk 17.55 ns  u_pool.u_bitmap RAM -> u_pool.free_left
seed 1  mem_clk   6.82 ns  g_ctrl[0].u_ctrl.cand -> turn_next
seed 2  core_clk 18.71 ns  u_dma.scan_pos -> u_dma.u_records RAM
seed 2  mem_clk   7.84 ns  g_ctrl[1] local reset synchronizer -> slot1
seed 3  core_clk 18.34 ns  u_pool.u_bitmap RAM -> u_pool.free_left
seed 3  mem_clk   7.40 ns  g_ctrl[0].u_ctrl.retire -> ack_buffer
```

No region cost timing that could be seen: the worst core paths are the ring
manager's pool bitmap read and the DMA's record write, both known from the
unit runs, and the memory clock keeps 2% (seed 2) to 17% of margin.

## Heatmaps before and after

| Run | Routed | Overused at iteration 20 | Share in (42,9)-(76,33) | Least overuse | Units on the overused tiles at iteration 20 |
|---|---|---|---|---|---|
| seed 4 without | yes, 192 iterations | 258 | 81% | 0 at 192 | movers 53%, store 17%, trace 9%, DMA 8% |
| seed 3 without | no | 520 | 96% at its least | 81 at 73, then 750 at 123 | movers 59%, store 23%, DMA 12% (at the least) |
| seed 4 with | yes, 86 | 270 | 36% | 0 at 86 | engine 40%, movers 33%, trace 8% |
| seed 1 with | yes, 108 | 180 | 11% | 0 at 108 | movers 37%, engine 17%, DMA 15% |
| seed 2 with | yes, 124 | 102 | 25% | 0 at 124 | movers 41%, engine 25%, DMA 11% |
| seed 3 with | yes, 115 | 151 | 19% | 0 at 115 | movers 45%, engine 18%, trace 13% |

With the floorplan no net stays overused, since every seed routes. The
overuse that remains at iteration 20 lies around y 72 on seeds 1 to 3, where
the movers meet the store's lower row, and in the engine band on seed 4
(median y 32). The medians of the units on
seed 3 are movers (43, 77), store (55, 72) and DMA (86, 83): the movers
gather left of the store and the DMA right of it, about 40 tiles apart, on
all four seeds. The movers and usb regions of the floorplan constrain
nothing under the static placer, so this separation comes from the RAMs
alone.

## A left-to-right variant that failed its check

A second floorplan was tried on seeds 4 and 3: the store in rows 46, 70 and
82 over x 40 to 93, the parsers' staging RAMs to its left, the DMA to its
right (x 95 to 124, y 63 to 93), and every cell of the two SDRAM controllers
and of the USB bridge held at their pins. The placement took the usual
time, but the floorplan check stopped both runs before routing:

```
region store 40 40 93 93 cells 64 outside 1, DP16KD 64/72 (89%)
  outside u_core.u_page_store.group[0].lane[8].u_ram.g_ebr.g_row[0].g_col[0].u_ram at 96,46
region sdram_b 104 2 124 23 cells 2459 outside 5, ...
region usb 52 2 78 8 cells 244 outside 5, ...
floorplan: FAIL, 12 cells outside their region
```

Seed 3 had 7 cells outside. The stray cells lay one to eight tiles past
their region's edge, which points to the static placer's refinement after
legalisation moving a few constrained cells out. The variant was not taken,
and no region with every cell constrained is used.

## Check seen to fail

Besides the variant above, the check was run once with a deliberately wrong
region: a copy of the floorplan of b69b384 that applies the regions
unchanged but records the store's rectangle 30 rows higher in
`placement.txt`, on seed 3. The placer put the 64 lane RAMs in rows 46 and
70 as before, and the check found every one of them outside the recorded
rectangle, stopped nextpnr before routing, and the route step failed:

```
region store 26 14 100 42 cells 64 outside 64, DP16KD 64/66 (97%)
  outside u_core.u_page_store.group[3].lane[9].u_ram.g_ebr.g_row[0].g_col[0].u_ram at 58,46
ERROR: Error occurred while executing Python script flow/floorplan_check.py
routed: no
floorplan: FAIL, 64 cells outside their region
```

## Not run or not checked

- Seeds 1 and 2 without a floorplan were not run on this netlist.
- The store without its root stage, which is being built separately, was not
  placed with this floorplan. The regions name units, not the root
  registers, so they apply to it unchanged.
- `make ooc`, the long and rate cases and the bitstreams on a board.
- The variant above was not routed, and the analytic placer was not run
  with the RAM-only floorplan.
