# Counters of every unit, synthesis and units alone

The counter work changed four things: the pool refusal count (ring manager
0x138), a new receive port count of frames the MAC never hears or drops in
their preamble (0x160), the trace unit's counters moved into an
`fs_counter_bank`, and each receive port's thirteen counters moved into one
`fs_counter_bank`. The whole design was synthesized with `make synth` and
packed with `make pack` before (b3d522a) and after (7093c3d), and the
changed units were placed and routed alone with the commands of
`flow/ooc.sh` (static placer, seed 1 unless noted).

## Cause and fix

The refusal counter read 0 in every run because the pool counted a take
made while it offered no page, and the engine never makes one. The count
now comes from the engine's own pool answer, which the accept log already
records as a `P` line with page -1. In the `badfcs` case at 3baf49b the
counter read 2 against two such lines.

A frame whose RX_DV rose while the MAC was held in reset, stopped by a
quiesce or waiting for an idle line was lost without a count, and so was a
frame that left its preamble other than through the SFD. Two flops on the
port's pointer reset follow RX_DV through the port reset, and the MAC's
state and its state a cycle before show a lost preamble. Both send a drop
record of their own reason. A first version set the preamble flag inside
the MAC's next-state logic, which took the port alone on seed 2 from
229.7 MHz (c52487d) to 174.5 MHz (7c1595b) on rx_clk, so the flag was moved
out of it.

The trace unit answered a counter's low word one cycle after it copied the
high word, so a carry between the two could give an incoherent value, and
its byte count came from a 48-bit multiply by 9. In the counter bank both
halves come from one value, and the unit's clock figure rose with the
multiply gone.

The receive ports kept a 48-bit adder and a holding register per counter.
With the new counter each port held thirteen, which cost 138 LUT cells more
per port. In a counter bank the totals sit in distributed RAM and one adder
serves them in turn.

## Synthesis and pack

```
b3d522a  synth: LUT4 44755, CCU2C 5575 (LUT equivalent 55905 of 83640, 66.8%), DP16KD 148 of 208, TRELLIS_FF 30801, DPR16X4 1242
7093c3d  synth: LUT4 43964, CCU2C 4829 (LUT equivalent 53622 of 83640, 64.1%), DP16KD 148 of 208, TRELLIS_FF 28334, DPR16X4 1338
b3d522a  pack: TRELLIS_COMB    66008 /  83640  78%
7093c3d  pack: TRELLIS_COMB    64357 /  83640  76%
```

| Figure | b3d522a | dce812d (refusal, new port counter, trace) | c52487d (port banks) | 7093c3d (preamble) |
|---|---|---|---|---|
| LUT4 | 44,755 | 45,123 | 43,974 | 43,964 |
| CCU2C | 5,575 | 5,673 | 4,829 | 4,829 |
| LUT equivalent | 55,905 | 56,469 | 53,632 | 53,622 |
| TRELLIS_FF | 30,801 | 31,138 | 28,322 | 28,334 |
| DPR16X4 | 1,242 | 1,242 | 1,338 | 1,338 |
| DP16KD | 148 | 148 | 148 | 148 |
| TRELLIS_COMB after packing | 66,008 | | 64,367 | 64,357 |
| TRELLIS_FF after packing | 30,629 | | 28,150 | 28,162 |
| TRELLIS_RAMW after packing | 1,242 | | 1,338 | 1,338 |

## Units alone

| Unit | Commit | LUT cells | FF | RAMW | Clock: achieved / target (MHz) |
|---|---|---|---|---|---|
| fs_rx_port | b3d522a | 2,009 | 1,333 | 10 | rx_clk 222.1 / 167, core_clk 137.0 / 67 |
| fs_rx_port | cb53fe1 | 2,147 | 1,397 | 10 | rx_clk 224.0 / 167, core_clk 140.5 / 67 |
| fs_rx_port, seed 2 | c52487d | 1,598 | 693 | 34 | rx_clk 229.7 / 167, core_clk 139.2 / 67 |
| fs_rx_port, seed 3 | c52487d | | | | rx_clk 216.0 / 167, core_clk 132.7 / 67 |
| fs_rx_port, seed 2 | 7093c3d | 1,606 | 696 | 34 | rx_clk 213.3 / 167, core_clk 134.0 / 67 |
| fs_trace | b3d522a | 847 | | | clk 108.5 / 67 |
| fs_trace | dce812d | 851 | | | clk 178.3 / 67 |
| fs_ring_manager | b3d522a | 9,386 | | | clk 75.4 / 67 |
| fs_ring_manager | dce812d | 9,351 | | | clk 72.7 / 67 |

The ring manager's worst path is the same before and after, from the pool
bitmap RAM through the free-page scan, and does not touch the counters.

## Not settled or not run

The static placer did not settle two of the seven block RAMs of
`fs_rx_port` on seed 1 at c52487d (RAM overlap still 28.6% after 28
minutes, when the run was stopped), at 7c1595b, nor on seed 3 at 7093c3d.
Other seeds of this unit showed the same before, so its figures are from
seeds 2 and 3. `make ooc` uses seed 1 and has no time limit, so it does not
finish for this unit. The engine's RTL is unchanged, so its figure of
70.3 MHz stands and was not run again. No full place and route of the device was
run for these changes.
