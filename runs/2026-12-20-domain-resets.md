# Single-domain resets at the top level

Each domain reset was commanded alone in mid-traffic at the top level, with a
check bound into every port that flags a transfer taken while the logic
behind it is in reset (`tb/top/fs_reset_checker.sv`). The cases are
`dr9_resets_core`, `dr9_resets_memory`, `dr9_resets_memory_early`,
`dr9_resets_usb`, `resets_rx0` to `resets_rx3` and, for receive clock loss,
`dr2_clock_loss` and `clock_loss_ports`. They were first run with the
testbench of commit 8b903eb on the RTL of b3d522a, which found three faults.
The fixes are in f89d0e4 and a390e0d, and the figures after them are from
`make test` at 8b903eb (29 of 29 short cases, every stage passed, 539 s with
`JOBS=2` on a loaded machine).

## Transfers taken in the first two cycles of a reset

A dual-clock FIFO learnt of the other side's reset through two `fs_sync`
flops, and the fabric learnt of the memory reset through one more `fs_sync`
(`u_mem_up`). For two cycles after a reset asserted, the side still running
took writes and reads that the reset then discarded. The DMA's epoch check
wrote the lost writes again, so no page was wrong, but the ports broke the
rule that no transfer is taken while the far side is in reset.

```
fs_reset_checker ERROR mem_write: data beat taken, core reset 0, memory reset 1
fs_reset_checker ERROR tb_top.u_top.u_fabric.g_ctrl[1].u_wq.u_reset_checker: write taken, writer reset 0, reader reset 1
fs_reset_checker ERROR tb_top.u_top.u_fabric.g_ctrl[0].u_wq.u_reset_checker: read taken, writer reset 1, reader reset 0
```

Both now assert through the asynchronous input of an `fs_reset_sync`
(`wr_rst_n & rd_rst_n` on each side, `core_por_n & mem_rst_n` for
`u_mem_up`) and release two cycles of their own clock after both resets end,
as before.

## A frame starting at a port's release was lost without a count

The MAC's line register was cleared by the port reset to "data valid", and
the port releases its logic two rx_clk cycles after the domain reset. A
preamble that began in the first cycle after the release was therefore
already under way when the MAC took its first real sample, and the frame was
ignored as one found on the wire. The line register is now cleared by the
pointer reset only (power-on and core), so it samples the idle line through
the port reset and the frame is received.

```
tb_top ERROR port 0 did not take the frame that started at its release
FAIL tb_errors 3; port 0 counted 1 drops but the model passed over 2 frames
```

## A frame cut in its preamble was lost without a count

With that fixed, `resets_rx1` still missed a frame: its preamble had reached
the MAC when quiesce arrived, before the SFD, and the MAC stopped without
ending a frame. A stop in the preamble, or with a preamble or SFD byte at the
MAC in the idle state, now ends the frame as aborted, so it is counted as a
reset drop, and the open-frame flag for a stopped clock covers the preamble
too.

```
FAIL port 1 counted 0 drops but the model passed over 1 frames
```

## Results

The "before" column is the testbench of 8b903eb on the RTL of b3d522a. For
`resets_rx1` it also gives the RTL of a390e0d without the preamble change. The
"after" column is `make test` at 8b903eb.

| Case | Before | After |
|---|---|---|
| `dr1_rx_reset` | failed, 4 transfers taken in a memory reset | passed, no violation |
| `dr9_resets_core` | failed, 1 write entry read in a core reset | passed, no violation |
| `resets_rx0` | failed, frame at the release ignored, next frame start 760.1 ns after it, 1 drop for 2 frames lost | passed, frame start 88.0 ns after the release |
| `resets_rx1` | failed, 0 drops for 2 frames lost (b3d522a) and for 1 frame lost (preamble change left out) | passed, frame start 88.0 ns after the release |
| `resets_rx2` | failed, as port 0, 1 drop for 2 frames lost | passed, frame start 88.0 ns after the release |
| `resets_rx3` | failed, as port 0, 1 drop for 2 frames lost | passed, frame start 88.0 ns after the release |

Release of each reset to the first access taken, at 8b903eb:

| Domain | Access | Delay |
|---|---|---|
| core | register read waiting at the core port | 40.0 ns |
| memory | host memory read waiting at the fabric | 104.0 ns |
| memory, read sent during quiesce | host memory read | 64.0 ns |
| usb | identity read | 83.3 ns |
| receive port p (each) | preamble in the first rx_clk cycle, MAC frame start | 88.0 ns |

Receive clock loss in `clock_loss_ports` at 8b903eb, every other port at line
rate and all clocks within ±100 ppm:

| Port | Stop | Length | Up after the clock | First frame after the clock | Clock-loss drops |
|---|---|---|---|---|---|
| 0 | mid-frame | 10 µs | 100.1 µs | 170.0 µs | 1 |
| 3 | between frames | 50 µs | 100.1 µs | 170.0 µs | 0 |
| 0 | between frames | 100 µs | 100.1 µs | 170.1 µs | 0 |
| 3 | mid-frame | 10 µs | 100.1 µs | 170.1 µs | 1 |

The first frame comes 150 µs after the clock at the earliest, because the
PHY model keeps the line idle that long, so the 170 µs includes the bench's
link hold. No core reset occurred and every flow matched the model.

## Checks seen to fail

Each new check failed once on a broken copy that was not committed: taking
register requests regardless of reset in `fs_core_regs` made `dr9_resets_core`
report `reg: request taken in a core reset`, clearing the port counters with
the port reset made `resets_rx0` report `counter 8 fell from 3600 to 48
across the reset of domain 3`, a 1.2 ms recovery made `clock_loss_ports`
report `port 0 did not carry a frame within 1 ms of its clock`, and an
acknowledgement register that reset to one made `dr9_resets_memory` report
`mem_ack: acknowledgement, core reset 0, memory reset 1`. A reset controller
that asserted the core reset with the memory reset made the same case report
`domain 0 reset 1 times for 0 commands and 0 clock losses`, and one bit of a
published page flipped in the SDRAM model during the memory reset made it
report `page 1023 of ring 1 changed across the reset of domain 1`. A first
attempt flipped a bit of page 0 instead, because the injected address was a
static variable set at time zero, and was not reported. While that was
traced, the page sum was found to be a rotate and XOR that is zero for any
page of one repeating 32-bit word, so it was replaced by FNV-1a.

## Device run after the fixes

The design with the fixed RTL (unchanged from a390e0d to 8714be0) was placed
and routed on seed 4 with `make pnr SEED=4` (one nextpnr thread) and signed
off with `make signoff SEED=4`. Every clock met, and the crossings of the
dual-clock FIFOs and `u_fabric.u_mem_up`, listed as level synchronizers in
*Hold and clock crossing sign-off*, are now reset synchronizers and pass.

```
  $glbnet$core_clk                            51.38 MHz  target   50.00  PASS
  $glbnet$mem_clk                            126.36 MHz  target  125.00  PASS
106605 checked inputs, 6118 without a same-clock path, 0 violations
185 crossings, 0 failing
mem_clk       core_clk      u_fabric.u_mem_up                                                        reset         1          1.67      -        -              ok
```

Seeds 1 to 3 were not run.

## Not run

The long cases were not run after the fixes. The receive port's unit mutant
"idle seen from the reset value" is no longer caught (5 of 6 with
`tb/unit/rx_port/run.sh --mutants`), because the line register's reset value
now matters only after a power-on or core reset, which the unit test does
not release into a preamble.
