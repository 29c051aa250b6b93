# fechter-proto

Receive steering subsystem of a SmartNIC ASIC, written as SystemVerilog ASIC
RTL, and its FPGA prototype on a Lattice ECP5 LFE5U-85F-8BG554. Four RGMII
gigabit ports feed parsers and a Toeplitz flow hash, a reassembly engine joins
each TCP flow's in-order payload into 4 KB pages in a banked partial-page
store, and a page DMA writes the pages to per-ring pools in two SDR SDRAMs
and publishes a ring entry for each. A bit-exact C++ model of the steering
decisions checks every page byte, ring entry and trace record.

## Layout

| Path | Contents |
|---|---|
| `rtl/core` | the subsystem (ASIC RTL, no FPGA primitive) |
| `rtl/wrap/asic`, `rtl/wrap/fpga` | SRAMs, synchronizers, dual-clock FIFO, clock gate and divider, each with both sides |
| `rtl/proto` | FPGA top level, PLL, reset controller, MACs and speed bridges, memory fabric and SDRAM controllers, page consumer, trace unit, USB host bridge |
| `model` | bit-exact model, traffic generator, model unit tests |
| `murphi` | protocol models |
| `tb` | unit testbenches, top-level testbench, PHY, SDRAM and USB models, simulation models of the FPGA cells, netlist and four-state runs, formal checks |
| `tests/cases` | traffic written by the generator; `tests/mutations.tsv` the planted faults |
| `constraints`, `flow`, `scripts` | pin constraints and their generator, synthesis, floorplan, place and route, sign-off checks and interface budgets |
| `doc` | specification, starting at `doc/index.rst` |
| `runs` | records of the runs that decided something |

## Build and test

The tools are Yosys 0.69 with its built-in SystemVerilog frontend,
nextpnr-ecp5 0.11.1, ecppack, Verilator 5.046, Icarus Verilog 13, g++ and
Python 3; rumur is needed for the protocol models, sby with Yices for the
formal check and rsvg-convert for the placement pictures. `build/` holds
every product and can be a link to a cache folder. Stages are redone when
the content of their inputs changes.

| Command | What it does |
|---|---|
| `make test` | the CI suite: lint, constraints, model unit tests, unit testbenches, the top-level testbench on the short cases, synthesis, pack, the receive port netlist run, planted faults |
| `make model` | protocol models (rumur), outside CI |
| `make formal` | induction proof of the counter bank against its earlier implementation, outside CI |
| `make ooc` | each unit placed and routed alone, out of context |
| `make seeds` | full place and route on seeds 4, 1, 2 and 3 side by side, with the floorplan and bitstreams |
| `make signoff SEED=n` | hold and clock-crossing checks on a routed seed |
| `make rate` | the long top-level cases and the full-length rate runs, with their report |
| `make coverage` | line coverage of the synthesized RTL over the short and long cases, with its per-file table, failing under 90% |
| `make netlist` | the synthesized netlist with the installed Yosys cell models through the top-level testbench on one short case |
| `make rx-netlist` | the top-level testbench on `bulk` with the four receive ports synthesized alone and the rest as RTL (CI) |
| `make fourstate` | the whole top level in Icarus on one short case, failing on an unknown output pin or control signal after reset |
| `make full` | every full-size result from committed files: `test`, `model`, `ooc`, `seeds`, `rate`, `coverage`, `netlist`, `fourstate` and sign-off of every seed |

`bash .ci/run` installs what CI needs and runs `make test`. Waveforms of a
case are written with `TB_TRACE=1 bash tb/top/run.sh <case>` (FST of the
design under test, *Verification*, section "Waveforms"). The interface
budgets of a routed seed come from `python3 scripts/io_budget.py
build/pnr/seed2`.

