# Engine alone and full device after the flag rule and the injection set match

Two changes touch the engine. The flow entry keeps its discontinuity flag
until a MERGE writes bytes, which moves one assignment in phase 5 and clears
the flag of a remainder page in the body write. The flow table's injection
gained a set match and capture registers for the set and the encoded word
that took the mask, which puts a 10-bit set compare in front of the write
data select and a 72-bit capture register behind the encoders.

Both versions of the engine were synthesized and placed alone with the
commands of `make ooc` (`synth_ecp5 -nowidelut`, `nextpnr-ecp5
--out-of-context --placer static --seed 1`, clk at 67 MHz), in one run
for each. The earlier version is commit b3d522a. The later one is the RTL
of commit 4c15c97.

| Figure | b3d522a | 4c15c97 |
|---|---|---|
| LUT cells (TRELLIS_COMB) | 17,875 | 18,298 |
| flip-flops | 5,652 | 5,745 |
| DP16KD | 28 | 28 |
| clk (MHz, target 67) | 70.30 | 71.36 |

The worst path before was `w_usable` to `a_freed` (14.22 ns, phase 4), and
after it is `a_pool_avail` to the victim slot search (14.01 ns, phase 5).
Neither runs through the flow table write data, so nothing was pipelined.
The gain of 1 MHz is within what placement alone moves. The 423 more LUT
cells are mostly the capture of the injected word (a six-way select of 72
bits) and the wider read select of the window.

Other seeds and the full device were not run for these changes.

## Full device, seed 4

The whole design was synthesized and placed and routed on seed 4 with
`make pnr SEED=4` (router2, three threads), once for each commit. Synthesis
grew by 568 LUT4 and 93 flip-flops.

| Figure | b3d522a | 4c15c97 |
|---|---|---|
| LUT4 after synthesis | 44,755 | 45,323 |
| TRELLIS_COMB after packing | 66,008 | 66,576 |
| placement | 716 s | 604 s |
| routing | 323 s, no overuse after 51 iterations | stopped after about 38 min |
| core_clk (MHz, target 50) | 48.94, FAIL | none |

At b3d522a seed 4 no longer meets core_clk, which it met at 266c312. Its
worst path is `a_pool_avail` to the victim slot choice in the engine (20.43
ns), the same phase 5 path that is the engine's worst alone. With the
injection changes router2 did not converge. Overuse fell to 250 wires by
iteration 40 and then rose again, to 4,548 at iteration 101, where the run
was stopped:

    Info:     iter=40 wires=1190615 overused=250 overuse=250 archfail=NA
    Info:     iter=101 wires=1221037 overused=4548 overuse=4601 archfail=NA

## Full device, seed 1

Seed 1 of 4c15c97 was then run the same way. It routed in 363 s and meets
core_clk with 2.4% margin, but misses mem_clk in the fabric, a path that
these changes do not touch.

| Clock | Achieved (MHz) | Target |
|---|---|---|
| core_clk | 51.20 | 50 |
| mem_clk | 104.45 | 125, FAIL |
| rgmii_rxc[0 to 3] | 186.53, 137.04, 150.63, 201.86 | 125 |
| usb_clk | 131.77 | 60 |

The worst core_clk path again ends at the engine's victim slot choice (19.53
ns, from `a_entry`), and the worst mem_clk path runs from
`slot0_bus_ok_next` to `wr_mask` in controller 1 (9.57 ns).

Seeds 1, 2 and 3 of b3d522a and seeds 2 and 3 of 4c15c97 were not run, and
hold and the crossing checks were not run for either commit. No seed of
4c15c97 met every clock.
