# Long and rate runs after the pool changes

`JOBS=4 make rate` ran the twelve long cases and the rate cases in Verilator
5.046 at ecca90d, in 31 minutes with a 495 s build. That commit is main at
288060b with the counter check's window corrected (9984ad6) and the re-armed
kind triggers of the long trace cases moved to MERGE (6a96df0). Both changes
are in the testbench and its checks, so the RTL is that of 288060b. The pool
now raises `ready` only when every ring holds its prefetched pages and serves
refills ahead of returns, which moves the start of every case, and no long
case had run since. `JOBS=4 make rate` at 4db17a8, after the report fix
below, gave every figure of this record again and exited 0, and
`JOBS=4 bash tb/top/run.sh short` at 4db17a8 passed 34 of 34. With the
mover's lane index and the DMA's chunk kind changed on main (d8618ab,
1aeac14) and merged, `JOBS=4 make rate` at af5709a gave the same verdicts and
figures to the last digit and exited 0.

Every run matches the model in every trace record, ring entry and page byte,
and every run meets the specification's 30 µs page-to-entry limit except
`dr4_memory_slow`, which misses it as listed. No case has a pool refusal, and
the counter check passes all 199 values in every run with no listed counter
miss. The two trace cases read back and matched 5 and 4 captures, with 23 and
17 planted faults caught.

| Case | Verdict | Segments | Pages | Worst (µs) | 99.9% (µs) | Counters exact / bound |
|---|---|---|---|---|---|---|
| long_bulk | pass | 6,160 | 2,192 | 26.339 | 25.930 | 165 / 34 |
| long_reorder | pass | 7,228 | 940 | 22.385 | 22.385 | 165 / 34 |
| long_loss | pass | 5,707 | 1,896 | 24.789 | 24.140 | 165 / 34 |
| long_overlap | pass | 3,333 | 453 | 21.603 | 21.603 | 165 / 34 |
| long_slotpressure | pass | 6,240 | 6,144 | 26.083 | 24.562 | 165 / 34 |
| long_minframes | pass | 10,256 | 16 | 3.772 | 3.772 | 165 / 34 |
| long_badfcs | pass | 4,616 | 866 | 23.801 | 23.801 | 165 / 34 |
| long_striped | pass | 4,485 | 1,005 | 20.148 | 20.137 | 165 / 34 |
| long_holes | pass | 3,088 | 1,024 | 25.774 | 25.755 | 165 / 34 |
| long_dr3_evict_storm | pass | 42,912 | 42,879 | 25.099 | 20.409 | 165 / 34 |
| long_trace_captures | pass | 85,824 | 85,791 | 23.946 | 19.470 | 164 / 35 |
| long_trace_edges | pass | 85,824 | 85,791 | 23.946 | 19.470 | 164 / 35 |
| rate_minframes | pass | 64,130 | 34,014 | 17.159 | 14.308 | 165 / 34 |
| rate_maxframes | pass | 1,568 | 560 | 26.153 | 26.153 | 165 / 34 |
| rate_maxframes_hostread | pass | 1,568 | 560 | 26.103 | 26.103 | 165 / 34 |
| rate_granules | pass | 4,224 | 4,096 | 6.073 | 6.052 | 165 / 34 |
| rate_overlap | pass | 6,628 | 889 | 22.467 | 22.467 | 165 / 34 |
| dr4_memory_base | pass | 288 | 192 | 26.083 | 26.083 | 165 / 34 |
| dr4_memory_slow | listed latency miss | 288 | 192 | 35.467 | 35.467 | 165 / 34 |

