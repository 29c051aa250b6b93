# Page-to-entry latency before and after the larger staging FIFO

Every short and long top-level case was run twice with the testbench of
commit 525594a, which measures the latency from the end of the closing
frame's last symbol at the RXD pins to the SDRAM clock edge that takes the
last word of the page's ring entry. The first run used the RTL of 0758132
(parser staging FIFO of 512 words), in a scratch worktree with the testbench
files copied in and nothing committed there. The second used the RTL of
b3d522a (1,024 words) at 525594a. Both runs were
`TB_TIMELINE="holes long_holes long_dr3_evict_storm long_slotpressure" bash tb/top/run.sh <every short and long case>`
with three jobs. The timelines below were printed by `tb/top/timeline.py`
(commit 3f2e228) for the worst counted page of each of those four cases.

## Cause

At 0758132 a port could not keep up with maximum frames. The parser starts a
frame only while 368 words of its staging FIFO are free, and a descriptor is
written only at the end of its frame. With 512 words the parser therefore
waits until the mover has copied all but 144 words of the previous payload,
so reading a frame overlaps only the end of moving the one before. The speed
bridges filled and every page behind them waited. In `long_holes` the worst page's frame waited
90.9 µs in the bridge before the parser read its first word:

```
page 7219 of ring 7, entry 79, slot 31 generation 10, closed by COMPLETE complete on frame 241 of port 3
latency 115.837 us to the entry write, 115.947 us to publish_valid
  3335.883     +0.000  last byte at the pin
  3335.929     +0.046  bridge commit
  3426.770    +90.887  parser read start
  3433.850    +97.967  parser read end
  3434.130    +98.247  decision (COMPLETE complete)
  3441.010   +105.127  mover 3 last row 21 (21 bytes), 22 rows
  3446.730   +110.847  completion taken by the dma
  3449.370   +113.487  buffer release
  3450.730   +114.847  last chunk acknowledged
  3451.720   +115.837  entry written at the sdram pins
port  gen wait turn wait   starved   bridge frames    bridge words   staging words
   0      0.2%      6.1%      0.0%     6.8       8    2654    2959     219     341
   3      0.2%      6.2%      0.0%     6.5       8    2544    2978     219     339
4 frames dropped by the bridges, ports [0, 1, 2, 3]
```

Every bridge held 6.5 to 6.8 frames on average and up to 8 (2,978 of 3,072
words), and each port dropped a frame in the interval. The older pages of
ring 7 did not hold this page back, because they were decided after its last
byte. `long_dr3_evict_storm` shows the same cause on port 0, the only port with
1,460-byte segments. Its worst page was evicted by a port 0 frame that
waited 89.3 µs in the bridge, while ports 1 to 3 held at most one frame:

```
page 1125 of ring 1, entry 101, slot 13 generation 240, closed by EVICT evict slot on frame 422 of port 0
latency 105.394 us to the entry write, 105.576 us to publish_valid
  5768.660     +0.046  bridge commit
  5857.890    +89.276  parser read start
  5865.770    +97.156  decision (EVICT evict slot)
  5865.930    +97.316  buffer release
  5874.008   +105.394  entry written at the sdram pins
   0      1.4%      0.3%      0.0%     6.1       7    2592    3029     225     364
```

In `holes` the closing frame waited 10.3 µs (34.687 µs in all).

## Fix

Commit b3d522a doubled the staging FIFO to 1,024 words, so the mover copies
one payload while the parser reads the next. The same pages now pass the
bridge at once. In `long_holes` and `holes` the worst page is the same one
(page 4080 of ring 4, 26.571 µs), and its time is spent in the data path
itself:

```
   622.677     +0.000  last byte at the pin
   622.850     +0.173  parser read start
   629.930     +7.253  parser read end
   630.570     +7.893  decision (COMPLETE complete)
   630.930     +8.253  mover 3 first row 0 (64 bytes)
   637.490    +14.813  mover 3 last row 21 (21 bytes), 22 rows
   643.490    +20.813  completion taken by the dma
   646.130    +23.453  buffer release
   647.450    +24.773  last chunk acknowledged
   649.248    +26.571  entry written at the sdram pins
fabric write port busy 77.4%, refusing 36.2%; sdram data bus a 56.1%, b 46.0%
201 blocks (12864 bytes) written for 13864 payload bytes, 0.93 bytes per payload byte
```

