# Pending rows in the page DMA under minimum frames

Every short and long top-level case and the rate cases `rate_minframes`,
`rate_maxframes`, `rate_granules` and `rate_overlap` were run twice. The
first run used the RTL and testbench of 99a4d1c. The second used 25471be,
where the page DMA keeps pending rows. Both ran as
`BUILD=<own folder> bash tb/top/run.sh <cases>` from an export of the commit,
with two jobs for the first and one to three for the second, which was split
over several invocations sharing one build. The verdicts of both runs were
taken again with `tb/top/compare.py` and `tb/top/rate_check.py` of 046cfc3,
whose counter check allows for the pending rows. The checker of 99a4d1c gives
the same verdicts on the first run.

## Cause

At 99a4d1c the page DMA copied every completed extent at once. Under
`rate_minframes` (64-byte frames over 65 flows on 16 rings) a page holds about
two segments of 6 bytes, so each segment became its own 64-byte block with
byte enables. Memory moved 1.65 blocks per segment in the rate window with
74% row misses, the engine was stalled in 81% of it and the bridges dropped
frames:

```
FAIL port 0 dropped 5 frames where the case injects 0; port 1 dropped 7 frames where the case injects 0;
port 2 dropped 9 frames where the case injects 0; port 3 dropped 14 frames where the case injects 0;
frames past the pins but not accepted grew from 52 to 857 in the rate window
```

## Fix

The partial last row of an extent is kept pending per slot. A later extent
that starts at the pending row's end is copied from the row's first byte, so
a page's small segments share a block. The row is flushed once its page is
closed and nothing else of the page is left to read out, and the flush is let
past the copy backlog limit because the buffer release waits for it. At
046cfc3 the flush still waited behind the limit. Buffers were then released
late under eviction storms, and `trace_wrap` reached 27.4 µs with the engine
stalled for 2,053 cycles. At 25471be it stays at 20.0 µs with 464 cycles.

```
tb rate_minframes: passed (64130 segments, 34014 pages, latency worst 16.753 us p99.9 14.594 us,
accepted_mpps 5.952, cycles_per_segment 8.4, a_busy_share 0.4975)
```

| rate_minframes | 99a4d1c | 25471be |
|---|---|---|
| SDRAM blocks per segment in the rate window | 1.65 | 1.52 |
| row misses, controller A | 74.5% | 81.3% |
| data chunks per page | 2.02 | 1.30 |
| engine stalled in the rate window | 81.0% | 0 |
| backlog at the pins, start, peak and end (frames) | 52, 857, 38 | 4, 5, 3 |
| frames dropped | 35 | 0 |
| worst latency | 158.0 µs | 16.8 µs |

## Worst page-to-entry latency of every case

| Case | 99a4d1c (µs) | Verdict | 25471be (µs) | Verdict |
|---|---|---|---|---|
| `trace_wrap` | 18.006 | pass | 20.014 | pass |
| `bulk` | 24.843 | pass | 24.859 | pass |
| `reorder` | 20.666 | pass | 20.650 | pass |
| `loss` | 24.277 | pass | 23.781 | pass |
| `overlap` | 19.951 | pass | 19.951 | pass |
| `setconflict` | 19.700 | pass | 19.340 | pass |
| `slotpressure` | 18.434 | pass | 23.955 | pass |
| `finrst` | 20.442 | pass | 20.106 | pass |
| `wrap` | 15.752 | pass | 15.752 | pass |
| `minframes` | 3.439 | pass | 3.775 | pass |
| `nontcp` | 16.474 | pass | 16.474 | pass |
| `badfcs` | 17.706 | pass | 17.706 | pass |
| `idle` | 18.766 | pass | 18.766 | pass |
| `striped` | 19.192 | pass | 19.192 | pass |
| `holes` | 25.730 | pass | 25.606 | pass |
| `dr1_rx_reset` | 19.224 | pass | 25.563 | pass |
| `dr2_clock_loss` | 24.279 | pass | 23.783 | pass |
| `dr3_evict_storm` | 19.224 | pass | 25.563 | pass |
| `dr4_repeat` | 18.434 | pass | 23.955 | pass |
| `dr4_repeat_load` | 18.434 | pass | 23.955 | pass |
| `dr9_resets_memory` | 24.279 | pass | 23.783 | pass |
| `dr9_resets_memory_early` | 24.279 | pass | 23.783 | pass |
| `dr9_resets_core` | 24.279 | pass | 23.783 | pass |
| `dr9_resets_usb` | 24.843 | pass | 24.859 | pass |
| `resets_rx0` | 3.162 | pass | 3.311 | pass |
| `resets_rx1` | 3.115 | pass | 3.115 | pass |
| `resets_rx2` | 3.026 | pass | 3.026 | pass |
| `resets_rx3` | 3.218 | pass | 3.218 | pass |
| `clock_loss_ports` | 22.273 | pass | 21.799 | pass |
| `mdio` | 24.647 | pass | 24.159 | pass |
| `long_bulk` | 26.595 | pass | 26.275 | pass |
| `long_reorder` | 22.737 | pass | 22.401 | pass |
| `long_loss` | 24.965 | pass | 24.797 | pass |
| `long_overlap` | 21.387 | pass | 21.619 | pass |
| `long_slotpressure` | 18.434 | FAIL | 23.955 | FAIL |
| `long_minframes` | 3.724 | pass | 3.348 | pass |
| `long_badfcs` | 21.929 | pass | 21.817 | pass |
| `long_striped` | 20.099 | pass | 19.909 | pass |
| `long_holes` | 25.747 | pass | 25.606 | pass |
| `long_dr3_evict_storm` | 24.478 | pass | 27.548 | pass |
| `long_trace_captures` | 26.683 | pass | 25.987 | pass |
| `long_trace_edges` | 26.683 | pass | 25.987 | pass |
| `rate_minframes` | 158.033 | FAIL | 16.753 | pass |
| `rate_maxframes` | 26.596 | pass | 26.080 | pass |
| `rate_granules` | 6.013 | pass | 6.013 | pass |
| `rate_overlap` | 21.689 | pass | 21.433 | pass |

## Not met or not checked

- `long_slotpressure` fails in both runs, because it passes while the list of
  expected latency misses still names it. The list was not changed.
- Pages closed on their first segment now write that segment after the
  close, so eviction storms wait longer. `slotpressure` rose from 18.4 to
  24.0 µs, `dr3_evict_storm` from 19.2 to 25.6 µs and `long_dr3_evict_storm`
  from 24.5 to 27.5 µs, the last 2.5 µs below the 30 µs limit.
- In the DMA unit testbench the evictions scenario passes with its own seed,
  but with `SEEDS=4` seeds 2 and 3 wait 750 and 605 cycles from close to
  publication, above the scenario's bound of 600 (330 to 395 at 99a4d1c).
- After an extent completes out of order, a page's pending row stops at the
  gap, and the page's later extents are copied one by one as before. With one
  extent in 20 moved by another port, small_extents writes 0.70 blocks per
  extent, against 0.14 with none.
- The full device was not placed and routed with the pending rows. The ring
  manager alone reaches 70.4 MHz with seed 1 and 67.7 MHz with seed 2 of
  2aea9de, against 74.6 MHz at 99a4d1c, and adds about 940 LUT4 cells.
- Every mutant of the DMA unit testbench, the two of the pending row
  included, was caught at 25471be.
