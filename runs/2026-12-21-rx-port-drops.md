# Receive port drops at resets and clock stops

A receive port must deliver or count every frame it is sent, once. The
receive port's unit testbench was given five sweeps that place a commanded
reset, a release, a clock stop or a core reset on each rx_clk edge around a
frame's start and end (*Receive port*, section "Verification"). They were
run on the RTL of 7868a6f and on the fixed RTL of 2cf39fe, and the port was
placed and routed alone as `flow/ooc.sh` does (seed 2, rx_clk and the other
fast clocks at 167 MHz, core_clk at 67 MHz, `--threads 2`).

## Cause and fix

The MAC's wait for an idle sample went to STOPPED while the stop was high.
The quiesce and the port reset cross to rx_clk in separate synchronizers, so
the stop can fall one cycle after the MAC leaves reset, and a frame whose
first preamble byte came in the first MAC cycle was then not received (it was
counted as not received). The wait now ignores the stop (d04a482). IDLE also
ended a frame as a reset drop when its RX_DV rose in the cycle the stop
arrived, while the rise detector counted it as not received as well. IDLE no
longer ends it.

The open-frame flag that the core reads when a port goes down followed the
MAC's frame state. It rose one edge after the MAC took the first byte and fell
as the frame ended, three edges before the bridge committed the frame or wrote
its drop record. A clock stopped in either gap lost the frame without a count.
The committed pointer also moved one edge before the frame queue entry was
written, so a stop between the two left the pointer past a frame with no
entry, and every later frame of the port came out with the bytes of the one
before. The flag is now held from the cycle after a frame's first byte until
its commit, its drop record or its lost preamble, and the committed pointer
moves with the queue entry (2cf39fe).

The review's proposed fix for the clock stop, a flag set on the edge that
loads the first byte, counts that frame twice, because the returning clock
sees its RX_DV rise with the MAC in reset and counts it as not received. A
copy of the 7868a6f RTL with that fix counted the frame stopped right after
that edge as one clock-loss drop and one not received. A stop right after
that edge is therefore left to the not-received count.

## Results

Unit sweeps (`tb/unit/rx_port`, steps that fail):

| Case | 7868a6f | 2cf39fe |
|---|---|---|
| quiesce at a frame start, 13 steps | RX_DV rising with the stop counted twice | all once |
| frames through a host reset, 84 steps, 672 frames | one step counted a frame twice | all once |
| release at a frame start, stop one cycle late | first-cycle frame counted as not received | received |
| clock stop around the first preamble byte | stop 1 edge after it: lost, no count | clock-loss drop |
| clock stop around the first idle byte | stops 2 and 3 edges after it: lost, no count, and from 3 on each later frame carried the previous frame's bytes | clock-loss drop to 3, delivered from 4 |
| core reset at a frame, 13 steps | all correct | all correct |
| checks passed | 251 of 261 | 261 of 261 |

The mutant "idle seen from the reset value" had not been run since the byte
register was realigned (561557b), because its line was no longer found. With
its line found, the earlier testbench passed it (0 of 1 caught on the
7868a6f bench). The core reset sweep catches it, and `run.sh --mutants`
catches 6 of 6 at 2c60009.

`fs_rx_port` alone, seed 2:

| Figure | 7868a6f | 2cf39fe |
|---|---|---|
| LUT cells, flip-flops | 1,370, 698 | 1,370, 711 |
| static placer (as `flow/ooc.sh`) | not settled in 2,400 s, block RAM overlap 28.6% | rx_clk 242.42 MHz, core_clk 79.89 MHz |
| heap placer | rx_clk 238.32 MHz, core_clk 91.50 MHz | rx_clk 248.26 MHz, core_clk 85.23 MHz |

```
2cf39fe static  posedge rx_clk -> posedge rx_clk: 4.13 ns, u_bridge.rd_code_part -> u_bridge.rd_code_bin
2cf39fe static  posedge core_clk -> posedge core_clk: 12.52 ns, u_counters.turn -> u_counters.high
```

The worst rx_clk path is in the bridge's read pointer decode and the worst
core_clk path in the counter bank, neither of them changed. The 13 added
flip-flops hold the next committed pointer. The heap placer was run only
because the static placer did not settle on 7868a6f. Its core_clk figures
differ by 6.3 MHz on a path the change does not touch.

## Top level

`JOBS=2 bash tb/top/run.sh short` at f19e68e passed 33 of 33, with
`dr9_resets_core` passing on its four listed port misses. `clock_loss_ports`
now also stops port 1 one edge after a first preamble byte and port 2 two
edges after a first idle byte, and each must count one clock-loss drop. With
the RTL of 7868a6f the same case fails:

```
tb_top ERROR port 1 counted 0 clock-loss drops for a stop 1 edges after the first preamble byte
tb_top ERROR port 2 counted 0 clock-loss drops for a stop 2 edges after the first idle byte
FAIL tb_errors 2; port 1 counted 0 drops but the model passed over 1 frames; port 2 counted 0 drops but the model passed over 1 frames
```

## Not settled or not run

In `dr9_resets_core` every port delivers frames 27 to 36, 50 and 51 of its
file and drops 37 to 49 for overflow, and frame 26, on the line at the core
reset's release, is neither delivered nor counted, as the register map
requires. The counter check starts its window one frame later, at the frames
started before the release plus one for the frame on the line, although that
frame is already among those started. With the window starting at the frames
started before the release, the case passes without its listed misses. The
check was not changed here, so the four lines stay listed.

A stop falling one cycle after the release is reached only in the unit test,
because both levels cross on the same edge in simulation. The sweeps assume at
least three idle cycles between frames. No full place and route was run.
