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
| `tb` | unit testbenches, top-level testbench, PHY, SDRAM and USB models, simulation models of the FPGA cells |
| `tests/cases` | traffic written by the generator; `tests/mutations.tsv` the planted faults |
| `constraints`, `flow`, `scripts` | pin constraints and their generator, synthesis, place and route, sign-off checks |
| `doc` | specification, starting at `doc/index.rst` |
| `runs` | records of the runs that decided something |

## Build and test

The tools are Yosys 0.69 with its built-in SystemVerilog frontend,
nextpnr-ecp5 0.11, ecppack, Verilator 5.046, Icarus Verilog, g++ and Python 3;
rumur is needed for the protocol models only. `build/` holds every product
and can be a link to a cache folder. Stages are redone when the content of
their inputs changes.

| Command | What it does |
|---|---|
| `make test` | the CI suite: lint, constraints, model unit tests, unit testbenches, the top-level testbench on the short cases, synthesis, pack, planted faults |
| `make model` | protocol models (rumur), outside CI |
| `make ooc` | each unit placed and routed alone, out of context, each within `OOC_LIMIT` seconds |
| `make seeds` | full place and route on seeds 4, 1, 2 and 3 side by side, with bitstreams |
| `make signoff SEED=n` | hold and clock-crossing checks on a routed seed |
| `make rate` | the long top-level cases and the full-length rate runs, with their report |
| `make formal` | bounded equivalence of the counter bank with its earlier implementation, outside CI |
| `make full` | every full-size result from committed files: `test`, `model`, `ooc`, `seeds`, `rate` and sign-off |

`bash .ci/run` installs what CI needs and runs `make test`. Waveforms of a
case are written with `TB_TRACE=1 bash tb/top/run.sh <case>` (FST of the
design under test, *Verification*, section "Waveforms").

On this machine `bash .ci/run` passed from a clean clone with an empty HOME
in 450 s at commit 3042968 (lint 9 s, model tests 10 s, unit testbenches
224 s and the top-level testbench 398 s beside synthesis 270 s, pack 12 s,
planted faults 33 s).

## Status

Each figure names the commit it comes from. The RTL of 4f32766 differs from
that of the final commit only in the counter bank, which holds its chosen
high word in one register instead of both candidates and the choice
(4ab0281); the other later commits change testbenches, documents and the
flow's default seed only. The place-and-route figures are of 4f32766.