Reading the frame (7.1 µs) and moving its payload (6.6 µs) follow each
other, because the descriptor comes at the end of the frame, and the
completion then waits 6.0 µs for the DMA while the fabric's write port is
busy 77% of cycles. The budget in *Budgets*, section "Page to ring entry",
counts the read and the move as one 8.6 µs step. In `long_dr3_evict_storm`
the worst page (20.831 µs) waited 11.9 µs from its buffer release to its
entry chunk, behind 26 to 39 pages between the DMA's close record and
publication, with one entry published every 0.28 µs.

## long_slotpressure

`long_slotpressure` is 35.558 µs at both commits, with an identical
timeline, because 64-byte frames never fill the staging FIFO. Nearly every
segment evicts a page, and the DMA's work per page sets the rate:

```
page 14779 of ring 14, entry 499, slot 4 generation 188, closed by EVICT evict slot on frame 1517 of port 3
  1591.370     +7.768  decision (EVICT evict slot)
  1592.190     +8.588  last chunk acknowledged
  1596.270    +12.668  close record taken by the dma
  1596.370    +12.768  buffer release
  1618.670    +35.068  entry chunk issued, tag 121
  1619.160    +35.558  entry written at the sdram pins
 14769   21    -11.672    -11.772     -6.012    -10.852    +12.830  release to entry 18.842 us
 14776    3     +1.888     +1.868     +7.388     +2.888    +13.902  release to entry 6.514 us
   0     83.6%      0.0%      0.0%     5.5       7      92     117      17      21
engine stalled by its room rule 69.1%, close queue head blocked 88.3%
268 blocks (17152 bytes) written for 1188 payload bytes, 14.44 bytes per payload byte
67 to 74 pages between the dma's close record and publication
216 segments accepted and 208 close records taken by the dma
212 entries of 15 rings published in 68 entry chunks, one entry every 0.17 us
```

The page's data was acknowledged 8.6 µs after its last byte and its buffer
released at 12.8 µs, but its entry came 22.3 µs later. The ten older pages
of ring 14 waited 6.5 to 18.8 µs each from release to entry. The DMA held
67 to 74 pages between close record and publication and published one entry
every 0.17 µs, about the rate at which segments arrived (216 in 35.6 µs).
The movers waited for a buffer generation 83 to 85% of cycles, the close
queue's head was blocked 88% and the engine was stalled by its room rule
69%. Each payload byte cost 14.4 bytes of memory writes. The case is listed
in `tb/top/latency_misses.txt` as an expected miss.

## Figures

Worst and 99.9th percentile page-to-entry latency in µs. Before is the RTL of
0758132 and after the RTL of b3d522a, both with the testbench of 525594a.
Pages across a domain outage are not counted.

