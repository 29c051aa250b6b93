# Full device after the cell cuts

At df783c0 no seed routed: router2's overuse fell to a minimum and then rose
on every seed (`runs/2026-12-20-pnr-full.md`). This record covers the cause,
the cuts that followed, the trial runs on the way and the four seeds of the
final RTL. Every run used `flow/synth.sh` and nextpnr-ecp5 0.11 with
`--placer static --router router2`, every clock constrained and no
allow-fail or allow-unconstrained option, two or three threads per seed with
other work on the machine.

## Cause

Seed 1 of df783c0 was placed and routed again with `--router2-heatmap`. At
its least overuse (451 wires, iteration 42) 90% of the overused wires lay in
one region of about 25 by 35 tiles, general routing (H02, V02, H06, V06)
rather than block RAM or I/O wires. The nets with the most overuse there
were the movers' row assembly (`rotated` and the byte enables behind
`stage_pop`), the page DMA, and the receive ports' and parsers' staging
outputs. The four movers' 576-bit rows converge there on the page store's
root stage, which feeds the 64 byte-lane block RAMs, and the page DMA reads
512-bit rows back out, so the region carries the design's widest buses with
the logic of the core packed around them.

## Cuts

Every unit was cut at once, each on its own branch, with the same
decisions, entries, page bytes and counters (`flow/area.sh fs_top`, cells =
LUT4 + 2 × CCU2C + 2 × TRELLIS_DPR16X4, hierarchy kept):

| Units | f8a4ec9 | 603b9d2 |
|---|---|---|
| engine and flow table | 16,443 | 11,768 |
| parsers and flow hash (four) | 9,823 | 5,790 |
| ring manager and page DMA | 8,948 | 6,924 |
| receive ports (four) | 5,620 | 4,652 |
| movers (four) | 5,064 | 4,275 |
| memory fabric and SDRAM controllers | 5,020 | 4,583 |
| page consumer | 3,388 | 1,296 |
| host bridge, registers, MDIO, trace | 2,952 | 2,641 |
| page store | 2,540 | 2,520 |
| other | 1,102 | 958 |
| whole design | 60,900 | 45,407 |
| of which counter banks | 9,418 | 6,272 |
| flip-flops | 30,206 | 25,954 |
| block RAMs | 151 | 157 |

The unit records give the changes (`runs/2026-12-21-parser-cells.md`,
`runs/2026-12-21-counter-area.md`, `runs/2026-12-21-store-cells.md`, the
engine and DMA chapters). The six extra block RAMs hold the engine's page
bodies and generations.

## Trial runs

A trial merge of the cut branches packed into 51,162 LUT cells (61%) and
still did not route: seed 1 reached 3,003 overused wires at iteration 14 and
seed 2 1,703 at iteration 19, both rising afterwards. Its heatmaps showed
the same region, now led by the page store's per-mover row copies
(`copy_data`), which the store's cut had added in place of the four-way
multiplexer (1,771 flip-flops in the hotspot), and by the movers' rows.
With the copies reverted and nothing else changed, both seeds routed
(iteration 128 and 55). The revert is 5753d66.

| Trial | Seed | Routed | core_clk | mem_clk | Receive clocks |
|---|---|---|---|---|---|
| merge with row copies | 1 | no, least 3,003 | | | |
| merge with row copies | 2 | no, least 1,703 | | | |
| merge without row copies | 1 | yes | 48.22 FAIL | 131.87 | met |
| merge without row copies | 2 | yes | 48.23 FAIL | 128.45 | rgmii_rxc[2] 116.18 FAIL |
| merge with row copies, `--placer heap --placer-heap-beta 0.65` | 1 | yes | 48.46 FAIL | 94.64 FAIL | met |
| 5753d66 | 1 | no, least 12 at iteration 192, then 922 | | | |
| 5753d66 | 3 | yes | 48.97 FAIL | 119.12 FAIL | rgmii_rxc[1] 124.66 FAIL |
| 603b9d2 | 4 | yes | 58.21 | 101.51 FAIL | met |
| 603b9d2 | 1 | no, least 1,326 at iteration 31, then 2,570 | | | |
| 603b9d2 | 2 | yes | 51.83 | 125.19 | met |
| 603b9d2 | 3 | no, least 577 at iteration 33, then 2,957 | | | |

The analytic placer routed where the static placer did not, but left the
memory clock far short, as at df783c0, so the static placer stays.

The failing paths of these runs, each about 18 ns of routing on core_clk:

```
core_clk  20.74 ns  end_pending -> staging write pointer adder -> room ->
                    bridge pop -> frame decode -> hash_load -> hash fetch
core_clk  20.74 ns  extent queue RAM -> mover load and step -> stage_pop ->
                    parser read-ahead -> clock enable (6.6 ns route)
core_clk  20.42 ns  chunk tail -> fabric stalled -> start_chunk -> decide_go ->
                    completion arbiter pop -> pending rows -> left
mem_clk    8.40 ns  write buffer RAM (4.26 ns read) -> byte enable register
mem_clk    9.85 ns  write buffer RAM (4.10 ns read) -> write word register
                    (603b9d2, seed 4)
rx_clk     8.02 ns  logic reset synchronizer near the core -> port logic
```

The first two core paths and the receive reset were cut before 603b9d2: the
parser decides its ready a cycle ahead and registers its hash loads, with a
two-entry skid buffer on its stage output, the extent queues present their
head from a register, and each receive port's core side watches a copy of
the logic reset, so that the synchronizer stays beside the port. At 603b9d2
seed 2 met every clock. After it the DMA decides a completion from its own
registers only, and the SDRAM write word and byte enables are the write
buffer RAM's own output register.

A quarter-row transfer from the movers to the page store was also built on
its own branch and not taken, because it added 1,660 flip-flops to the same
region once the row copies were gone.

## Final RTL

Commit 4f32766 adds to 603b9d2 the DMA's decision from its own registers and
the write buffer's output register; its RTL is that of the final commit.
Synthesis gave 33,038 LUT4, 3,795 CCU2C, 1,552 DPR16X4, 157 DP16KD and
25,604 flip-flops; packing gave 52,287 LUT cells (62%). The four seeds ran
side by side with three threads each (`PNR_THREADS=3 flow/seeds.sh 4 1 2 3`).

| Clock | Target (MHz) | Seed 2 |
|---|---|---|
| core_clk | 50 | 58.27 |
| mem_clk | 125 | 130.68 |
| rgmii_rxc[0] | 125 | 176.58 |
| rgmii_rxc[1] | 125 | 166.42 |
| rgmii_rxc[2] | 125 | 184.74 |
| rgmii_rxc[3] | 125 | 194.17 |
| tx_clk90 | 125 | 481.93 |
| usb_clk | 60 | 149.14 |

| Seed | Result |
|---|---|
| 4 | did not route: least 7 overused wires at iteration 217, 212 at iteration 429 when stopped |
| 1 | did not route: least 12 at iteration 120, 727 at iteration 401 when stopped |
| 2 | routed, every clock met, bitstream packed |
| 3 | did not route: least 5 at iteration 141, between 20 and 90 afterwards, 46 at iteration 706 when stopped |

Seed 2 routed in 62 router2 iterations. Its sign-off (`make signoff SEED=2`):

```
99872 checked inputs, 7180 without a same-clock path, 0 violations
hold check: PASS     worst slack 17 ps on core_clk, 59 ps elsewhere
195 crossings, 0 failing
crossing check: PASS
```

Its worst core path is now 17.16 ns (`u_chunks.head` into the chunk buffer's
RAM address), and its worst memory path 7.65 ns (a controller's local reset
into its slot register). `runs/2026-12-21-pnr-full-seed2.png` shows the
placement in the colours of the earlier pictures.

The flow's default seed is now 2, the seed that met every clock. The release
condition, the committed seed and one of three others, is still not met,
because none of seeds 4, 1 and 3 met timing: router2 wandered at a few tens
of overused wires and then rose on each of them.

## A page store without its root stage

To take more of the demand out of the hotspot, a variant of this RTL was
built and run on the four seeds in which each of the page store's four
group stages selects its own 16 bytes straight from the granted mover, so
that the root register (587 flip-flops) goes and the rows meet at four
places beside the group RAMs. It passed the data path unit benches (with
the store bench expecting the row one cycle after the grant) and the 33
short cases. It routed on more seeds but met timing on none, so it was not
taken:

| Seed | Result |
|---|---|
| 4 | routed in 45 iterations, core_clk 48.99 FAIL (a mover's stage decode, 20.41 ns), mem_clk 134.03 |
| 1 | did not route: least 809 overused wires, 1,416 at iteration 47 when stopped |
| 2 | routed in 78 iterations, core_clk 57.83, mem_clk 114.77 FAIL |
| 3 | routed in 61 iterations, core_clk 59.30, mem_clk 120.12 FAIL |

Both memory clock failures end at the write buffer RAM's inputs (a
controller's `retire` into the RAM, 8.71 and 8.32 ns): with its output
register driving the pins, the RAM sits near the pins and its write and
address inputs travel instead. A register stage on those inputs, and the
mover's stage decode, are the next cuts; neither was made.

Not run here: the floorplan, the other seeds with the analytic placer, and
`make ooc` as a set on the final RTL.