| Case | Window (µs) | Accepted (Mpps) | Backlog start, peak, end | Cycles per segment | Engine stalled | Payload into memory (Gb/s) | Host reads (MB/s) | A / B busy | A share |
|---|---|---|---|---|---|---|---|---|---|
| rate_minframes | 9,295.8 | 5.952 | 5, 6, 4 | 8.40 | 0 | | | 57.7% / 58.2% | 0.498 |
| rate_maxframes | 3,896.8 | 0.325 | 4, 4, 2 | 153.66 | 0 | 3.796 | | 50.4% / 47.6% | 0.514 |
| rate_maxframes_hostread | 3,897.4 | 0.325 | 4, 4, 4 | 153.68 | 0 | 3.793 | 34.63 | 53.7% / 51.0% | 0.513 |
| rate_granules | 4,023.8 | 0.848 | 4, 4, 2 | 58.97 | 0 | 3.472 | | 47.1% / 46.9% | 0.501 |
| rate_overlap | 8,790.8 | 0.642 | 0, 8, 1 | 77.89 | 0 | | | | |

No port dropped a frame in any rate window. The host read stream had 2,336
blocks checked against memory, none wrong.

## Changes against earlier runs

| Case | 42f0215 worst / 99.9% (µs) | 3042968 worst (µs) | ecca90d worst / 99.9% (µs) |
|---|---|---|---|
| long_bulk | 26.3 / 26.2 | 26.3 | 26.3 / 25.9 |
| long_slotpressure | 24.0 / 22.1 | 25.0 | 26.1 / 24.6 |
| long_holes | 25.6 / 25.5 | 25.8 | 25.8 / 25.8 |
| long_badfcs | 21.8 / 21.8 | | 23.8 / 23.8 |
| long_dr3_evict_storm | 27.5 / 21.2 | 27.8 (20.3) | 25.1 / 20.4 |
| long_trace_captures, long_trace_edges | 26.0 / 20.1 | | 23.9 / 19.5 |
| rate_minframes | 16.8 / 14.6 | 20.3 | 17.2 / 14.3 |
| rate_overlap | 21.4 / 21.4 | | 22.5 / 22.5 |
| dr4_memory_base | 24.0 / 24.0 | | 26.1 / 26.1 |
| dr4_memory_slow | 32.4 / 32.4 | | 35.5 / 35.5 |

Every other long and rate case moved by 0.5 µs or less from 42f0215.
`long_slotpressure` and `dr4_memory_base` both start with the
`slotpressure` traffic and have the same worst page, 26.083 µs (ring 9, page
9185, from frame 32 of port 3). Its frame reached the pins 8 µs after the
first frame of the case, so it lies in the first burst of traffic, where the
pool's later `ready` also moved the short `slotpressure` case from 24.6 to
26.0 µs in the refusal runs. The worst page of `dr4_memory_slow` lies in the
same burst, 11 µs after the first frame.

`dr4_memory_slow` reads 35.467 µs against its listed 35.299 µs at 06eb72d,
0.168 µs worse and inside the tolerance of 0.25 µs, so the expected-miss
check passes it and the list is unchanged. The RTL changed in several
merges between 06eb72d and 288060b, and the 0.168 µs was not traced to one of
them.

Several cases publish more pages than at 0cdbc76 from the same segments:
`long_dr3_evict_storm` 42,879 against 35,521, `long_striped` 1,005 against
685, `long_badfcs` 866 against 650, `rate_overlap` 889 against 665 and
`long_minframes` 16 against 12. A refused page open drops its segment, and
in a case without retransmissions the flow then holds or drops every later
segment, so a refusal costs a whole flow's later pages. No run here has a
refusal. The page counts of 42f0215 and 3042968 were not recorded, so
whether refusals made the whole difference, and when each count changed,
was not established. `rate_minframes` publishes 34,014 pages against 22,999
at 0cdbc76, where the bridges dropped 59 frames with the same effect.
`long_badfcs` and `rate_overlap` reach worst pages 2.0 and 1.1 µs later than
at 42f0215, and these pages were not analysed.

## Counter check window after a core reset

