# Murphi ownership model with pending rows, 2026-12-21

The ownership model (`murphi/ownership.m`) now holds what the page DMA uses
to decide publication and buffer reuse: the completion register and its
decision against the slot's pending row, the copy of the decided range one
row per chunk, the count of extents left per slot, the settled flag, and the
registered flush pick that passes over the slot being copied. It was run
with rumur 2025.02.02 through `MURPHI_THREADS=3 make model` at de810a0, the
verifier compiled with `cc -O2 -mcx16 -pthread`.

## Result

| Configuration | Budget | States | Rules fired | Time | Result |
|---|---|---|---|---|---|
| ownership | 3 opens, no resets, mover queues of 1 | 7,704,843 | 30,070,861 | 214 s | no error |
| ownership_resets | 2 opens, one core and one memory reset | 7,577,337 | 33,109,895 | 239 s | no error |
| ownership_queues | 2 opens, mover queues of 2 | 609,806 | 2,133,834 | 20 s | no error |
| decision_unguarded | as ownership, the decision's wait removed | 7,704,843 | 30,070,861 | 241 s | no error |

The unchanged pipeline model took 50,644,557 states in 296 s on three
threads, 4 s under the run script's limit of 300 s, and its overlap fault
was caught. Every planted fault below was caught, and the script ended with
`all checks passed`.

```
pass ownership: 7704843 states, 30070861 rules fired in 214s. (214 s)
pass ownership_resets: 7577337 states, 33109895 rules fired in 239s. (239 s)
pass ownership_queues: 609806 states, 2133834 rules fired in 20s. (20 s)
pass decision_unguarded: 7704843 states, 30070861 rules fired in 241s. (241 s)
pass pipeline: 50644557 states, 88935903 rules fired in 296s. (297 s)
```

## Model size

A page holds four units and a page-store row three, so a page has a full row
and a short one, which is the smallest page in which an extent can be held,
joined and held again inside one row and also held across a row boundary.
The first extent of a prefix holds one unit or the whole page, a second
extent any length, and an island takes the last unit. With every extent
shape, four opens and mover queues of 2, the search was stopped at 600 s with
22.2 million states explored and 1.6 million still queued. With two opens,
every shape and mover queues of 1 it took 3.5 million states, against 26,023
for the model of 2026-12-20, so the shapes were cut and the budgets lowered
to three and two opens. Bytes are forgotten by the model once they are read
out of the buffer, and page memory once the page is published or returned.

## Planted faults

Each planted fault is set by a constant and must be caught on every run of
`murphi/run.sh`.

| Fault | Error reported | States | Shortest trace |
|---|---|---|---|
| flush pick takes the slot being copied | buffer released while it is being copied | 4,120 | slot 0 opens page 0 with one extent of the whole page and closes, the decision copies the full row and holds the last unit, the close record settles that row, the pick takes slot 0 and the flush reads out the extent while the full row is still to be copied |
| rows settled as soon as held, decision without its wait | completion decided while a flush of its own slot is ready | 2,529 | slot 1 opens with unit 0, decides unit 1 on the other mover and closes, the close record is taken, unit 0's completion is decided and held as a pending row, which the fault settles at once, unit 1's completion is taken and the pick takes slot 1 before it is decided |
| the earlier seven (buffer generation, page table, discard, entry early, consumer early, acknowledgement epoch, generation range) | as on 2026-12-20, the page table fault now at the copy | 2 to 48,372 | as on 2026-12-20 |

The first row was made by a copy of the model whose flush pick left out the
test for the slot being copied (`FAULT: 7`). It is the same fault as the DMA
unit testbench's mutant "pending row flushed during its own copy".

## The decision's wait

`fs_page_dma` holds a completion while a flush of its own slot is ready. No
DMA unit scenario reached that case, and removing the wait passed every
scenario. The model gives the reason. With the wait removed it explores the
same 7,704,843 states and fires the same 30,070,861 rules as with it, so the
wait never disables a step. A row is settled only when every other extent of
its closed page has been read out, so no completion of that generation is
left to decide, and the next generation cannot write the buffer before the
flush releases it. No unit scenario can therefore reach the wait, and none
was added. The DMA unit testbench now prints, per scenario, the cycles in
which a completion waits only for a flush of its own slot. At 2407e59 all
twelve scenarios pass and print 0.

The count was seen to be live in a copy of the RTL whose rows are settled as
soon as they are held (`pend_settled[decide_slot] <= 1'b1`): every scenario
passed and printed 3 to 279 such cycles (0 in `evictions`, whose pages hold
one extent). With the wait also removed from that copy, three scenarios
failed:

```
short_pages    FAIL  cycles 121360 pages 1025 published 3 ...
  cycle 121308: traffic did not finish: opened 1025 published 3 ...
small_extents  FAIL  cycles 122868 pages 300 published 2 ...
pool_refill    FAIL  cycles 102008 pages 400 published 356 ...
  cycle 95599: entry for page 69 ahead of its data (byte 204)
```

So the wait is needed only if the settled rule is weakened. It is kept, and
it cannot be tested with traffic.

## Not checked

The model takes a chunk's read-out in the step that allocates it, leaves out
the copy backlog limit and the source priorities other than flushes before
copies, and lets any settled row be picked instead of following the
round-robin order, so a row starved by the pick is not found. Islands other
than in the last unit, pages of three or more extents and a reuse of a slot
or page across a reset are outside the budgets. The pipeline model was run
again unchanged.
