# Counter bank equivalence by induction

`make formal` compares `fs_counter_bank` with its earlier implementation.
Until 7868a6f it was a bounded model check with the counts narrowed to 12 to
16 bits, and it failed: the engine task (12 counters, two-bit increments,
depth 26) reached depth 15 when it was stopped at 900 s (3c6ee7f), and the
receive port task took 621 s. A bounded check of that depth also ends in the
second turn of the bank, long before a full-width low part wraps or a high
word is non-zero.

## Fix

The check is now a k-induction (`mode prove`, `smtbmc` with Yices, depth 2),
which holds for runs of any length. The step of an induction starts from any
state that meets the assertions, and the first such run failed at once: two
states with equal answers so far but different counts, or a low part about
to wrap twice between visits, are not reachable but meet the answer check.
`tb/formal/counter_bank/equiv.sv` therefore asserts invariants that tie the
two banks together, and they are proved with the answers:

| Invariant | Why the step needs it |
|---|---|
| each counter's count is equal in both banks (the bank's high part, if its turn has come since the reset, plus its carry, above its low part; the reference's total, if filled, plus its part count) | a read of an unread counter would differ |
| the held high words are equal | a high-word read returns the held word |
| the turns are equal and below N, and the reference's filled flags are the counters whose turn has come | the counts are formed from these |
| a low part whose carry is set holds less than the largest increment times the cycles since its turn | it cannot wrap a second time before its turn |
| a part count of the reference holds at most the largest increment times the cycles since its turn | it cannot overflow |

The first induction ran with the narrowed widths of the bounded check and
failed on the answers with no invariant broken: the reference's read widens
its sum to 48 bits before it wraps, so a 12-bit count carries into bit 12 of
the low word (0x1002 in the reference against 0x002 in the bank), where the
bank's count wraps. The two banks agree at 48 bits, the only width that a
unit uses, so every task now runs at 48 bits with the parameters of one
unit's bank, and the increments are no longer narrowed. The planted task
leaves the invariants out (`INVARIANTS=0`), and the run script wants it to
fail on `answers_match`, the answer check.

## Results

`make formal` at de810a0, with the basecase and the induction of each task
running side by side:

| Task | N | INC_W | Result | Time |
|---|---|---|---|---|
| rx_port | 13 | 3 | PASS | 174 s |
| engine | 12 | 13 | PASS | 136 s |
| parser | 9 | 3 | PASS | 79 s |
| ring_manager | 10 | 5 | PASS | 107 s |
| consumer | 6 | 12 | PASS | 20 s |
| mover | 5 | 3 | PASS | 13 s |
| trace | 3 | 4 | PASS | 5 s |
| page_store | 3 | 2 | PASS | 4 s |
| planted | 5 | 3 | FAIL on `answers_match` at step 3 | 1 s |

```
formal planted: FAIL as expected in 1 s
formal: 9 passed, 0 failed
```

At 5500b5c, with the invariants not yet separable, the same eight proofs
passed in 8 to 251 s (engine 251 s, rx_port 227 s) while other jobs loaded
the machine, and the planted task failed first on the held word's invariant,
which the run script counted as a failure. That is why the planted task now
runs without the invariants.

## Seen to fail

The planted bank reads the high part of a counter in the cycle of its first
turn and fails at step 3. A copy of the bank whose carry flag keeps only the
last wrap between two turns (`carry[i] <= sum[LOW_W]`) passed the basecase
of the engine task and failed its induction on the count invariant in 3 s,
which sby reports as UNKNOWN and the run script counts as a failure. A run
that stops with an error also fails: labelled assertions inside a loop made
yosys stop, and all nine tasks were reported as ERROR and failed.

## Not checked

The proof covers the eight parameter sets of the units and no other, and
counters kept outside these banks are not covered. The times are from one
run on a shared machine and were not repeated.
