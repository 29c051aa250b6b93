# Page opens refused with free pages

Every case but `dr4_memory_slow` was run with `JOBS=3 bash tb/top/run.sh
short` (the refusal check of *Verification*, section "Pool refusals"), first
on the RTL of 7868a6f and then after each of the two fixes below. The model
takes the pool's answers as input, so before the check these refusals
matched the model and every case passed.

## Refusals after the pool ranges are written

The testbench writes the 16 pool ranges last in its configuration and starts
traffic at once. Each write rebuilds the whole pool. The last one (ring 15)
reached the ring manager at core cycle 26,261, and the pool raised `ready`
514 cycles later, when its bitmap had been rewritten. Its 32 refills had not
started, so every ring offered no page. The descriptors that had waited
through the rebuild were decided from cycle 26,786 on:

```
tb_top: ring manager ready at core cycle 26775, 514 after the last range write
tb_top: refusal on ring 11 at core cycle 26786, 11 after ready, 525 after the last range write,
        1020 free, 1020 settled, pool state 6, 0 pages prefetched
```

14 of the 32 simulated runs had such refusals, 58 in all, 11 to 215 cycles
after `ready`, each on a ring with 1,017 to 1,020 of its 1,020 pages free.
The pool now raises `ready` only when every ring holds its two prefetched
pages or has none left (3436c86), 643 cycles after the last range write.

## Refusals in the backlog after a memory reset

With that fix `dr1_rx_reset` still failed. Its two memory resets hold the
core, and the evict-storm traffic queued in the bridges is then decided at
one descriptor every six cycles, most of them opening a page. The pool
alternated refills (four cycles) with returns (three cycles), seven cycles
per page open, so the rings' prefetched pages ran out while their bitmaps
held 974 or more free pages:

```
tb_top: refusal on ring 0 at core cycle 43004, 16100 after ready, 16743 after the last range write,
        994 free, 966 settled, pool state 5, 0 pages prefetched
```

The pool now serves a return only when no ring needs a refill (5218591).
The consumer and the DMA's discards hold their page until it is taken.

| Run | Runs failing the check | Refusals | `dr1_rx_reset` pages |
|---|---|---|---|
| 7868a6f | 14 of 32 | 117 (58 after the range writes, 59 after the memory resets) | 1,902 |
| 3436c86 | 1 of 32 | 56, all in `dr1_rx_reset` | 2,320 |
| 5218591 | 0 of 32 | 0 | 2,615 |

At 5218591 the short set had two other failures, both of the checks
themselves: `trace_wrap` triggered on the first HOLD record, and HOLD
records came only from flows that had lost a segment to a refusal, and the
listed `dr9_resets_memory_early` counter miss no longer missed. The trace
triggers now match EVICT records and the miss was taken off its list.

The later ready moves the start of every case. `slotpressure` went from
24.6 to 26.0 µs worst latency, and the listed miss `dr4_memory_slow` from
32.506 to 35.299 µs, with the worst page in the first burst after the range
writes while memory takes one write command in eight cycles. A copy with only
the later ready (3436c86) gave the same 35.299 µs, so the refill order plays
no part. The expected-miss check failed the case as worse than listed, and
the list now gives 35.299 µs.

The DMA unit testbench passes every scenario with the change. Its
`short_pages` scenario, whose engine model tries a page open in every cycle,
takes 146,928 cycles instead of 97,772, because returns now wait behind the
refills. The long cases, and the 7868a6f run with the final form of the
check, were not run; the run at 7868a6f used the check before its allowance
for two takes within 32 cycles, which no refusal there had.
