# Full-length rate runs

`make rate` ran the ten long cases and the rate cases in Verilator 5.046 with
three jobs, from a clean export of commit 0cdbc76, in 12 minutes. The
rate cases are described in *Verification*, section "Rate runs". Every figure
below comes from that run. Sixteen of seventeen runs pass. `rate_minframes`
fails, because memory does not keep up with an eviction on nearly every
segment at 5.95 Mpps.

| Case | Verdict | Segments | Pages | Worst latency (µs) | 99.9th percentile (µs) |
|---|---|---|---|---|---|
| long_bulk | pass | 6,160 | 2,192 | 27.2 | 27.2 |
| long_reorder | pass | 7,228 | 940 | 23.5 | 23.5 |
| long_loss | pass | 5,707 | 1,896 | 25.3 | 25.2 |
| long_overlap | pass | 3,333 | 453 | 21.8 | 21.8 |
| long_slotpressure | pass | 6,240 | 6,144 | 35.7 | 34.9 |
| long_minframes | pass | 10,256 | 12 | 4.8 | 4.8 |
| long_badfcs | pass | 4,616 | 650 | 22.2 | 22.2 |
| long_striped | pass | 4,485 | 685 | 20.5 | 20.5 |
| long_holes | pass | 3,088 | 1,024 | 26.8 | 26.6 |
| long_dr3_evict_storm | pass | 42,912 | 35,521 | 21.0 | 18.6 |
| rate_minframes | FAIL | 64,071 | 22,999 | 165.0 | 156.7 |
| rate_maxframes | pass | 1,568 | 560 | 27.4 | 27.4 |
| rate_maxframes_hostread | pass | 1,568 | 560 | 27.7 | 27.7 |
| rate_granules | pass | 4,224 | 4,096 | 6.6 | 6.6 |
| rate_overlap | pass | 6,628 | 665 | 22.1 | 22.1 |
| dr4_memory_base | pass | 288 | 192 | 20.4 | 20.4 |
| dr4_memory_slow | pass | 288 | 192 | 19.6 | 19.6 |

Every run matches the model in every trace record, ring entry and page byte.
Two runs exceed the specification's 30 µs page-to-entry limit:
`long_slotpressure` and `rate_minframes`. Latency is reported here and is not
a pass criterion of these runs.

## Rates

| Case | Window (µs) | Arrived (Mpps) | Accepted (Mpps) | Backlog start, peak, end (frames) | Cycles per segment | Payload to memory (Gb/s) | Host reads (MB/s) |
|---|---|---|---|---|---|---|---|
| rate_minframes | 9,296 | 5.952 | 5.955 | 88, 888, 62 | 8.40 | | |
| rate_maxframes | 3,897 | 0.325 | 0.325 | 4, 4, 2 | 153.7 | 3.797 | |
| rate_maxframes_hostread | 3,889 | 0.325 | 0.325 | 0, 4, 1 | 153.8 | 3.793 | 34.4 |
| rate_granules | 4,024 | 0.847 | 0.848 | 4, 4, 2 | 59.0 | 3.471 | |
| rate_overlap | 8,791 | 0.642 | 0.642 | 0, 8, 1 | 77.9 | | |

With maximum frames on four ports the payload reaches memory at 3.797 Gb/s,
the line's limit of 4 × 1,460 / 1,538 Gb/s, and with 512-byte segments at
3.471 Gb/s against 3.471 at the pins. The engine is never stalled in either.
The host read stream reaches 34.4 MB/s (0.28 Gb/s) during maximum-frame load.
It moves the payload rate from 3.797 to 3.793 Gb/s and the worst latency from
27.4 to 27.7 µs, and both runs match the model. The stream's rate is set by
the bridge's command side, which asks the fabric for one block at a time and
sends its 64 bytes before it asks for the next.