| Item | State | Figure |
|---|---|---|
| Top-level testbench, short cases (CI) | met | 33 of 33 cases match the model exactly (every trace record, ring entry and page byte), meet the 30 µs page-to-entry latency and pass the counter check with its listed misses (3042968, CI) |
| Page-to-entry latency against the specification's 30 µs | met in every short, long and rate case but one | worst long case `long_dr3_evict_storm` 27.8 µs (99.9th percentile 20.3), `long_bulk` 26.3, `long_holes` 25.8, `long_slotpressure` 25.0, `rate_minframes` 20.3, worst short case `holes` 25.7 (3042968). `dr4_memory_slow`, with memory slowed on purpose, is a listed miss at 32.5 µs. Before the fixes of the earlier runs: `long_holes` 115.9, `long_dr3_evict_storm` 105.6, `long_slotpressure` 35.7 µs. `runs/2026-12-20-latency-cause.md`, `runs/2026-12-20-dma-page-rate.md`, `runs/2026-12-20-pending-rows.md` |
| Top-level testbench, long cases | met | 12 of 12 match the model (3042968), `make rate` |
| Full-length rate runs | met | 64-byte frames at 5.952 Mpps on four ports, 8.4 core cycles per segment, engine never stalled, no drop; maximum frames with 3.796 Gb/s of payload into memory, the line's limit, controller A 51.4% of the busy cycles; 512-byte granules 3.472 Gb/s, A 50.1%; host reads at 34.7 MB/s during full load (3042968). `runs/2026-12-20-rate-runs.md` for the cases and their checks |
| DR-4, memory independence | met | with the fabric's write stall register set, 57 of 288 accept stamps differ from the base run and both runs match the model (3042968) |
| Trace readback through the USB bridge | met | 10 captures (kind, flow and ring triggers, immediate, wrapped, never firing, re-arm, host stops) decoded and matched to the model field by field (6b8b1dc, again in `long_trace_captures` and `long_trace_edges` at 3042968), `runs/2026-12-20-trace-readback.md` |
| Counters of every unit | met but for listed misses | 199 values read over USB and predicted in every case, exact or within a stated bound, with the 5 listed misses of `tb/top/counter_misses.txt` (3042968, CI), `runs/2026-12-20-counters.md`. The counter bank has its own testbench written from the register map (eight parameter sets, 10 planted faults caught) and a bounded equivalence check with its earlier implementation (`runs/2026-12-21-counter-area.md`) |
| Single-domain resets | met | core, memory, USB and each receive port reset alone in mid-traffic, each with an access in the first cycles after the release (core 40 ns, memory 104 ns, USB 83 ns, ports 88 ns to the MAC's frame start); a checker in every port finds no transfer taken in reset (8b903eb), `runs/2026-12-20-domain-resets.md` |
| Receive clock loss | met | ports 0 and 3 stopped mid-frame and between frames at ±100 ppm, one drop per mid-frame stop, up 100.1 µs after the clock returns and carrying frames after 170 µs, no core reset (8b903eb) |
| Flow-table ECC injection | met | single and double errors in data and check bits both ways: 4 corrected, 4 uncorrectable, equal to the model (4c15c97) |
| MDIO master | met | clause 22 reads, writes, a PHY that does not answer, a command while busy and the PHY resets checked against two PHY models (417dfa7), `runs/2026-12-20-mdio.md` |
| Model unit tests | met | 32 of 32 hand-worked cases (42f0215, CI) |
| Unit testbenches | met | counter_bank, datapath, dma, engine, mem, rx_port, trace, usb and wrap all pass (3042968, CI); with four seeds the DMA's evictions scenario takes 362 to 392 cycles against its 600-cycle bound (0e87a67) |
| Protocol models | met within their budgets, not run again | ownership 1.5 M to 12.8 M states, pipeline 50.6 M states, each under 80 s (e248191), `runs/2026-12-20-murphi-*.md`. The page DMA's pending rows, round-robin flush pick and close input register keep the ownership rules that the models check and were not modelled again |
| Planted faults | met | 3 of 3 live rows caught (3042968, CI) |
| Units out of context | met for the units timed, not run again as a set | each changed unit was timed alone on its own branch, a third above its clock: engine 78.0 MHz (99b2edd), parser 106.7 (a4808c8), ring manager 69.5 and page DMA 75.9 (0e87a67), page consumer 100.5 (a11f8c9), page store 85.6 and mover 106.0 (unchanged since df783c0), fabric mem_clk 169.9 and core_clk 115.9 (3c6ee7f), SDRAM controller 192.3 and host bridge 150.1 (313547d), all against 67 and 167. The receive port was not timed on the final RTL (its run stopped at 1,800 s on seed 2 at 3c6ee7f). `runs/2026-12-20-ooc-units.md` and the unit records of 2026-12-21 |
| Synthesis | fits the device | 33,038 LUT4, 3,795 CCU2C, 1,552 DPR16X4, 157 of 208 DP16KD, 25,604 flip-flops; 52,287 LUT cells after packing, 62% (4f32766), against 66,670 and 79% at df783c0. `flow/area.sh` gives 45,407 cells with the hierarchy kept (603b9d2), `runs/2026-12-21-pnr-full.md` |
| Full place and route | met on one seed, release condition not met | seed 2 meets every clock (core_clk 58.27 MHz, mem_clk 130.68, receive clocks 166 to 194, usb_clk 149.1) with a bitstream; seeds 4, 1 and 3 did not route (4f32766). At 603b9d2 seed 2 met every clock as well. `runs/2026-12-21-pnr-full.md` |
| Hold and clock crossings | met on every seed that met timing | seed 2: 99,872 register inputs, worst slack 17 ps after an assumed 300 ps clock skew, 195 crossings none failing (4f32766) |

## Known issues

1. **Full-device timing meets on one seed only.** Seed 2 of 4f32766 meets
   every clock with hold and crossings passing, and the flow's default seed
   is now 2. Seeds 4, 1 and 3 did not route: router2 came down to 5 to 12
   overused wires and then wandered and rose. The release condition (the
   committed seed and one of three others) is therefore not met
   (`runs/2026-12-21-pnr-full.md`).
2. **LUT use is above the specification's estimate**: 52,287 LUT cells after
   packing against 43,200 (4f32766), and 157 block RAMs against 152. With the
   hierarchy kept the engine without its flow table is about 9,800 cells
   against 7,000, the ring manager and page DMA about 6,900 against 3,900,
   and each parser with its hash about 1,450 against 1,500; the page consumer
   (1,300) has no estimate (603b9d2). The six extra block RAMs hold the
   engine's page bodies and generations.
3. **Routing congestion sits where the movers meet the page store**: the
   four 576-bit rows converge on the store's root stage beside the page DMA
   (router2 heatmaps, `runs/2026-12-21-pnr-full.md`). Per-mover row copies
   (1,771 flip-flops) made the region unroutable and were reverted; a
   quarter-row transfer was built on a branch and not taken, because it
   added 1,660 flip-flops there. Seeds 1 and 3 of 603b9d2 did not route. A
   page store whose groups take their bytes straight from the movers routed
   on seeds 4, 2 and 3 but met timing on none (the memory clock at the write
   buffer RAM's inputs, 114.8 and 120.1 MHz, and a mover's decode at 49.0
   MHz on core_clk), so it was not taken. No floorplan is applied.
4. **Core paths near the clock**: on the routed seeds core_clk reached 58.3
   MHz on seed 2 (4f32766), but a page DMA path through the flush pick
   (13.2 ns alone, 0e87a67), the ring manager's pool bitmap read (14.4 ns
   alone) and the engine's flow table correction (12.8 ns alone, 99b2edd)
   are the next candidates. The page DMA now defers a completion while a
   flush of its own slot is ready, and no unit scenario reaches that case:
   removing the guard passes every DMA unit run (0e87a67). The `small_extents`
   scenario's cycles vary by up to 10% with the decision timing and are not
   bounded by the test.
