# Netlist smoke test and four-state run, 2026-12-21

Two release items of the specification were built: the top-level testbench
on the synthesized netlist (`make netlist`) and a four-state run of the whole
top level in Icarus (`make fourstate`). Both take the short case
`slotpressure`. *Verification*, sections "Netlist smoke test" and
"Four-state run", gives the method and what each leaves out.

## Netlist smoke test

The netlist of `make synth` (33,373 LUT4, 3,795 CCU2C, 25,587 TRELLIS_FF,
1,552 DPR16X4, 157 DP16KD, 2 MULT18X18D) was written as Verilog, simulated
with the installed Yosys cell models and the project's models, and run
through `tb_top` built with `NETLIST`. Synthesis removes the engine's monitor
ports, so the trace is taken at the trace buffer's write port with the trace
unit armed for every record, and the accept log comes from an RTL run of the
same case with the same arming.

```
reference slotpressure: passed (288 segments, 192 pages, latency worst 23.607 us p99.9 23.607 us)
netlist build: 0 s
netlist run: 56 s
netlist slotpressure: passed (288 segments, 192 pages, latency not measured), trace and entries equal to the rtl run
```

That was `make netlist` at f1a3398, with the build kept from an earlier
build of the same sources that took 731 s with three jobs. A first build
with Verilator's `-O2` for all C++ had compiled 11 of 150 files after 15
minutes and was stopped, so the netlist's C++ is now compiled with `-O1` and
`-O0`. The run simulates 782 µs at 14.5 µs/s.

Two faults were planted in copies of the netlist:

| Planted fault | Result |
|---|---|
| bit 5 of controller A's write data wired to bit 4 | `FAIL entries.txt ring 0 (part 0) line 1 differs`, first page byte `ce` against `ee` |
| write enable of page-store group 0, lane 0, row 0 inverted | passed, the case does not reach it |

## Four-state run

The first version watched every signal whose name looked like a control
signal, internal ones included, and compared the outputs with the recording
to the picosecond. It failed at 2.64 µs on a 1 ps difference, because the
PLL model rounds its edges differently in Verilator and Icarus, and it
flagged the engine's pipeline valid vectors, which are unknown for under a
microsecond after reset behind the engine's live flags. The watch list now
holds the ports of every unit and the state registers (650 signals), the
PLL's outputs are recorded and replayed, and the outputs must follow the
recording in order, a change that moved by more than 5 ps being counted.

At e548786 the run fails (281 s in all):

```
tb_fourstate: unknown from 2.620 to 2.620 us: u_core.u_ring_manager.u_dma.u_chunks.retire_ready (first x)
tb_fourstate: unknown from 3.621 to 943.559 us: u_consumer.rd_cmd_valid (first x)
tb_fourstate: unknown from 3.621 to 943.559 us: u_core.u_completion_arb.out_valid (first x)
tb_fourstate: unknown from 103.721 to 943.559 us: pin sdram_a_cs_n (first x)
tb_fourstate: FAIL 940667 samples with unknown values, 1 output differences, from 2.6 to 944.2 us, 3 output changes shifted by up to 16999 ps
```

Two causes were traced in the elaborated netlist. The page consumer steps
`fetch_ring` whenever `fetch_any` is low, and during the pointer clear
`fetch_any` reads entries that the clear has not reached, so `fetch_ring`
and everything behind it become unknown. The completion arbiter indexes
`in_valid` with `PORT_W'(int'(next) + k)`, a signed two-bit value, so ports 2
and 3 are out of range for a four-state simulator. Both then reach the
fabric's queues, and the SDRAM pins are unknown once the controllers leave
their start-up at 103.7 µs. A copy with both lines changed (not taken) gave:

| Run | Samples with unknowns | Signals and pins unknown | Output order |
|---|---|---|---|
| e548786 | 940,667 | 101 and 17 | breaks at 93.2 µs |
| copy with `fetch_ring` and the arbiter's index changed | 4,787 | 5 and 1 | breaks at 93.2 µs |

What the copy leaves is `retire_ready` for 180 ns after reset, the write
enables of page-store group 0 lanes 2, 3, 6 and 7 from 541.8 to 568.6 µs,
and controller A's data pins once at 552.3 µs. These were not traced.

In both runs the USB bridge lowers `usb_wr_n` 17 ns (one USB cycle) before
the recorded run at 87.7 µs, with no unknown value near, and from 93.2 µs the
recorded outputs no longer follow. Replaying the PLL did not change it. The
replay is open loop, so after that point the host's bytes do not fit the
bridge and the rest of the run is not the case's exchange.

The planted copy, with the trace unit's state register unreset, failed and
named the register, which the base run has known throughout:

```
fourstate planted: caught, unknown from 2.620 to 526.142 us: u_trace.state (first xx)
```

