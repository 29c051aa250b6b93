# Murphi engine pipeline model, 2026-12-20

The engine pipeline model (`murphi/pipeline.m`) was run with rumur 2025.02.02, the verifier compiled with `cc -O2 -mcx16 -pthread` on 15 threads, through `murphi/run.sh`. One rule fires per core cycle. The set and the slot flags are read at cycle 1 of the slot, the decision is made at cycle 5 and everything is written back at cycle 6, which is cycle 0 of the next slot. A sequential reference applies each decision atomically at the start of its slot, and every pipeline decision is compared with it.

## Result

| Write-back cycle | States | Rules fired | Time | Result |
|---|---|---|---|---|
| 6 (planned) | 50,644,557 | 88,935,903 | 73 s | no error, no deadlock |
| 7 (in the cycle of the next read, no forwarding) | 12 steps | | 0 s | pipeline decision differs from the sequential reference |

```
Status:

	No error found.

State Space Explored:

	50644557 states, 88935903 rules fired in 73s.
```

## The late write-back

With the write-back moved to cycle 7, slot k writes in the same cycle as slot k + 1 reads the set and the slot flags, and the read returns the old value. The shortest counterexample has twelve steps:

| Slot | Cycle | Event |
|---|---|---|
| 0 | 0 to 5 | segment of a new flow at E, allocated in way 0, opens slot 0 and merges |
| 1 | 6 | idle check of slot 0 (the idle pointer is 0) starts |
| 1 | 7 | reads the slot table while slot 0's write of the same cycle is not yet visible |
| 1 | 11 | decides that slot 0 is closed, while the reference flushes it as IDLE |

The idle flush is lost, and with it the ring entry. The same read would give a second page open for back-to-back segments of one flow. The planned engine writes in cycle 6, before the next descriptor's read in cycle 7, so no forwarding path is needed. Should the write move to cycle 7 or later, a forwarding path from the write-back register to the reads would be required.

An earlier version of the model read in cycle 0 and wrote in cycle 4. It passed with 28,834,855 states in 57 s and also failed with the write in cycle 7. The model was then moved to the engine's slot schedule.

## Cut-down

The first version kept time modulo 8 with an idle limit of 1, generations modulo 4 and sequence numbers modulo 4. It passed 54 million states in 120 s with its queue still growing. The model now keeps time modulo 2 with an idle limit of 0, generations modulo 2 and sequence numbers modulo 3 (a segment at E - 1, E or E + 1), which still reaches every collision of two flows in one set, a replacement, an eviction and an idle check of a just-touched slot.

| Version | States | Time | Result |
|---|---|---|---|
| time mod 8, gen mod 4, seq mod 4 | over 54,000,000 | 120 s | stopped |
| time mod 2, gen mod 2, seq mod 3 | 28,834,855 (cycle 4 write) and 50,644,557 (cycle 6 write) | 57 s and 73 s (122 s under load) | no error |

## Not checked

HOLD and islands, SYN and RST, pool refusals, ECC errors and the trace fields are left out, as are a second set and more than two page slots. The page bodies' later write (cycle 7) is not modelled separately.