5. **Latency margin is thin in the large-frame cases**: `long_bulk` 26.3 µs,
   `long_holes` 25.8 µs and `long_dr3_evict_storm` 27.8 µs against 30
   (3042968). Reading and moving a maximum frame are serial (7.1 + 6.6 µs)
   where the budget counts 8.6 µs for both, and the completion then waits
   about 6 µs for the DMA (`runs/2026-12-20-latency-cause.md`). At 603b9d2,
   before the DMA decided completions from its own registers, one page of
   `long_trace_captures` took 31.0 µs; the cause was not traced.
6. **Latency is not judged across domain outages**: pages whose interval
   spans a memory or core reset are reported but not counted
   (`dr1_rx_reset` worst 122 µs, `dr9_resets_memory` 119.6 µs, 84dc3ee). A
   memory reset holds writes for the controllers' 100 µs restart, longer
   than a bridge's 98 µs cover, and `dr9_resets_core` drops 13 frames a port
   to bridge overflow while the rings are cleared (429.7 µs).
7. **Memory has no command-rate margin under minimum-frame evictions**:
   entries combine about 1.5 per write where the budget assumes four, and a
   controller sees an access about every 21 memory cycles in
   `long_slotpressure` (84dc3ee), the saturated rate. The memory fabric's
   write stall register has no unit test, and a core reset clears it.
8. **Counter check, listed misses** (`tb/top/counter_misses.txt`, c0518a9):
   in `dr9_resets_core` the frame on the line when the core reset ends is
   counted as a drop on every port, which the register map says it is not;
   in `dr9_resets_memory_early` the fabric counts one more command than the
   register map's sum, for a host read taken during the quiesce. After a
   memory reset, blocks written again, writes lost and stale acknowledgements
   have no defined value and are excluded, and SDRAM blocks and refreshes are
   checked against ranges. Stalled-cycle counters are checked against the
   elapsed cycles only. A page returned twice or outside its ring, fabric
   reads dropped by a memory reset and host commands cut by a USB reset are
   not counted by any counter.
9. **Receive port edge cases**: a frame whose preamble begins in the first
   rx_clk cycle after a port reset can be lost without a count when quiesce
   and the port reset fall in the same core cycle (review finding CR-2), and
   a clock that stops within two edges of the first preamble byte counts no
   clock-loss drop (CR-3). A host reset of one port loses uncounted the
   frames that start between its quiesce and release. The receive port's
   unit mutant "idle seen from the reset value" is no longer caught (5 of 6).
10. **Receive clock recovery assumes a quiet partner**: the PHY model keeps
    the line idle for 150 µs after its clock returns; frames sent sooner are
    counted (0x160) but lost.
11. **Trace readback**: one CI case (`trace_wrap`, about 45 s); the other
    captures run in the long set. An arm write during a capture and a core
    reset during a capture are not exercised, the arm and stop points come
    from a probe at the trace unit's input, and trace kind 7 (MARK) is never
    written. A host needs four commands per record, because the window has
    no auto-increment.
12. **MDIO**: the no-answer flag assumes a board pull-up that raises the line
    within 680 ns; MDIO and MDC margins are derived by arithmetic only; the
    host must hold each PHY reset for 10 ms (assumed figure); a PHY reset
    written during a frame after its turnaround leaves no flag. Three
    testbench guards of the MDIO case have never been seen to fail.