The listed counter misses of `dr9_resets_core` (frames +1 on every port)
were a fault of the check. The PHY model counts a frame as started at its
first preamble symbol, so its count at the release of the core reset already
includes the frame on the line. The check added that frame again and began
its window one frame late. Each port had started 27 frames at the release,
frame 26 on the line, and 52 in all. The port delivers frames 27 to 36, 50
and 51, drops 37 to 49 for overflow, and neither receives nor counts frame
26, as the receive MAC's rules require. The window now starts at the count
alone, every port predicts 12 frames and reads 12, and the four lines were
taken off `tb/top/counter_misses.txt`, which is now empty.

| Figure, each port | 288060b | 9984ad6 |
|---|---|---|
| first frame of the window | 28 | 27 |
| frames predicted | 11 | 12 |
| frames read | 12 | 12 |
| verdict | listed miss +1 | ok, nothing listed |

```
old check, list emptied:   port0.frames read 12, predicted = 11 (frames started less the read drops)
new check, list unchanged: listed port0.frames read 12, holds its prediction = 12 ... take it off the list
window with frame 26:      port0.frames read 12, predicted = 13 (frames started less the read drops)
```

The new check also failed on a copy of the run whose release count of port 2
was lowered from 27 to 26 (port 2 predicted 13). `dr9_resets_core` passed
with the corrected check and the emptied list in two runs, on 9984ad6 with
the trace change applied and at 3fe9362.

## Trace triggers

Once the evict storm's first 32 segments have taken every slot, each segment
gives an EVICT record followed by a MERGE record. The model's sequence for
the 64-times storm holds 85,824 MERGE, 85,790 EVICT and one COMPLETE record,
the last. The re-arm points of the kind captures are 29,180
(`long_trace_captures`) and 29,030 (`long_trace_edges`), and both records
are EVICT, so an EVICT trigger matches the arm record and the capture cannot
show a late trigger. The re-armed kind captures now trigger on MERGE, whose
first match is one record after each arm point. `trace_wrap` and the first
capture of `long_trace_edges` are armed before traffic, where the first 32
records are MERGE, and keep their EVICT triggers. `trace_wrap`,
`long_trace_captures` and `long_trace_edges` passed at 9984ad6 with the
change and again in this run.

## Reporting of listed misses

The first `make rate` exited with an error, because `rate_report.py` counted
the MISS verdict of `dr4_memory_slow` as a failure. `run.sh` also ran a case's
rate checks only on a PASS verdict, so the differ check of the `dr4_memory`
pair has been skipped since that case was listed. Both now treat a listed miss
as neither a pass nor a failure and still apply its checks (3fe9362). With
that change `JOBS=4 bash tb/top/run.sh dr4_memory dr9_resets_core` gave:

```
tb dr4_memory_slow: expected miss (288 segments, 192 pages, latency worst 35.467 us p99.9 35.467 us
    against 30 us, listed 35.299 us within 0.25 us at 06eb72d, 74 of 288 accept stamps differ from dr4_memory_base)
```

The report of the ecca90d outputs now ends "18 of 19 runs passed, listed
misses: dr4_memory_slow" and exits 0. It exits 1 on a copy with one verdict
changed to FAIL, and the differ check fails on a pair of identical accept
logs.

## Failed and not checked

- No case failed. `make rate` itself failed at ecca90d on the report fault
  above, and passed at 4db17a8.
- The long trace cases were not run with EVICT re-arm triggers at this
  commit. Their failure is derived from the model's records at the arm
  points, which do not depend on the later captures' triggers.
- The re-armed MERGE triggers hold only while the arm points fall on EVICT
  records. A change of timing can move them, and the capture then fails its
  coverage check rather than passing without its point.
- The counter check takes the frame on the line at `core_rst_n` rising in
  the core, while the port's first sample comes through its pointer reset a
  few receive clock cycles later. A frame that starts between the two would
  be counted in the window though the port neither receives nor counts it.
  No run has had one.
- With the pool changes the worst short case is `slotpressure` at
  26.083 µs, the same page as in `long_slotpressure`.
- Every case ran with one seed of traffic and the PHYs' fixed clock offsets.