## Not run

Neither target was added to CI, and CI itself was not run with them. The
netlist build (731 s) has to follow synthesis (about 270 s in CI), which
alone passes 15 minutes. The four-state run needs about 540 s on its own
(the reference build 260 s with three jobs, then 281 s), which after CI's
460 s also passes 15 minutes; running it beside the other stages was not
tried. Both run in `make full`, which was not run as a whole. The netlist run leaves out latency, the counter check, the
domain reset checks and every scenario but `plain`.

## After the merge of main

The host side of the USB FIFO now answers the design (4c347b7), and the
branch was merged with main (f175e04), whose RTL is that of 2c0bb36 with
the arbiter's unsigned index and the page consumer's clear gate. Both
targets were run again on that RTL and once more after two RTL changes.

```
f175e04  netlist slotpressure: passed (288 segments, 192 pages, latency not measured), trace and entries equal to the rtl run
f175e04  tb_fourstate: FAIL 4815 samples with unknown values, 1 output differences, 0 USB strobe errors, from 2.6 to 949.2 us, 0 output changes shifted by up to 1 ps
eeabedf  netlist slotpressure: passed (288 segments, 192 pages, latency not measured), trace and entries equal to the rtl run
eeabedf  tb_fourstate: FAIL 1055 samples with unknown values, 1 output differences, 0 USB strobe errors, from 2.6 to 949.2 us, 0 output changes shifted by up to 1 ps
6da288b  tb_fourstate: FAIL 1055 samples with unknown values, 0 output differences, 0 USB strobe errors, from 2.6 to 949.2 us, 0 output changes shifted by up to 1 ps
```

| Commit | Unknown signals | Unknown pins | Output comparison | Netlist |
|---|---|---|---|---|
| e548786 | 101 of 650 | 17 | out of step from 93.2 µs | passed at f1a3398 |
| f175e04 | 5 of 651 | 1 | in order to the end, one false LED difference | passed, build 747 s, run 81 s |
| eeabedf | 0 of 651 | 1 | in order to the end, one false LED difference | passed, build 1,022 s (two jobs), run 96 s |
| 6da288b | 0 of 651 | 1 | in order to the end | not run again, no RTL change |

With the host answering, the USB exchange stayed in step to the end: 2,064
bytes were read and 2,230 written in the recorded order, and no output
moved by more than 1 ps. The open-loop problem of the first runs is gone.

`retire_ready` was unknown for 180 ns because `retire_entry` reads the
chunk kind RAM at `head`, and that RAM holds no reset and is unwritten
until chunk 0 commits at 2.81 µs. `retire_valid` was low throughout, so
this was only a four-state artefact. eeabedf gives the kind only with
`retire_valid`, which every use already required.

The page-store write enables came from the mover. Its take mask was
indexed with `2'(lane - int'(row_pos[1:0]))`, a signed two-bit value, so
lanes 2 and 3 of a word (and lanes 0 and 1 of the next) were read at
negative indexes. A debug run counted unknown byte enables in all 260
mover copies up to 560 µs. Every segment of the case is 6 bytes at page
offset 0, so only bytes 2, 3, 6 and 7 of a row were hit. Verilator and
synthesis wrap the index, which is why the RTL and netlist runs were right,
but a tool that follows the language's out-of-range rule would not. 37daeac
makes the index unsigned. Yosys proves the mover equal before and after
(2,525 equivalences) with the old unknown branches resolved as synthesis
resolves them, and the proof fails on a copy with a wrong index. The full
synthesis maps the two changes to 60 more LUT4 (33,700 against 33,640).

What remains is controller A's data bus from 550.068 to 556.436 µs (1,055
samples). A debug run showed unknown data only in write burst words whose
DQM is 1111, so the SDRAM takes none of it, and the controller's DQM and
commands are known throughout. The likely source, found by reading the RTL
and not confirmed by a debug run, is the page DMA's `stage_entry`: it holds
no reset, and a ring entry write sends all four 16-byte slots, with no byte
enabled in a slot not yet filled since reset. Once every slot has been
filled the data is known, which fits the 6.4 µs window. The check is not
eased for masked lanes, so the run stays a listed miss. Clearing
`stage_entry` with the rings would close it and is an RTL change not made
here.

The false LED difference was the comparison's. The recorded change falls
1 ps before the design's resets end, so only the design's side was
compared. 6da288b compares changes from 5 ps before checking starts on both
sides.

After the RTL changes the mover's unit tests (5,793 checks), the page
store's (4,637), the DMA's 12 scenarios with its four-state check, the
netlist smoke test and the 34 runs of the short top-level set (`make tb`, 1,353 s with two jobs) passed.

Not run: CI with either target, `make full` as a whole, and the planted
netlist faults on the new netlists. Place and route has not been run on
eeabedf.