| Case | A busy | B busy | A share of busy cycles | A stalls | B stalls |
|---|---|---|---|---|---|
| rate_minframes | 55.5% | 55.2% | 0.502 | 485,538 | 480,750 |
| rate_maxframes | 52.3% | 49.5% | 0.514 | 138,524 | 120,309 |
| rate_maxframes_hostread | 55.6% | 52.9% | 0.512 | 166,454 | 149,070 |
| rate_granules | 47.6% | 47.1% | 0.502 | 138,836 | 122,584 |

Both patterns of the controller review finding divide evenly: 64 flows of
512-byte payloads in turn (`rate_granules`) and minimum-frame evictions
(`rate_minframes`) give controller A 50.2% of the busy cycles.

## Minimum frames

`rate_minframes` sends 16,000 64-byte frames on each port at the minimum gap
over 65 flows, so about one segment in three closes a page and every ring's
pool must wrap. The checks report:

```
port 0 dropped 11 frames where the case injects 0; port 1 dropped 12 ...; port 2 dropped 16 ...;
port 3 dropped 20 ...; the pool of ring 3 did not wrap, 918 entries against 1020 pages;
frames past the pins but not accepted grew from 88 to 888 in the rate window
```

Memory falls behind from the start. Over the window each controller moves a
block every 29 memory cycles, 76% of them row misses, and has an access
waiting with no command issued in 42% of its cycles. The DMA waits for the
fabric in 41% of core cycles and the engine waits for close queue or extent
room in 44%. Latency rises steadily, from 19 µs on average over the first
2,000 pages to 128 µs over pages 12,000 to 14,000, and the backlog at the pins
peaks at 888 frames 4.3 ms into the traffic, when the bridges overflow and
drop 59 frames. Each flow that lost a frame holds or drops all its later
segments, because the case has no retransmissions, so the load falls and
latency returns to 3 µs for the rest of the run. The pages of those flows are
discarded, which is why rings 3 and 15 publish fewer entries than their pools
hold (918 and 912 against 1,020). Averaged over the whole window the engine
takes 8.40 core cycles per segment, exactly the arrival rate, so only the
sampled backlog shows that the bridges never reached a steady state.

The command-rate budget already expected this case to exceed its table,
because entries of 16 rings rarely combine. No change to the DMA or the
controllers was made here.

| Figure | 2606b90, 12,000 frames a port | 0cdbc76, 16,000 frames a port |
|---|---|---|
| pages published | 19,030 | 22,999 |
| fewest entries of one ring | 880 | 912 |
| overflow drops | 59 | 59 |
| steady check | passed, backlog 88 at the start and 63 at the end | failed, peak 888 |

The first run compared the backlog only at the two ends of the window, which
a backlog that rises and collapses inside it passes. The testbench now samples
it every 10 µs. The case was also lengthened to 16,000 frames so that every
ring wraps once the drops are gone. Rings 11 and 12 published 1,015 entries at
12,000 frames.

## Which case covers which impairment

The PHY models send every frame at line rate with the gap in the case file.
The time each port is loaded follows from its frames, preamble and gaps.

| Impairment | Case | Port 0, 1, 2, 3 loaded (ms) |
|---|---|---|
| holes | long_holes | 8.87 each |
| reordering | long_reorder | 16.34, 16.22, 16.76, 16.41 |
| overlapping retransmissions | rate_overlap | 10.24, 10.25, 10.28, 10.43 |
| loss | long_loss | 17.88, 17.50, 17.33, 17.42 |
| eviction storm | long_dr3_evict_storm | 9.45, 9.44, 9.44, 9.44 |
| eviction storm, every ring | rate_minframes | 10.77 each |

`long_overlap` loads ports 0 and 1 for less than 0.1 ms, so `rate_overlap`
repeats its random overlaps on all four ports. `long_striped` loads ports 2
and 3 for half as long as ports 0 and 1.

## Memory independence

`dr4_memory` runs `slotpressure` twice, the second time with the fabric's
stall register at 0x0001_0007, which takes write commands in one core cycle
of eight. 52 of the 288 accept stamps differ, and so does the order in which
the engine took the descriptors. Both runs match the model. The earlier pair
`dr4_repeat` still shows identical accept logs, because host reads are served
after writes. Runs of the pair before 5a4c5de with stall settings of
0x0001_0003 and 0x0001_000F gave 38 and 136 differing stamps, with worst
latencies of 20.2 and 87.8 µs, so the chosen setting keeps the slow run
within 30 µs.