| Case | Worst before | 99.9% before | Worst after | 99.9% after | Counted pages after | Outage pages after |
|---|---|---|---|---|---|---|
| `bulk` | 26.350 | 26.350 | 26.163 | 26.163 | 72 | 0 |
| `reorder` | **32.691** | 32.691 | 21.107 | 21.107 | 36 | 0 |
| `loss` | 26.010 | 26.010 | 25.105 | 25.105 | 62 | 0 |
| `overlap` | 20.411 | 20.411 | 20.339 | 20.339 | 20 | 0 |
| `setconflict` | 20.407 | 20.407 | 20.407 | 20.407 | 88 | 0 |
| `slotpressure` | 20.193 | 20.193 | 20.193 | 20.193 | 192 | 0 |
| `finrst` | 21.040 | 21.040 | 21.040 | 21.040 | 14 | 0 |
| `wrap` | 17.971 | 17.971 | 16.171 | 16.171 | 9 | 0 |
| `minframes` | 3.910 | 3.910 | 3.910 | 3.910 | 6 | 0 |
| `nontcp` | 16.879 | 16.879 | 16.879 | 16.879 | 2 | 0 |
| `badfcs` | 17.867 | 17.867 | 17.867 | 17.867 | 15 | 0 |
| `idle` | 19.064 | 19.064 | 19.064 | 19.064 | 12 | 0 |
| `striped` | 19.517 | 19.517 | 19.517 | 19.517 | 22 | 0 |
| `holes` | **34.687** | 34.687 | 26.571 | 26.571 | 32 | 0 |
| `dr1_rx_reset` | 18.450 | 18.450 | 18.450 | 18.450 | 501 | 1,627 |
| `dr2_clock_loss` | 25.107 | 25.107 | 25.107 | 25.107 | 58 | 0 |
| `dr3_evict_storm` | 20.061 | 19.766 | 18.450 | 17.926 | 1,078 | 0 |
| `dr4_repeat` | 20.193 | 20.193 | 20.193 | 20.193 | 192 | 0 |
| `dr4_repeat_load` | 20.169 | 20.169 | 20.169 | 20.169 | 192 | 0 |
| `dr9_resets_memory` | 25.107 | 25.107 | 25.107 | 25.107 | 24 | 48 |
| `dr9_resets_memory_early` | 25.107 | 25.107 | 25.107 | 25.107 | 24 | 48 |
| `dr9_resets_core` | 25.107 | 25.107 | 25.107 | 25.107 | 28 | 0 |
| `dr9_resets_usb` | 26.350 | 26.350 | 26.163 | 26.163 | 72 | 0 |
| `long_bulk` | **30.205** | **30.121** | 27.097 | 27.008 | 2,192 | 0 |
| `long_reorder` | 23.155 | 23.155 | 23.291 | 23.291 | 940 | 0 |
| `long_loss` | 26.002 | 25.910 | 25.105 | 25.002 | 1,896 | 0 |
| `long_overlap` | 21.958 | 21.958 | 21.638 | 21.638 | 453 | 0 |
| `long_slotpressure` | **35.558** | **34.731** | **35.558** | **34.731** | 6,144 | 0 |
| `long_minframes` | 4.618 | 4.618 | 4.618 | 4.618 | 12 | 0 |
| `long_badfcs` | 22.009 | 22.009 | 22.009 | 22.009 | 650 | 0 |
| `long_striped` | 20.296 | 20.296 | 20.296 | 20.296 | 685 | 0 |
| `long_holes` | **115.837** | **115.837** | 26.571 | 26.363 | 1,024 | 0 |
| `long_dr3_evict_storm` | **105.394** | **92.103** | 20.831 | 18.309 | 35,521 | 0 |

Every case matched the model at both commits. At 0758132 six cases failed
the new latency check (`reorder`, `holes`, `long_bulk`, `long_slotpressure`,
`long_holes`, `long_dr3_evict_storm`), and at 525594a only
`long_slotpressure` failed, before it was listed. The time from the entry's
write to `publish_valid` was 0.16 to 0.21 µs on average in every case at
525594a, and at most 0.87 µs (`dr3_evict_storm`).

## Not checked

* The outage rule leaves out most of `dr1_rx_reset` (1,627 of 2,128 pages,
  worst 174.7 µs) and 48 of 72 pages of each memory-reset run of
  `dr9_resets`. Their latency is reported in `results.txt` and not judged.
* The split of the 6.5 to 22.3 µs between buffer release and entry in
  `long_slotpressure` inside the DMA's publication logic was not traced.
* Only the worst page of each of the four cases was printed. Each case ran
  once per commit with one seed of traffic.
* The 0758132 figures come from its RTL with the later testbench. Their
  worst latency to `publish_valid` agrees with the figures recorded for
  266c312 (for example `long_holes` 115.947 µs against 115.9 µs, `holes`
  34.793 against 34.8).
* CI's own run time with all cores was not measured again. A short case runs
  as fast as before on one core (`bulk` 10.7 s against 11.3 s with the old
  testbench).
