# Full design on the device, first place and route

The whole prototype (commit d7a6a2a) was synthesized with `flow/synth.sh` and
placed and routed on the LFE5U-85F-8BG554 with `flow/seeds.sh 1 2 3 4`
(`nextpnr-ecp5 --placer static --router router2 --threads 3`, every clock
constrained, no allow-fail or allow-unconstrained option). Seeds 1 and 4
routed and packed into bitstreams. Seeds 2 and 3 did not route: router2's
overused wires stopped falling and rose again (seed 2 from 139 at iteration
22 to 2,044 at iteration 99, seed 3 to 4,854 at iteration 36), and both
were stopped after 35 minutes of routing.

## Resources

| Resource | Used | Device | Share |
|---|---|---|---|
| LUT4 after synthesis | 44,759 | | |
| CCU2C after synthesis | 5,558 | | |
| TRELLIS_COMB after packing | 65,978 | 83,640 | 78% |
| TRELLIS_FF | 30,128 | 83,640 | 36% |
| DP16KD | 144 | 208 | 69% |
| distributed RAM (TRELLIS_RAMW) | 1,242 | 10,455 | 11% |
| I/O pins | 187 | 365 | 51% |
| EHXPLLL | 1 | 4 | |

The 144 block RAMs are the architecture's split less the engine's (4 of 8),
the SDRAM controllers' (1 each of 2) and the host bridge's (0 of 2).

## Clocks

| Clock | Target (MHz) | Seed 1 | Seed 4 |
|---|---|---|---|
| core_clk | 50 | 48.5 FAIL | 47.0 FAIL |
| mem_clk | 125 | 98.7 FAIL | 108.6 FAIL |
| rgmii_rxc[0] | 125 | 118.0 FAIL | 136.7 |
| rgmii_rxc[1] | 125 | 129.8 | 135.8 |
| rgmii_rxc[2] | 125 | 129.4 | 127.8 |
| rgmii_rxc[3] | 125 | 120.6 FAIL | 134.9 |
| tx_clk90 | 125 | 477.8 | 538.5 |
| usb_clk | 60 | 141.3 | 110.7 |

Hold, from the routed SDF with `flow/signoff.sh` on seed 1, passes on every
clock: 105,612 register inputs checked, worst slack 59 ps after the assumed
300 ps clock skew. The crossing check lists 182 crossings and fails 10 of
them: the PLL lock read into the core clock without a synchronizer, the
quiesce decode in front of six domains' synchronizers (both fixed in
c403dee), and the SDRAM controllers' counter snapshot handshake written
outside the synchronizer wrappers.

## Worst paths

```
core_clk seed 1  20.62 ns  u_consumer.return_ring CE: slot decode, held_entry
                           LUT RAM read, three carry chains comparing the
                           publication time with now minus the delay
core_clk seed 4  21.29 ns  u_dma.free_pos -> close_ready -> u_engine close
                           queue pop -> admission in u_engine.decide
mem_clk  seed 1  10.13 ns  u_wbuf DP16KD (4.26 ns clock to out) -> DQ[29]
                           I/O register, 5.9 ns of routing across the die
mem_clk  seed 4   9.20 ns  memory reset synchronizer -> one LUT -> every
                           register of both controllers
rx_clk   seed 1   8.29 ns  bridge read pointer synchronizer -> Gray to
                           binary -> room compare
```

Every unit met its clock with a third of margin alone
(`runs/2026-12-20-ooc-units.md`); on the device at 78% of the LUTs the
logic of each unit spreads out, and paths that cross units or reach the
pins pay the distance. The four paths above are being cut as follows: a
register slice between the close queue and the DMA (done in the commit
after this run), a pipeline stage in the consumer's return decision, a
register on the SDRAM write data between the buffer RAM and the pins, local
reset synchronizers in each controller, and a registered Gray conversion in
the bridge.

## Router

The first attempt used router1 on an earlier netlist of the same design.
After 40 minutes it still had 82,000 of 285,894 arcs to route and each
thousand iterations took up to 100 s, so it was stopped. router2 routed
the same placement in 6.6 minutes, and this run in 8.3 minutes (seed 1).

| Seed 1 | router1 | router2 |
|---|---|---|
| routed | no, stopped after 40 min | yes, 496 s |