On this machine (15 cores) `bash .ci/run` passed from a clean clone with an
empty HOME in 835 s at commit fe8c3e5: lint 11 s, model tests 21 s, unit
testbenches 313 s, the top-level testbench (38 short cases and the
self-test) 743 s, of which its build took 632 s, beside synthesis 360 s,
pack 23 s and the receive port netlist run 109 s, then planted faults 60 s.
The same suite without the netlist run took 467 s at 9324c2b on the
machine before it.

Bringing the prototype up on a board is described in *Bench bring-up*
(`doc/bench.rst`). It gives the board settings that the design assumes (PHY
receive and transmit delays off, 1000 Mb/s, the USB FIFO chip in synchronous
245 FIFO mode), builds the bitstream with `make synth`, `make pnr` (seed 2 by
default) and `make signoff`, loads `build/pnr/seed2/fs_top.bit` over JTAG,
and lists the host's command bytes, the registers to read after power-up
with their expected values, the PHY reset, the configuration writes in the
testbench's order, and the counters, ring indexes and ring entries that show
traffic. The top-level case `bench` checks these reads in simulation. None
of the steps has been run on hardware.

## Status

Each figure names the commit it comes from. The full-device figures are of
a532528, whose RTL is that of main; the later commits change testbenches,
scripts and documents, not the RTL or the flow's inputs. The one flow
script changed, `flow/synth.sh`, takes a top and an output folder from
c11337c, and its default synthesis of fs_top gave the same cell counts.