13. **ECC injection**: the set match and capture registers add about 570
    LUT4 to the engine and are tested only at the top level; an injection
    aimed at a way with an uncorrectable word stays armed until that way is
    allocated again; the position of the testbench's `F` line comes from a
    probe in the flow table.
14. **Discontinuity flag**: a restarted flow that ends before any MERGE
    (FIN, RST, replacement, an uncorrectable word or a core reset) publishes
    no entry with the flag, as the decision rules give. The engine unit
    test's `restart` scenario does not reach the discarded-page path; the
    rule is covered by the model tests and the top-level case `restart`.
15. **Page opens right after the pools are written can be refused**: 9 of 26
    short runs drop a segment as NO_PAGE within their first 12 decisions
    (4c15c97). The model matches because refusals are its input.
16. **Hold uses an assumed clock skew** of 300 ps, because nextpnr gives the
    global clock nets no delay and the device database has no figure for
    them. `make signoff` treats only `rst_btn_n` as an asynchronous input, so
    the MDIO input synchronizer is not in the crossing report, and the
    crossing table of *Timing closure* still gives the figures of 266c312.
17. **Release items not yet run**: line coverage of the testbench, the smoke
    test on the synthesized netlist, a four-state Icarus run of the whole top
    level (the engine, DMA and receive port have their own), the floorplan,
    and timing budgets for the RGMII, USB and MDIO interfaces (the SDRAM
    budget is in the memory chapter, with its assumed part figures marked).
18. **Protocol models are bounded**: at most four page opens and one reset of
    each domain per run, one ring, one controller, no entry combining, and
    they do not model the pending rows. The directed tests that the models'
    findings name are covered by unit tests and top-level cases where the
    review table says so, not each as its own test.
19. **Not built yet**: the VLAN ID in the flow key, the per-ring fill
    threshold and I/O-cell registers for the USB bridge outputs.
20. **Assumptions not confirmed on a board**: which edge IDDRX1F pairs as Q0
    and Q1, the PLL phase convention for the SDRAM and transmit clocks, and
    the SDRAM read margins of 0.6 ns setup and 0.5 ns hold under assumed part
    figures.
21. **Waveforms cover the design under test only**: Verilator 5.046 stops
    with an internal error (`V3Localize.cpp:210: AstVarRef not under
    function`) on a traced `tb_top`, so `tb/top/trace.vlt` leaves the
    testbench and its models untraced.
22. **Rate run limits**: host read data is not compared with memory, each
    rate case runs one traffic seed, `long_overlap` loads ports 0 and 1 for
    under 0.1 ms and `long_striped` loads ports 2 and 3 for half the run. The
    host read stream reaches 34.4 MB/s because the command side fetches one
    block at a time.
23. **The expected-miss lists** record each case's figure, but a listed case
    that gets worse than its figure is not flagged, and the SDRAM entry
    watcher of the latency check follows the burst rules the same way the
    memory model does. `dr4_memory_slow` is now 32.506 µs against its listed
    32.436 µs (3042968).
24. **Counter bank checks**: `make formal` fails, because its engine task (12
    counters, two-bit increments, depth 26) reaches depth 15 in 900 s; the
    formal tasks narrow the counts to 12 to 16 bits, so only the three-counter
    wide task reaches the high word. The bank's testbench never reaches a
    non-zero high word for increments of 2 to 5 bits, and checks the answer
    only 1 ns after each edge. `tb/top/tb_resets.svh` reads the bank's
    internal names. The host bridge and MDIO counters are still flip-flop
    counters.
25. **Parser timing rules held by simulation checks only**: the hash has one
    cycle of margin between its write and the next frame's restart, and relies
    on a steered frame having at least 14 words; a key write reaches the
    parsers within 17 cycles, so a hash started then can mix old and new key,
    and no test writes the key during traffic. A steered frame under 77 bytes
    gets its descriptor up to 7 cycles later than before, and each parser's
    stalled-cycle counter now also counts the cycles its early ready holds
    back. The lanes of a staging tail entry past its valid bytes carry raw
    input bytes, which a four-state run would show as unknown.
26. **Reset-free RAMs**: the engine's RSS table and generation RAM, the page
    consumer's pointer RAMs and the chunk buffer's acknowledgement lap bits
    load in the first 16 to 32 cycles after reset and rely on nothing being
    accepted or published in that time (the 1,024-cycle flow table clear and
    the ring clear).

