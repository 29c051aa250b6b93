# MDIO master on the device

The MDIO master (fs_mdio at window 0x4400) was added in commit d07718c on
top of b3d522a. Both commits were synthesized with `flow/synth.sh` and packed
with `flow/pnr.sh pack`, and both were placed and routed on seed 4 with
`PNR_THREADS=3 flow/pnr.sh route 4`. d07718c was also run on seed 1. The unit alone was run as in
`flow/ooc.sh` (seed 1, clk at 67 MHz).

## Resources

| Figure | b3d522a | d07718c | Change |
|---|---|---|---|
| LUT4 after synthesis | 44,755 | 45,195 | +440 |
| CCU2C after synthesis | 5,575 | 5,662 | +87 |
| LUT equivalent (LUT4 + 2 CCU2C) | 55,905 | 56,519 | +614 |
| TRELLIS_FF | 30,629 | 30,909 | +280 |
| TRELLIS_COMB after packing | 66,008 | 66,654 | +646 |
| DP16KD | 148 | 148 | 0 |

About half of the added flip-flops and most of the carry chains are the
three 48-bit counters of the window. The unit alone uses 469 LUT cells and
reaches 183.3 MHz against 67 MHz.

## Seed 4

b3d522a routed on seed 4 in 51 router2 iterations but missed core_clk.

```
core_clk  48.94 MHz  target 50.00  FAIL
20.43 ns, u_core.u_engine.a_pool_avail -> u_core.u_engine.victim_slot
2.88 ns logic, 17.56 ns routing
```

Every other clock met (mem_clk 127.7 MHz, receive clocks 175.8 to
200.1 MHz, usb_clk 138.7 MHz). Seed 4 met every clock at 266c312, so the
margin was lost before the MDIO master, at one of the two commits after
266c312 (the completion's page and the doubled parser FIFO).

d07718c did not route on seed 4. router2 came down to 164 overused wires at
iteration 60 and then rose again, to 2,524 at iteration 107, when it was
stopped after about 25 minutes of routing. The placement estimate was
core_clk 38.6 MHz and rgmii_rxc[3] 115.3 MHz. With the fill at 79% of the
LUTs a change of 646 cells moves the whole placement, so this run does not
show whether the MDIO master itself or the seed is the cause.

On seed 1, d07718c came down to one overused wire at iteration 112 and then
wandered, with 131 at iteration 357 when it was stopped after about 30
minutes of routing, as seed 1 did at 266c312. Its placement estimate was
core_clk 45.9 MHz and mem_clk 125.3 MHz.

| Run | b3d522a seed 4 | d07718c seed 4 | d07718c seed 1 |
|---|---|---|---|
| routed | yes, 51 iterations | no, diverged after iteration 60 | no, wandered after iteration 112 |
| core_clk (MHz) | 48.94 FAIL | 38.6 estimate | 45.9 estimate |
| mem_clk (MHz) | 127.68 | 130.2 estimate | 125.3 estimate |

Not run: b3d522a on seed 1, seeds 2 and 3, hold and crossing sign-off
(nothing routed with the master), and a timing check of the MDIO and MDC
pins, whose margins are derived in the interface document only.