## Failed and not checked

- `rate_minframes` fails its drop, wrap and steady checks, as above.
- The first run of the rate set (2606b90) passed the steady check of
  `rate_minframes` on a backlog that rose and collapsed within the window.
- Each check was seen to fail once: differ on the `dr4_repeat` pair, wrap and
  steady on a short minimum-frame run, balance on a short maximum-frame run
  with host reads (0.658), hostread on a run without host reads, and drops and
  payload on copies of a run with a drop counter and the DMA byte counter
  altered.
- The data returned by host reads is not compared with memory.
- The decisions of the two `dr4_memory` runs are not compared with each
  other, because they are free to differ.
- The rate window's counters are read one after another over USB, about
  0.8 µs apart, and each rate uses the times of its own reads.
- Each case ran with one seed of traffic and the PHYs' fixed clock offsets.
- The rate set is not part of CI.

## At the final commit

The rate cases and the long cases were run again at 42f0215, after the page
DMA's faster publication (84dc3ee) and its pending rows (25471be), with
`JOBS=5 bash tb/top/run.sh long` and `bash tb/top/run.sh rate_minframes
rate_maxframes rate_maxframes_hostread rate_granules rate_overlap dr4_memory`.
Every run matches the model byte for byte. `rate_minframes` now passes every
check, and `dr4_memory_slow` misses the 30 µs limit, which it is listed for
(`tb/top/latency_misses.txt`), because memory is slowed on purpose.

| Case | Verdict | Mpps | Cycles per segment | Engine stalled | Drops | Payload into memory (Gb/s) | Busy A / B | Worst / 99.9% latency (µs) |
|---|---|---|---|---|---|---|---|---|
| rate_minframes | pass | 5.952 | 8.4 | 0 | 0 | | 57.6% / 58.2% | 16.8 / 14.6 |
| rate_maxframes | pass | 0.325 | 153.7 | 0 | 0 | 3.796 | 50.4% / 47.6% | 26.1 / 26.1 |
| rate_maxframes_hostread | pass | 0.325 | 154.1 | 0 | 0 | 3.794 | 53.7% / 50.9% | 26.3 / 26.3 |
| rate_granules | pass | 0.848 | 59.0 | 0 | 0 | 3.472 | 47.2% / 46.9% | 6.0 / 6.0 |
| rate_overlap | pass | 0.642 | 77.9 | 0 | 0 | | | 21.4 / 21.4 |
| dr4_memory_base | pass | | | | | | | 24.0 / 24.0 |
| dr4_memory_slow | pass, listed latency miss | | | | | | | 32.4 / 32.4 |

The host read stream reached 34.5 MB/s (0.276 Gb/s) during full load. In
`rate_minframes` the backlog at the pins stayed at 4 to 5 frames and each
controller moved about 42,000 blocks in the window, A with 49.8% of the busy
cycles. The pair check of `dr4_memory` found 66 of 288 accept stamps
different from the base run.

| Long case | Worst / 99.9% latency (µs) at 42f0215 |
|---|---|
| long_bulk | 26.3 / 26.2 |
| long_reorder | 22.4 / 22.4 |
| long_loss | 24.8 / 24.3 |
| long_overlap | 21.6 / 21.6 |
| long_slotpressure | 24.0 / 22.1 |
| long_minframes | 3.3 / 3.3 |
| long_badfcs | 21.8 / 21.8 |
| long_striped | 19.9 / 19.9 |
| long_holes | 25.6 / 25.5 |
| long_dr3_evict_storm | 27.5 / 21.2 |
| long_trace_captures | 26.0 / 20.1 |
| long_trace_edges | 26.0 / 20.1 |

`make rate` as a single target and its report were not run at this commit;
the cases were run by name as above.
