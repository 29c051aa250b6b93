# Logic cells of the parsers and their flow hash

Each parser with its flow hash took about 1,900 logic cells against the
specification's 1,500 for parser and flow hash, and the counter bank another
516. The figures below come from `bash flow/area.sh fs_parser` (cells =
LUT4 + 2 × CCU2C + 2 × DPR16X4, hierarchy kept) at f8a4ec9 and at 3d426b7.

## Cause

The hash took 16 tuple bits per step. Every hash bit XORed 16 key windows,
about eleven LUTs a bit, and the 47-bit window came from a six-way mux of the
key. In the parser, every field of a descriptor that is not class 0 was
masked to zero on its way into the queue (about 190 LUTs), the checksum was
folded with two adders, and the payload and length checks compared 16-bit
values twice, once on the registered state and once on the next state.

## Fix

- The hash takes one tuple byte per step, twelve steps from the source
  address on. The byte comes from four byte lanes of distributed RAM through
  a register loaded one cycle ahead, and the key comes from a 40-bit register
  that is loaded with key bytes 0 to 4 and shifts in one byte per step from
  the unit's own 16-byte RAM copy. `fs_hash_key` sweeps key bytes 0 to 15
  into every copy after a reset and after each write to key words 0 to 3.
- The hash ends 13 cycles after the source address. A class 0 descriptor
  that is written earlier waits in its queue entry until the hash is written
  into it, 6 cycles for a 54-byte frame and 5 for a 60-byte one. Frames of 77
  bytes or more without a tag do not wait. The parser still takes one word
  per cycle and adds no cycle between frames.
- Descriptors of other classes read their fields from a queue slot written
  with the reset zeros of the frame state in the first cycle after reset.
- The word counts saturate at 7 and 31, a running remaining length replaces
  the frame byte count, the staging byte count and three 16-bit compares, the
  checksum fold is one compare, the payload decision is registered, and the
  staging write pointer and the commit share one incrementer.

| Part | f8a4ec9 | 3d426b7 |
|---|---|---|
| parser logic (LUT4 / CCU2C / DPR16X4) | 1,057 (639 / 150 / 59) | 628 (362 / 76 / 57) |
| `fs_toeplitz` | 852 (852 / 0 / 0) | 306 (286 / 0 / 10) |
| parser and hash | 1,909 | 934 |
| `fs_hash_key`, one for four parsers | 279 | 398 |
| parser and hash with a quarter of `fs_hash_key` | 1,979 | 1,034 |

The cut is 975 cells a parser, or 945 with a quarter of the key unit's
growth. The whole top with its hierarchy kept (`bash flow/area.sh fs_top`)
falls from 60,900 cells at f8a4ec9 to 57,257 at 3d426b7, where each parser
takes 623 and each hash 306. `make synth` and `make pack` pass at 3d426b7:

```
synth: LUT4 42818, CCU2C 4660 (LUT equivalent 52138 of 83640, 62.3%), DP16KD 151 of 208, TRELLIS_FF 29658, DPR16X4 1409
pack: TRELLIS_COMB    63195 /  83640  75%
```

The packed figure was 66,670 (79%) at df783c0. Full place and route was not
run. The parser placed and routed alone (the `run_unit fs_parser clk:67`
call of `flow/ooc.sh`) reaches 97.48 MHz on seed 1 and 99.76 MHz on seed 2
against the 67 MHz bar
(102 MHz in the earlier table of *Receive data path*), with 1,924
TRELLIS_COMB, 517 TRELLIS_FF and 91 TRELLIS_RAMW. Its worst path runs from
the staging write pointer through the room check and the input acceptance
into the hash register:

```
posedge clk -> posedge clk: 10.26 ns, wr_ptr_TRELLIS_FF_Q_9 -> u_hash.hash_TRELLIS_FF_Q_10
```

## Checks

At 3d426b7 `make lint` is clean, the datapath testbenches pass (toeplitz 53
checks, parser 72,991) and the 33 short top-level cases and `rate_minframes`
pass against the model with two jobs, `make model-test` passes 32 of 32 and
the planted faults are caught 3 of 3 (row 5 by the lint step of the datapath
testbenches, since a ninth RAM bit changes no result). The rate case accepts
5.952 Mpps with 8.4 core cycles per segment, no drop, no port or engine
stall. Both commits were run on `rate_minframes` and `minframes`:

| Case | f8a4ec9 worst / 99.9th (µs) | 3d426b7 worst / 99.9th (µs) |
|---|---|---|
| rate_minframes | 16.75 / 14.59 | 19.90 / 13.90 |
| minframes | 3.78 / 3.78 | 3.75 / 3.75 |

The mean page latency of `rate_minframes` (written less start in
`latency.txt`) rose from 4.81 to 4.90 µs, about the descriptor wait of
minimum frames. The worst page rose by 3.1 µs while the
99.9th percentile fell, so the worst page is taken to follow a changed
interleaving of the page DMA, which was not traced further.

The new checks were each seen to fail on a planted fault in a copy of the
RTL: two cycles per hash step stops the parser testbench through the restart
check, a key copy not redone after a write fails 5 toeplitz checks, no zero
slot fails 15 parser checks and a descriptor offered before its hash fails
42 parser checks.

Not run: the long top-level cases, the other
rate cases, full place and route and the unit testbenches other than the
datapath ones, which include none of the changed files. A key write reaches
the parsers within 17 cycles, so a hash whose source address arrives in that
time can mix both keys. No case writes the key during traffic.