| Item | State | Figure |
|---|---|---|
| Full place and route, release condition | met, thin on seed 2 | seeds 4, 1 and 2 route and meet every clock: core_clk 54.27, 59.33 and 50.65 MHz (margin 8.5%, 18.7% and 1.3%; seed 2 is the flow's default), mem_clk 133.4 to 139.1, receive clocks 142.0 to 197.7, usb_clk 115.5 to 130.9, router2 in 57 to 75 iterations, with the floorplan of 2c0bb36 (a532528). Seed 3 did not route (least 7 overused wires at iteration 576, stopped at 1,200). At 1aeac14, whose RTL differs only in the host register block, all four seeds met (core_clk 54.75 to 58.48). `runs/2026-12-21-pnr-hostread.md`, `runs/2026-12-21-pnr-final.md` |
| Hold and clock crossings | met on every routed seed | 99,605 register inputs, worst slack 59 ps on seeds 4, 1 and 2 after an assumed 300 ps clock skew; 196 crossings and 102 input pins (`rst_btn_n` and `mdio` asynchronous), none failing (a532528). The crossing table of *Timing closure* is generated from seed 2 |
| Floorplan | applied | ten regions, every block RAM constrained with at least 8% of its sites spare, checked before routing (`doc/floorplan.rst`). Overuse at router2 iteration 20 fell from 258 and 520 wires without it (7868a6f) to 154 to 187 on the routed seeds, and the hotspot's share from 81% and 96% to 10% to 15% (a532528). Seed 3's overuse sat at the right edge, where SDRAM controller A's logic met the trace rows |
| External interface budgets | met, on assumed part figures | worst margins in ns: RGMII receive setup 0.29 and hold 0.50 with the PHY delay off, transmit 0.60, SDRAM read setup 0.93, write setup 1.92, first write word 1.88, USB output setup 1.09, input setup 1.13, input register to the bridge logic 2.05 (seed 2; 2.19 and 2.56 on seeds 1 and 4), MDIO read 123.26 (a532528). Every USB, SDRAM and RGMII pin leaves or enters through its I/O-cell register, checked in `make pack` |
| Units out of context | met but one | `make ooc` at df98e14, each unit alone against a third above its clock (67 MHz for core_clk, 167 for mem_clk and the receive clock, 80 for usb_clk): engine 78.5 MHz, parser 77.7, mover 83.3, page store 79.7, ring manager 72.8, page consumer 95.5, trace 99.6, host registers 150.1 (139.2 at a532528), MDIO 183.3, receive port 242.4 receive and 79.9 core (seed 2), SDRAM controller 206.7 memory and 268.8 core, host bridge 126.4 usb and 253.7 core (bf3489d). The memory fabric reaches 123.6 MHz on core_clk but 161.6 on mem_clk, short of 167. At 1aeac14 the two units it changes were timed again: mover 77.9 MHz, ring manager 68.6, the latter only 2% above its 67 MHz |
| Synthesis | fits the device | 33,665 LUT4, 3,795 CCU2C, 1,560 DPR16X4, 157 of 208 DP16KD, 25,421 flip-flops; 52,962 LUT cells after packing, 63% (a532528) |
| Top-level testbench, short cases (CI) | met | 38 of 38 cases and the testbench self-test pass; every case matches the model exactly (every trace record, ring entry and page byte), meets the 30 µs page-to-entry latency and passes the counter check with no listed miss and the pool refusal and host read checks (fe8c3e5, RTL of a532528) |
| Page-to-entry latency against the specification's 30 µs | met in every short, long and rate case but one | worst long case `long_bulk` 26.3 µs (99.9th percentile 25.9), `rate_maxframes` 26.2, `long_slotpressure` and `dr4_memory_base` 26.1, `long_holes` 25.8, `long_dr3_evict_storm` 25.1 (ecca90d, RTL of df98e14, and again with the RTL of 1aeac14 at af5709a, identical). `dr4_memory_slow`, with memory slowed on purpose, is a listed miss at 35.5 µs. `runs/2026-12-21-long-and-rate.md` |
| Top-level testbench, long cases and rate runs | met | 12 of 12 long cases and 7 rate runs match the model, with no pool refusal and all 199 counter values passing (ecca90d, af5709a). 64-byte frames at 5.952 Mpps on four ports, 8.4 core cycles per segment, engine never stalled, no drop; maximum frames with 3.796 Gb/s of payload into memory, controller A 51.4% of the busy cycles; 512-byte granules 3.472 Gb/s; host reads at 34.63 MB/s during full load with 2,336 blocks compared with memory, none wrong. The two long trace cases, now on the trace storm, passed again at eee79c2 with 5 and 4 captures matched and 23 and 17 planted faults caught |
| Pool refusals | met | every refusal is checked against the pool's state at the ports (range counts, takes and returns); before the fix 14 of 32 runs refused opens with free pages, none since (5218591), `runs/2026-12-21-pool-refusals.md`. A planted refusal fails the check |
| Host reads | checked | every host memory read through the USB bridge, in the rate runs and the short cases that read, is compared with the SDRAM model's contents (b1a2e31) |
| Host read across a core reset | met | `core_reset_read` sends a core reset, 0 to 32 zero bytes and a four-block read in one batch, so that the read's first request lands from the 17th quiesce cycle to 13 cycles past the release: all 33 points answer with memory's data and IDENTITY (7d6c16c, RTL of a532528). With the host register block of c4d834d, points 10 to 19 got no reply within 100 µs; a copy that does not take the epoch again for a later block fails points 0 to 9 with a block asked for twice. The top-level port checker also checks that the fabric refuses host read commands and beats in a core reset, and reported `host memory read: command taken, core reset 1` on a copy of the fabric whose host read port is ready during a core reset |
| Flow hash key written during traffic | met | two key banks per parser; a frame keeps the bank it started with, and `hash_key_write` writes the key during traffic and matches the model (6e5fc36) |
| Memory domain restart | met | a memory reset of a powered SDRAM waits 16 cycles, then precharges, refreshes and sets the mode; `dr9_resets_memory` worst latency across the outage 117.9 → 25.1 µs, no drops (`runs/2026-12-21-memory-restart.md`) |
| Frames lost at resets and clock stops | met | CR-2, CR-3, frames between a host port reset's quiesce and release, and the frame at a core reset's release are each counted exactly once; receive port unit bench 261 checks, 6 of 6 mutants caught (2cf39fe), `runs/2026-12-21-rx-port-drops.md`. The counter check's window after a core reset now starts at the frame on the line, and `dr9_resets_core` passes with no listed miss (9984ad6) |
| Line coverage | met | the short and long cases reach 3,639 of 3,652 lines of the synthesized RTL, 99.6% against 90% in 49 cases (c04eb43, the same figure as at 2ad134c), per file in *Line coverage results* (`doc/coverage.rst`, generated). 5 unreached lines are state machine defaults, 4 are case items ending in `return` that Verilator does not mark, 4 are receive and SDRAM error paths no case reaches. The unit benches' coverage was not measured. `runs/2026-12-21-coverage.md` |
| Netlist smoke test | met | the netlist of `make synth` with the installed Yosys cell models runs `slotpressure` with traffic on four ports and matches the model and the RTL run in 480 trace records and 192 entries (eeabedf, RTL of 1aeac14, and again at c1523fa); build 1,022 s, run 69 to 96 s, so it is not in CI. `runs/2026-12-21-netlist-fourstate.md` |
| Receive port netlist run (CI) | met | `fs_rx_port` synthesized alone with the options of `flow/synth.sh` (762 LUT4, 690 flip-flops) in place of the four ports, the rest as RTL: `bulk` matches the model, all 199 counters pass and every frame reaches the core (ad1384d); 93 s on 15 cores. On a copy of the speed bridge whose Gray-to-binary call reads one bit past the pointer code, which every Verilator run passes, every frame was dropped as an overflow and the run failed. `runs/2026-12-22-port-faults.md` |
| Four-state run | listed miss | Icarus runs the whole top level on `slotpressure` and fails: SDRAM A's data pins are unknown from 550.1 to 556.4 µs (1,055 samples), only in write words whose four byte masks are high (6da288b). Every other output pin and the 650 watched ports and state registers stay known after reset. A planted unreset trace state register is caught. Not in CI (1,400 to 2,500 s) |
| Protocol models | met within their budgets | ownership with the DMA's pending rows and registered flush pick 7.7 M states in 214 s, with resets 7.6 M, pipeline 50.6 M states; 9 planted faults caught (de810a0), `runs/2026-12-21-murphi-ownership.md` |
| Counter bank equivalence | proved | k-induction at 48 bits for every unit's parameters, 8 of 8 tasks pass in 4 to 174 s, the planted task fails (de810a0), `runs/2026-12-21-counter-equivalence.md` |
| Trace readback through the USB bridge | met | 10 captures decoded and matched to the model field by field (6b8b1dc), again in `long_trace_captures` and `long_trace_edges` (trace storm, eee79c2), `runs/2026-12-20-trace-readback.md` |
| Counters of every unit | met | 199 values read over USB and predicted in every case, exact or within a stated bound; `tb/top/counter_misses.txt` is empty (9984ad6). The counter bank has its own testbench written from the register map and an induction proof against its earlier implementation |
| Single-domain resets | met | core, memory, USB and each receive port reset alone in mid-traffic, each with an access in the first cycles after the release; a checker in every port finds no transfer taken in reset (8b903eb), `runs/2026-12-20-domain-resets.md` |
| Receive clock loss | met | ports 0 and 3 stopped mid-frame and between frames at ±100 ppm, ports 1 and 2 one and two edges after a first byte; one drop per lost frame (2cf39fe) |
| Flow-table ECC injection | met | single and double errors in data and check bits both ways: 4 corrected, 4 uncorrectable, equal to the model (4c15c97) |
| MDIO master | met | clause 22 reads, writes, a PHY that does not answer, a command while busy and the PHY resets checked against two PHY models (417dfa7), `runs/2026-12-20-mdio.md` |
| Power-on reset of SCRATCH | met | the `mdio` case writes SCRATCH before its power-on reset and reads 0 after it (8d4ef03); a host register block whose SCRATCH has no reset fails with `SCRATCH after a power-on reset reads c35a69f0`, `runs/2026-12-22-port-faults.md` |
| Model unit tests | met | 32 of 32 hand-worked cases (CI) |
| Unit testbenches | met | counter_bank, datapath, dma, engine, mem, rx_port, trace, usb and wrap all pass (a532528) |
| Planted faults | met | 3 live faults caught by a check of behaviour against the 3 required, one of them in the pin constraints (rows 3, 7 and 9 of `tests/mutations.tsv`). A copy that fails only lint or build is not counted and fails the gate. The widened hash lane byte (row 5) is recorded as equivalent and the drawn parser bit select outside its signal (row 8) as unbuildable (adc8a3e), `runs/2026-12-21-planted-faults.md` |

## Known issues

1. **LUT use is above the specification's estimate**: 52,962 LUT cells
   after packing against 43,200 (a532528), and 157 block RAMs against 152.
   With the hierarchy kept the engine without its flow table is about 9,800
   cells against 7,000, the ring manager and page DMA about 6,900 against
   3,900, and each parser with its hash about 1,450 against 1,500; the page
   consumer (1,300) has no estimate (603b9d2). The six extra block RAMs hold
   the engine's page bodies and generations.
2. **The floorplan constrains block RAMs only.** Under the static placer a
   region with every cell constrained did not legalise within 30 minutes,
   and the analytic placer did not finish its first iteration in 35 minutes,
   so only block RAMs are placed in regions and the logic gathers around
   them. The movers and usb regions constrain nothing. The release closure
   rests on this floorplan: without it seeds 3 of 7868a6f and 3 and 4 of
   3f03e1b did not route. With one spare RAM site in a region, the first run
   of df98e14 lost a RAM outside the engine and store regions on seeds 2 and
   3, which now keep at least 8% spare (`runs/2026-12-21-pnr-final.md`).
   Seed 3 of a532528 did not route: its overuse sat at the right edge, where
   SDRAM controller A's unconstrained logic was drawn into the trace rows
   (`runs/2026-12-21-pnr-hostread.md`), and no fix was tried. The
   quarter-row movers that were built to cut the movers' wires at the store
   were not taken, because the floorplan closes the device without them.
3. **Core and memory paths**: core_clk keeps only 1.3% on seed 2, the
   flow's default, and 8.5% and 18.7% on seeds 4 and 1 (a532528), where
   1aeac14 kept 9.5% to 17.0%. The worst path is the page DMA's decision
   into its flush pick (19.75 ns on seed 2, 18.43 on seed 4), then the pool
   bitmap read into the DMA's ring index (16.86 ns on seed 1) and a mover's
   byte enables into a store group; the ring manager alone keeps 2% above a
   third over its clock. Its figures swing by seed, not by the RTL change
   between the two runs. The fabric alone reaches mem_clk 161.6 MHz, short
   of a third above 125, on the controller's path from `cand` to
   `turn_next` (6.19 ns, df98e14); in the full device mem_clk keeps 6.7%
   (seed 2) to 11.2% (a532528). The page DMA
   defers a completion while a flush of its own slot is ready; the ownership
   model shows that this wait never disables a step, and no unit scenario
   reaches it. The `small_extents` scenario's cycles vary by up to 10% with
   the decision timing and are not bounded.
4. **Latency margin is thin in the large-frame cases**: `long_bulk` 26.3 µs,
   `long_slotpressure` and `dr4_memory_base` 26.1, `long_holes` 25.8 and
   `rate_maxframes` 26.2 against 30 (288060b). Reading and moving a maximum
   frame are serial (7.1 + 6.6 µs) where the budget counts 8.6 µs for both,
   and the completion then waits about 6 µs for the DMA
   (`runs/2026-12-20-latency-cause.md`). The pool's later ready moved the
   worst page of the `slotpressure` traffic from 24.6 to 26.1 µs, in the first
   burst after the range writes. `dr4_memory_slow`, with memory slowed on
   purpose, is a listed miss at 35.467 µs against its listed 35.299 µs.
5. **Latency is not judged across domain outages**: pages whose interval spans
   a memory or core reset are reported apart and not counted
   (`dr9_resets_memory` 25.1 µs across the outage since the short restart,
   `dr1_rx_reset` 14.9 µs over 1,990 pages at 4db17a8), and `dr9_resets_core`
   drops 13 frames a port to bridge overflow while the rings are cleared. A
   memory reset without the quiesce (a power-on or clock loss) leaves the
   write stream out of step with the controllers, which the reset plan does
   not cover.
6. **Memory has no command-rate margin under minimum-frame evictions**:
   entries combine about 1.5 per write where the budget assumes four, and a
   controller sees an access about every 21 memory cycles in
   `long_slotpressure` (84dc3ee), the saturated rate. The memory fabric's
   write stall register has no unit test, and a core reset clears it.
7. **Counter check**: the listed misses are gone (`tb/top/counter_misses.txt`
   is empty at 9984ad6), after the window of `dr9_resets_core` was found to
   start one frame late. After a memory reset, blocks written again, writes
   lost and stale acknowledgements have no defined value and are excluded,
   and SDRAM blocks and refreshes are checked against ranges. Stalled-cycle
   counters are checked against the elapsed cycles only. A page returned
   twice or outside its ring sets its bit (*Ring manager and page DMA*,
   section "Page pool") and is counted in the ring manager's 0x130 with every
   other return, but leaves the free count alone. Fabric reads dropped by a
   memory reset and host commands cut by a USB reset are not counted by any
   counter. The check takes the frame on the line at the core's reset
   release, while the port samples a few receive cycles later; a frame that
   starts between the two would be predicted but not received, and no run
   has had one.
8. **Receive port**: the drop sweeps assume at least three idle cycles
   between frames, and a clock stop one cycle after a port reset's release
   is reached only in the unit test. The PHY model keeps the line idle for
   150 µs after its clock returns; frames sent sooner are counted (0x160) but
   lost.
9. **Trace readback**: one CI case (`trace_wrap`); the other captures run in
   the long set on the trace storm, whose rare DROP records trigger the kind
   captures because EVICT and MERGE records alternate. An arm write during a
   capture and a core reset during a capture are not exercised, the arm and
   stop points come from a probe at the trace unit's input, and trace kind 7
   (MARK) is never written. A host needs four commands per record, because the
   window has no auto-increment.
10. **MDIO**: the no-answer flag assumes a board pull-up that raises the line
    within 680 ns; the host must hold each PHY reset for 10 ms (assumed
    figure); a PHY reset written during a frame after its turnaround leaves
    no flag. Three testbench guards of the MDIO case have never been seen to
    fail.
11. **ECC injection**: the set match and capture registers add about 570 LUT4
    to the engine and are tested only at the top level; an injection aimed at
    a way with an uncorrectable word stays armed until that way is allocated
    again; the position of the testbench's `F` line comes from a probe in the
    flow table.
12. **Discontinuity flag**: a restarted flow that ends before any MERGE (FIN,
    RST, replacement, an uncorrectable word or a core reset) publishes no
    entry with the flag, as the decision rules give. The engine unit test's
    `restart` scenario does not reach the discarded-page path.
13. **Timing rests on assumed figures**: hold uses an assumed clock skew of
    300 ps, because nextpnr gives the global clock nets no delay, and the
    interface budgets assume the global network's delay (1.0 to 2.5 ns) and
    every part figure. The RGMII receive setup margin is 0.29 ns and needs the
    PHYs' receive delay off. The USB inputs' half-period path is bounded by
    the project's budget script from the SDF, since nextpnr reports no
    falling-edge path, and the duty cycle of the clock network is not
    counted. The crossing table's generator gives endpoint counts in its Bits
    column and no bound for block RAM rows.
14. **Where requests meet** (*Interface*, section "Where requests meet"):
    a host write to a counter or read-only register, a trace record meeting
    a readout, a trace arm or core reset during a capture, a host reset
    request during another domain's reset, a pool range write during traffic
    and a power-on reset during traffic have no case. A key written in
    several words is not atomic, and the key-bank fault is not planted at the
    top level. A pool range write during traffic can give a page out twice,
    and so can a page returned outside its ring's range that lies in
    another ring's range, which that ring's free count does not show. The
    ports have no enable bit, so a bench host must hold traffic off
    until the configuration is written.
15. **Host bridge framing**: after a resynchronisation with zero bytes, a
    write cut before its data is carried out with zero data, and a memory
    read cut before its count reads up to 65,536 blocks. The testbench sends
    four zero bytes, fewer than a write's six argument bytes.
16. **Margins counted from the RTL only**: the page DMA's five-cycle margin
    and the 20-edge margin of the `filled_ptr` guard, which no test can
    reach.
17. **Protocol models are bounded**: at most three page opens (two with
    resets or mover queues of two), one ring, one controller and no entry
    combining per run (`runs/2026-12-21-murphi-ownership.md`).
18. **Not built**: the VLAN ID in the flow key and the per-ring fill
    threshold. The clock divider, clock gate and pulse synchronizer wrappers
    are not instantiated; the core takes the PLL's output directly.
19. **Not confirmed on a board**: which edge IDDRX1F pairs as Q0 and Q1, the
    PLL phase convention for the SDRAM and transmit clocks, the interface
    margins, and every step of *Bench bring-up*.
20. **Waveforms cover the design under test only**: Verilator 5.046 stops
    with an internal error (`V3Localize.cpp:210: AstVarRef not under
    function`) on a traced `tb_top`, so `tb/top/trace.vlt` leaves the
    testbench and its models untraced.
21. **Rate run limits**: each rate case runs one traffic seed with the PHYs'
    fixed clock offsets, `long_overlap` loads ports 0 and 1 for under 0.1 ms
    and `long_striped` loads ports 2 and 3 for half the run. The host read
    stream reaches 34.6 MB/s because the command side fetches one block at a
    time. Several long cases publish more pages than at 0cdbc76 from the same
    segments; the runs between were not recorded, so when each count changed
    was not established.
22. **Counter bank checks**: the bank's testbench never reaches a non-zero
    high word for increments of 2 to 5 bits and checks the answer only 1 ns
    after each edge; `tb/top/tb_resets.svh` reads the bank's internal names;
    the host bridge and MDIO counters are flip-flop counters.
23. **Parser timing rules held by simulation checks only**: the hash has one
    cycle of margin between its write and the next frame's restart and relies
    on a steered frame having at least 14 words. A steered frame under 77
    bytes gets its descriptor up to 7 cycles later than before, and each
    parser's stalled-cycle counter also counts the cycles its early ready
    holds back.
24. **Reset-free RAMs**: the engine's RSS table and generation RAM, the page
    consumer's pointer RAMs, the chunk buffer's acknowledgement lap bits and
    its entry kinds load in the first 16 to 32 cycles after reset and rely on
    nothing being accepted or published in that time. The page DMA's entry
    staging register `stage_entry` has no reset, and its unfilled slots are
    sent in a ring-entry write with their byte masks high; this is the likely
    source, not confirmed, of the unknown SDRAM data that fails the four-state
    run.
25. **No documentation build**: the chapters' tables were checked with
    docutils by hand; `doc/index.rst` needs Sphinx.
26. **Four-state run fails** on the masked SDRAM write data above (6da288b).
    It covers one case with no resets and replays the SDRAM and MDIO sides
    from a recording, so a crossing that resolves a cycle apart in the two
    simulators would end the comparison.
27. **Netlist smoke test covers one case**: the planted inverted page-store
    write enable was not seen (f1a3398), and the planted faults were not run
    again on later netlists. Neither it, the four-state run nor the coverage
    build runs in CI, because each needs synthesis and a long build. CI runs
    the synthesized logic of the receive ports only (`make rx-netlist`), on
    `bulk` in the plain scenario. The define `RX_NETLIST` leaves out every
    other scenario and the testbench's probes into the ports, so port
    resets, clock loss and the MAC byte check of the reset checker do not
    run on the synthesized port. An unknown value is seen there only where
    synthesis folds it into a constant that changes what `bulk` does; one
    folded into a harmless value, or one in another unit, is not seen.
    `make lint` does not flag a bit select past its vector when the index is
    a function argument, as in the speed bridge's `gray_to_bin`.
28. **CI time depends on the machine**: 835 s of its 20 minutes at fe8c3e5
    on this machine, against 467 s at 9324c2b on the machine before and 841
    and 918 s at e740fdc and 28152d4 on the one before that. The short
    top-level set is the longest stage, and its build took 632 s at
    fe8c3e5. Most of that is gcc at `-O2` on one generated function that
    holds the tasks of every scenario (about 8.5 minutes in a build of
    `bulk`, and 293 s at `-O1` in one trial build). Each added short case
    costs about 20 to 30 s of simulation.
29. **Release run not made**: `make full` has not been run from a clean
    checkout with an empty build folder. The full-device, long and rate
    figures above come from separate runs on this machine at the commits
    named.
30. **Host read across a core reset**: a later block of a read cut by a core
    reset is not reached by `core_reset_read`, because the host's reset
    write always comes before its read and the second block is asked for
    from cycle 109, after the release. That path of the mend, which takes
    both epochs again at each block's request, is shown only by the points
    where the reset falls while block 1 is sent to the host. The point at
    which block 1 is asked for in the cycle of the epoch change rests on
    one setting (19 zero bytes, *Verification*, section "Host read across a
    core reset"), so a one-cycle change in the bridge can move it and fail
    the case's region check.
    The testbench names the host register block's states by number. A core
    register read against a core reset was checked by reading
    `fs_core_regs` (no request is taken once quiesce is raised), not by a
    case.
31. **Pool refusal check's settle bound**: `tb/top/tb_pool.svh` waits
    128 × (⌈count / 32⌉ + 2) cycles after a return, 128 cycles short of the
    refill bound for a range that does not start on a multiple of 32 pages
    (14 of the 16 default rings). It can report a refusal with free pages
    that the design is allowed; it cannot hide one that is not.
32. **Planted-fault gate**: the lint and build step before each check is
    the project lint (and the datapath bench's own lint, or the model's
    `-Werror` build), so a copy that passes lint but fails a check's own
    simulator build still counts as caught. The one constraints fault is
    in a generated file that the constraints check compares with its
    generator, so any edit there is caught; the generator and the flow
    scripts are not fault targets. Two of the three live faults are in the
    SDRAM controller under one check, and one of them is caught by an
    assertion inside the RTL. The model build step has not been seen to fail
    on a planted fault. The equivalence proof of row 5 was run by hand and
    is not committed (`runs/2026-12-21-planted-faults.md`).
33. **The model comparison passes a port that drops every frame**:
    `tb/top/compare.py` takes a frame that never reached the core as a
    drop, so trace, entries and the drop counts all match when nothing is
    accepted. In the short cases the counter check catches it through its
    prediction of each port's good frames and overflows, and the comparison
    itself does not. `make rx-netlist` also fails on any frame the model
    reports as unused; the RTL cases do not.
34. **SCRATCH is checked against the power-on reset only**: no case checks
    that a core or USB reset leaves it unchanged, as *Interface* gives, so a
    block that also cleared it on those resets would pass. One pattern is
    written before the power-on reset, and the `mdio` case does not run on
    the netlist.
