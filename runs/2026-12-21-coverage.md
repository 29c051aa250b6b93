# Line coverage of the synthesized RTL

The specification's release checks need the top-level testbench, short and
long cases merged, to reach 90% of the lines of the RTL that synthesis reads
for the device. `make coverage JOBS=4` builds `tb_top` with Verilator 5.046's
`--coverage-line` and the FPGA side of the wrappers, runs the long and short
cases through it and merges their data with `verilator_coverage`
(*Verification*, section "Line coverage"). The branch was first brought up
to the RTL of 288060b by a merge (de7f7d7). All runs used four jobs on a
shared machine.

Commands:

```
JOBS=4 bash tb/top/run.sh short                 # de7f7d7 and 2ad134c, ASIC side, as CI
make coverage JOBS=4                            # de7f7d7, edb7b80, 2ad134c
JOBS=4 bash tb/top/run.sh long_trace_captures long_trace_edges   # de7f7d7, ASIC side
python3 tb/top/coverage_report.py build/coverage/tb ...          # the failure checks below
```

## Short set after the merge

At de7f7d7 the short set passed 36 of 36 on the ASIC side, `registers` (100
register checks) and `retransmit` included, in 15 min 10 s, of which 9 min
42 s was the build. At 2ad134c, with `pool_exhaustion` added, it passed 37
of 37 in 17 min 29 s (build 11 min 14 s). The three cases that this branch
adds take 39 s (`registers`), 30 s (`retransmit`) and 28 s
(`pool_exhaustion`) of simulation, about 25 s of the set's time with four
jobs, so CI's short set grows by well under a minute on its 8 minutes.

## Long trace cases

The first coverage run (de7f7d7) failed `long_trace_captures` and
`long_trace_edges`, and the same two failed on the ASIC side:

```
FAIL capture 1 (kind wrap rearm): the capture does not show kind, wrap: status {'armed': 0,
     'triggered': 1, 'done': 1, 'wrapped': 1}, trigger 29180, arm 29180
FAIL capture 1 (kind overwrite rearm): the capture does not show kind, overwrite: ...
     trigger 29030, arm 29030
```

Since 06eb72d their kind captures trigger on EVICT records. In the evict
storm EVICT and MERGE records alternate, so a re-armed EVICT trigger falls
on the record at the arm point or the one after it, depending on the cycle
of the arm write, and here it fell on the arm point, which the check does
not count as a trigger after it. The long trace cases now run on a trace
storm, the evict storm with every 16th segment of port 0 followed by a
duplicate, and their kind captures trigger on its DROP records, one in
about 1,800 (5245db2). Both passed at 2ad134c.

## Cases for unreached function

The data of de7f7d7 (the report refused that run, and its figure was taken
with the case check set aside) left three groups of lines that a user relies
on, and each got a case:

| Lines | Function | Case |
|---|---|---|
| `fs_engine` 912-913 | DROP NO_PAGE on a refused page open | `pool_exhaustion` (031bd5f) |
| `fs_hash_key` 69-73 | a key write during the bank copy restarts it | `hash_key_write`, third key as two commands back to back (7718c87) |
| `fs_usb_bridge` 141-143 | a byte refused by the FIFO chip is driven again | `registers` with FIFO stalls, 282 bytes refused (c71c663) |

`pool_exhaustion` first failed at edb7b80 with `pool_empty_takes 800;
tb_errors 800` while the model comparison passed. Its segments after a
refused open are held as islands, whose pages the DMA discards (about 800),
and the pool check counted only the consumer's returns, so every take after
a discard was reported as a take from an empty pool. The check now counts
every return at the pool's own input (5c67443), and the case passes with
296 refusals, 295 of them judged, none with a settled free page.

## Results

`make coverage JOBS=4` at 2ad134c passed 49 of 49 cases (48 simulations and
the self-test) in 39 min 11 s, the build 13 min 37 s of it:

```
49 passed, 0 failed
coverage: passed, line coverage 99.6% (3639 of 3652 lines, 48 cases)
```

| Run | Lines | Hit | % | Cases |
|---|---:|---:|---:|---|
| bcbd153, RTL of 7868a6f | 3,575 | 3,552 | 99.4 | 47 of 47 |
| de7f7d7, after the merge | 3,652 | 3,631 | 99.4 | 46 of 48, the two long trace cases failed |
| 2ad134c, with the new cases | 3,652 | 3,639 | 99.6 | 49 of 49 |

Files below 100% at 2ad134c (the whole table is in *Line coverage results*):

| File | Lines | Hit | % |
|---|---:|---:|---:|
| rtl/core/fs_page_dma.sv | 426 | 425 | 99.8 |
| rtl/core/fs_page_pool.sv | 149 | 148 | 99.3 |
| rtl/proto/fs_host_regs.sv | 167 | 163 | 97.6 |
| rtl/proto/fs_rgmii_rx.sv | 105 | 101 | 96.2 |
| rtl/proto/fs_sdram_ctrl.sv | 428 | 426 | 99.5 |
| rtl/proto/fs_speed_bridge.sv | 157 | 156 | 99.4 |

The 13 unreached lines are five `default` arms of state machines whose
registers take only the listed states, four case items of `arg_bytes` in
`fs_host_regs` that end in `return` and that Verilator records no hit for,
and the four error paths listed below. The lines measured are those of
`rtl/core`, `rtl/proto` and `rtl/wrap/fpga`. Excluded are `fs_pkg`, `fs_pll`
and `fs_rgmii_tx` (no procedural line), the FPGA sides of `fs_clock_div`,
`fs_clock_gate` and `fs_pulse_sync` (not instantiated by `fs_top`), four
functions evaluated at elaboration, 7 lines under `` `ifndef SYNTHESIS``,
and the ASIC side of every wrapper, which the device does not get.

## Failure checks

Each was run on the data of 2ad134c and ended with status 1:

```
$ python3 tb/top/coverage_report.py build/coverage/tb --minimum 99.9
coverage: FAILED, line coverage 99.6% (3639 of 3652 lines, 48 cases) is under 99.9%
# the lines of fs_trace.sv removed from every coverage.dat
coverage: FAILED, rtl/proto/fs_trace.sv has no line in the data and is not listed in .../coverage_exclude.txt
# the coverage.dat of bulk removed
  bulk: no coverage data
coverage: FAILED, 1 of 49 cases failed or left no data
```

The run of de7f7d7 also ended `make coverage` with `Error 1` on its two
failed cases, after printing `coverage: FAILED, 2 of 48 cases failed or left
no data`. A missing `verilator_coverage` was not tried.

## Not run or not reached

* The unit testbenches were not built with coverage, so no figure with them
  merged was made.
* `fs_rgmii_rx` 117 and 125 (a first preamble byte other than 0x55, RX_DV
  falling inside the preamble) and 153 (a clock stop while the MAC discards
  such a frame) are not reached at the top level. They need two more
  port-file flags in the PHY model, the model's reader and the counter
  check.
* `fs_sdram_ctrl` 162 (beats with no head after a memory-side reset) is not
  reached by the memory resets of `dr1_rx_reset` and `dr9_resets`.
* The rate set and the full-device runs were not run.
