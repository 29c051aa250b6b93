# Planted faults counted by checks of behaviour

The planted-fault gate (`make mutants`, the last CI stage) puts each live row
of `tests/mutations.tsv` into its own copy of the tree and runs the row's
check there. Up to a532528 it counted any failing exit of the check as a
catch, and the datapath testbenches begin with `verilator --lint-only -Wall`.
Row 5, which widens `word_byte` in `fs_toeplitz` from `[7:0]` to `[8:0]`, was
counted as caught although only that lint step failed:

```
%Warning-WIDTHEXPAND: rtl/core/fs_toeplitz.sv:92:39: Operator ASSIGNDLY expects 9 bits on the Assign RHS, but Assign RHS's SEL generates 8 bits.
%Warning-WIDTHTRUNC: rtl/core/fs_toeplitz.sv:94:25: Operator ASSIGNW expects 8 bits on the Assign RHS, but Assign RHS's ARRAYSEL generates 9 bits.
```

## Row 5 is equivalent

The array is written from an 8-bit slice of `load_word` and read into the
8-bit `lane_byte`, so its ninth bit is always zero and never read. On a copy
with the fault, the seven datapath simulations passed (toeplitz 70 of 70,
parser 106,926 of 106,926). Yosys proved the two versions of `fs_toeplitz`
equivalent with `equiv_make`, `equiv_simple -seq 5` and `equiv_induct -seq 5`
after `memory_map` (544 of 544 cells proven). The same script left 474 cells
unproven when lane 2's read byte was inverted in bit 0. Row 5 is kept with
the status equivalent.

## Drawn replacements

`scripts/mutate.py draw --count 1` over every target file, each row committed
before it was run:

| Row | Seed | Fault | Result |
|---|---|---|---|
| 8 | 8 | `frame_d.left[16]` to `[17]` in `fs_parser`, a signal of 17 bits | does not build: Verilator lint gives SELRANGE and `read_slang` stops with "cannot refer to element 17 of 'logic[16:0]'", status unbuildable |
| 9 | 9 | `\|\|` to `&&` in the SDRAM controller's bank activation | caught by the memory testbench, live |

Row 9 stops the memory testbench at 3.97 µs on the controller's own
simulation assertion, "registered choice flags differ from the state they
copy". Row 7 ends with `sdram_a ERROR refresh with bank 0 active` from the
SDRAM model and `35 passed, 2 failed`.

## Gate

Each check now has its lint and build steps listed in the script, and a copy
runs them alone before its check: `scripts/lint.sh` for every RTL check, the
datapath testbenches' own lint for theirs, and the model's build with
`-Werror` for the model tests. The constraints check has none. A live copy
that fails these steps is reported apart and fails the gate. The gate then
needs at least three distinct live faults caught by a check, one of them in
`constraints/` or `flow/`. A row with an unknown status stops the script.
The live rows run three at a time.

| | a532528 | adc8a3e |
|---|---|---|
| Live rows | 3, 5, 7 | 3, 7, 9 |
| Counted as caught | 3, row 5 by lint | 3 by a check of behaviour, 1 in the constraints |
| `make mutants` | 30.3 s | 33.2 and 38.7 s |
| CI's mutants step alone | 32 s | 35 and 36 s |

The times are of this machine beside other work, so they vary by a few seconds. CI recorded 63 s for the
stage at 28152d4, run after the top-level testbench.

```
mutant 3: constraints/fs_top.lpf:113 constant_plus_one -> caught by 'python3 scripts/check_constraints.py'
mutant 7: rtl/proto/fs_sdram_ctrl.sv:361 ne_to_eq -> caught by 'bash tb/unit/mem/run.sh'
mutant 9: rtl/proto/fs_sdram_ctrl.sv:630 or_to_and -> caught by 'bash tb/unit/mem/run.sh'
mutant: 3 live faults caught by a check of behaviour, 1 of them in constraints or flow settings
mutant: 3 passed, 0 failed
```

Each rule was seen to fail on a table written for it and passed to the
script with `--table`:

| Table | Output | Exit |
|---|---|---|
| rows 3, 5 and 7 live, as at a532528 | row 5 fails lint or build, 2 caught | 1 |
| rows 5, 6 and 8 live | all three fail lint or build, 0 caught, no constraints fault | 1 |
| rows 7, 9 and an `fs_mem_fabric` fault live | 3 caught, no constraints or flow fault | 1 |
| rows 3 and 7 live | 2 caught | 1 |
| row 7 twice and row 9 live | 2 distinct faults caught, no constraints fault | 1 |
| row 9 with the status `alive` | "row 9 not understood" | 1 |

The gate of a532528 counted rows 5 and 8 as caught and passed the table
without a constraints fault.

## Not checked

The full CI suite was not run, because no file that its other stages read
changed. The lint and build steps run before a check cover the project lint
and the checks' separate lint and model build, not the simulators' own
builds inside the memory, receive port and datapath checks. A copy that
passes lint but fails one of those builds (Icarus in the receive port's
four-state run, for example) would still count as caught. No model fault
that fails its `-Werror` build was planted to see that step fail. Row 3 is
the only fault in constraints or flow settings, so the gate fails if the
line it plants is regenerated away.

`constraints/fs_top.lpf` is written by `scripts/pinplan.py`, and the
constraints check compares it with a fresh copy. Row 3 is caught three ways
(`rgmii_txd[14] located twice`, `rgmii_txd[13]: no LOCATE` and the file
differing from the generator's), but the comparison alone would catch any
edit of the file, whatever its effect. The generator is not a target file.
