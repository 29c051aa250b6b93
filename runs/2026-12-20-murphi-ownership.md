# Murphi ownership model, 2026-12-20

The page ownership and ring publication model (`murphi/ownership.m`) was run with rumur 2025.02.02, the verifier compiled with `cc -O2 -mcx16 -pthread` on 15 threads, through `murphi/run.sh`.

## Result

| Configuration | Budget | States | Rules fired | Time | Result |
|---|---|---|---|---|---|
| ownership | 4 opens, no resets | 1,489,789 | 5,591,507 | 9 s | no error |
| ownership_resets | 3 opens, one core and one memory reset | 5,254,775 | 23,180,399 | 20 s | no error |
| ownership_resets_shallow | 4 opens, both resets, queues of one | 12,849,390 | 54,100,159 | 48 s | no error |

Times are from the last run and vary by a factor of two with the machine's load (the same runs took 7 s, 30 s and 96 s earlier).

```
Status:

	No error found.

State Space Explored:

	5254775 states, 23180399 rules fired in 20s.
```

## Runs that failed first

The first version had no budgets and checked "every closed page is retired" as a rumur liveness property. It did not finish in five minutes: the state space passed 163 million states with the queue still growing, and with the movers' queues and the close queue cut to one entry the search ended near 9.6 million states but the liveness pass, which runs on one thread, still had 6 million constraints open after 200 s. The fix was to make every run finite (a budget of page opens and of resets) and to let the deadlock check do the work of the liveness property: a rule that may fire only when every page is retired is the one allowed way for a run to end, so any other state where nothing can fire is reported. Slots, movers, pages and chunk buffers became scalarsets, the ring memory keeps only phase, page and order, page memory keeps one written bit per region, and the open of a page carries its first extent, as in the engine.

| Version | States | Time | Result |
|---|---|---|---|
| unbounded, liveness | over 163,000,000 | 300 s | time-out |
| unbounded, queues of one, liveness | 9,600,000 explored | 200 s | time-out in the liveness pass |
| budgets, deadlock check | 1,489,789 to 12,849,390 | 9 to 48 s | no error |

## Counterexamples and fixes

Each fault below was planted in a copy of the model and its counterexample read. `murphi/run.sh` plants each one again on every run and fails unless it is caught.

| Fault | Error reported | Shortest trace | Fix |
|---|---|---|---|
| DMA takes the page from the slot's table | bytes of one page copied into another page | page 1 opened in slot 1, closed, slot 1 reopened with page 0, the first page's region copied to page 0 | completion carries the page |
| discarded page returns at buffer release | page memory written while the page is not owned | island-only page 1 discarded and returned while its chunk waits for the memory, chunk lands in a free page | return after every chunk is acknowledged |
| entry sent before acknowledgements | ring entry ahead of its page's data acknowledgement | entry chunk performed while the data chunk is pending | as specified |
| consumer reads before the ring clear | consumer read a stale or cleared entry | first step after power-on | consumer waits for the clear |
| acknowledgement epoch not checked | acknowledgement for a chunk that is not sent | clear write sent, core reset, old write acknowledged after the reset | as specified |
| mover ignores `buffer_gen` | a writer owns its buffer | page closed, slot reopened, new generation's mover starts | as specified |
| generation range 2 with 3 pages | slot generation wraps onto a generation in flight | three opens of one slot before the first release | range above close queue depth + 1 |

## Not checked

Published pages with a discarded island (three regions), more than one ring, entry combining, two memory controllers, abort acknowledgements, host reads, and runs longer than the budgets were not checked. A reset of a domain while another reset of it is pending is excluded by the model's guards.