`runs/2026-12-20-pnr-full-seed1.png` shows seed 1: red is LUT use per
tile, blue routing arcs, green the used block RAM rows. The design fills
the whole die, with no region left for the engine, flow table and page
store in the middle as the floorplan intends, because no floorplan
constraint was applied in this run.

Not checked in this run: the floorplan, and the timing budgets of the
RGMII and USB pins.

# Second place and route, after the path fixes

Commit 266c312 carries the fixes named above: the register slice between
the close queue and the DMA, the consumer's two-cycle return decision, the
bridge's per-bit Gray conversion and registered room and full flags, the
write-data register beside the SDRAM buffer RAM with its earlier fetch, the
local memory reset synchronizers, and the counter crossing through the new
bus synchronizer. Synthesis gave 44,846 LUT4, 5,559 CCU2C and 144 DP16KD.
Seeds 1 and 4, which had routed before, were placed and routed side by side
(`PNR_THREADS=6 flow/seeds.sh 1 4`).

| Clock | Target (MHz) | Seed 4 before | Seed 4 after |
|---|---|---|---|
| core_clk | 50 | 47.0 FAIL | 50.8 |
| mem_clk | 125 | 108.6 FAIL | 136.2 |
| rgmii_rxc[0] | 125 | 136.7 | 192.4 |
| rgmii_rxc[1] | 125 | 135.8 | 181.7 |
| rgmii_rxc[2] | 125 | 127.8 | 174.4 |
| rgmii_rxc[3] | 125 | 134.9 | 169.6 |
| tx_clk90 | 125 | 538.5 | 382.3 |
| usb_clk | 60 | 110.7 | 121.6 |

Seed 4 meets every clock and packs into a bitstream. Sign-off on it passes:

```
106465 checked inputs, 6118 without a same-clock path, 0 violations
hold check: PASS                  worst slack 59 ps on every clock
185 crossings, 0 failing
crossing check: PASS
worst gray pointer   core_clk -> mem_clk   1.96 ns, skew 1.32 ns, bound 8.00
worst FIFO data      rgmii_rxc[2] -> core_clk   9.73 ns, bound 40.00
held bus (counters)  mem_clk -> core_clk   2.37 ns, bound 40.00
```

The core clock's margin is 1.7%. Its worst path on seed 4 now runs inside
a parser, from the frame decode through the class logic into the counter
bank's distributed RAM (19.67 ns), and the memory clock's from a local
reset synchronizer into the controller's counter increments (7.34 ns).

Seed 1 did not finish routing: router2 came down to 31 overused wires at
iteration 206 and then wandered between 80 and 120 until it was stopped at
iteration 386, after 38 minutes of routing. Its placement estimate was
core_clk 35.5 MHz and mem_clk 117.7 MHz. The flow's default seed is now 4,
the seed that meets every clock; seeds 1 to 3 remain to be reported on this
commit.

`runs/2026-12-20-pnr-full-2-seed4.png` shows seed 4 in the same colours as
the first picture.

# Third place and route, after the staging change

Commit b3d522a doubles each parser's staging FIFO (two block RAMs instead of
one), which the latency analysis showed to be the cause of the bridges
filling under maximum frames. Synthesis gave 44,755 LUT4, 5,575 CCU2C, 148
DP16KD and 30,801 flip-flops. Seeds 2, 3 and 4 were placed and routed side by
side (`PNR_THREADS=2 flow/seeds.sh 2 3 4`) while other work loaded the
machine. All three routed, which seeds 2 and 3 had not done on d7a6a2a.

| Clock | Target (MHz) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| core_clk | 50 | 51.7 | 54.7 | 48.9 FAIL |
| mem_clk | 125 | 133.1 | 137.5 | 127.7 |
| rgmii_rxc[0] | 125 | 155.8 | 157.4 | 175.8 |
| rgmii_rxc[1] | 125 | 116.7 FAIL | 204.0 | 180.9 |
| rgmii_rxc[2] | 125 | 164.8 | 152.0 | 177.7 |
| rgmii_rxc[3] | 125 | 160.0 | 174.1 | 200.1 |
| tx_clk90 | 125 | 432.0 | 440.7 | 547.4 |
| usb_clk | 60 | 132.4 | 141.5 | 138.7 |

Seed 3 meets every clock and packs into a bitstream. Sign-off on it:

```
106605 checked inputs, 6118 without a same-clock path, 0 violations
hold check: PASS        worst slack 17 ps on core_clk, 59 ps elsewhere
185 crossings, 0 failing
crossing check: PASS
```

Worst paths of the failing clocks and of seed 3's core clock:

```
core_clk     seed 4  20.43 ns  u_engine.a_pool_avail -> slot open and victim
                               logic of the decision
rgmii_rxc[1] seed 2   8.57 ns  u_mac.rx_byte -> u_mac.count (frame byte count)
core_clk     seed 2  19.33 ns  u_dma.u_chunks.head -> chunk buffer RAM address
core_clk     seed 3  18.28 ns  u_dma.scan_pos -> u_dma.scan_ring (publication scan)
```

Seed 1 was not run on this commit. Seed 4, the flow's default seed, misses
core_clk by 2%, so the default moves to the seed that meets every clock only
once the final commit has been run on all four. `runs/2026-12-20-pnr-full-3-seed3.png`
shows seed 3 in the colours of the earlier pictures.

# Runs after the counter, DMA, reset, MDIO, ECC and pending-row changes

The later work added counters in every unit, the MDIO master, the ECC
injection registers, reset synchronizers in every dual-clock FIFO, a faster
page DMA and the DMA's pending rows. Each full run below used `make synth`
and `flow/seeds.sh` with `PNR_THREADS=2` on the commit named, while other
work loaded the machine. A seed whose router2 overuse rose for more than
twenty iterations after its minimum was stopped, because no such seed of
the earlier runs came back before it was stopped.

| Commit | Packed LUT cells | Seed 4 | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|
| b3d522a (third run) | 66,008 | routed, core_clk 48.9 FAIL | not run | routed, rgmii_rxc[1] 116.7 FAIL | routed, every clock met |
| 99a4d1c | not recorded | stopped at iteration 26 by hand, 1,779 overused | routed, core_clk 46.6 FAIL, mem_clk 127.6 | not run | not run |
| 0e37134 | 65,583 | did not route, 3,783 overused at iteration 59 | did not route, 3,429 at iteration 64 | routed, core_clk 45.6 FAIL, mem_clk 122.2 FAIL | did not route, 5,926 at iteration 35 |
| df783c0 | 66,670 | did not route, least 1,772 overused at iteration 22, 5,555 at 47 | did not route, least 451 at 42, 3,623 at 92 | did not route, least 496 at 39, 2,078 at 69 | did not route, least 1,258 at 23, 3,861 at 50 |

The placement estimates of df783c0 were core_clk 42.3, 44.4, 48.0 and 43.9
MHz on seeds 4, 1, 2 and 3, and mem_clk 106.9, 135.7, 126.3 and 106.2 MHz.

Worst paths of the routed seeds:

```
core_clk 99a4d1c seed 1  21.44 ns  u_engine.w_hit -> a_freed, twelve LUT levels
                                   through the hold and containment compares,
                                   19 ns of it routing across the die
core_clk 0e37134 seed 2  21.91 ns  u_dma.free_pos -> close_ready -> free_rd,
                                   through the 32-way buffer generation read
mem_clk  0e37134 seed 2   8.19 ns  controller slot bus flag -> write mask
```

The engine's decision logic and the DMA's close acceptance are spread over
the die at 78% LUT fill, so most of each path is routing. A registered
generation compare for the close acceptance was tried on df783c0 and
dropped before any run, because it made the DMA unit test's evictions
scenario miss its 600-cycle bound (673 cycles). No floorplan constraint was
applied in any run.

The analytic placer was then tried on df783c0 with a lower density limit
(`PNR_PLACER="--placer heap --placer-heap-beta 0.8"`, seeds 4, 3, 1 and 2,
three threads each), to spread the cells where the static placement did not
route. It placed with about 470,000 units of wire against 390,000 to 400,000
for the static placer, estimated mem_clk at 83 to 84 MHz on every seed and
core_clk at 45.0 to 49.6 MHz, and no seed routed: the least overuse was
3,166, 1,416, 2,190 and 1,596 wires, and all four were stopped with 6,316,
6,602, 2,976 and 5,084 overused wires and rising. The static placer stays
the flow's default.

Not run on df783c0, because no seed routed: hold and crossing sign-off, the
bitstream and the placement picture.
