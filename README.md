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
| `make full` | every full-size result from committed files: `test`, `model`, `ooc`, `seeds`, `rate` and sign-off |

`bash .ci/run` installs what CI needs and runs `make test`. Waveforms of a
case are written with `TB_TRACE=1 bash tb/top/run.sh <case>` (FST of the
design under test, *Verification*, section "Waveforms").

On this machine `bash .ci/run` passed from a clean clone with an empty HOME
in 438 s at commit 42f0215 (lint 9 s, model tests 11 s, unit testbenches
245 s and the top-level testbench 396 s beside synthesis 310 s, pack 12 s,
planted faults 22 s).

## Status

Each figure names the commit it comes from. The RTL of 0e37134 and of
df783c0 differ only in the page DMA's pending rows, and that of df783c0 and
42f0215 only in a comment.

| Item | State | Figure |
|---|---|---|
| Top-level testbench, short cases (CI) | met | 33 of 33 cases match the model exactly (every trace record, ring entry and page byte), meet the 30 µs page-to-entry latency and pass the counter check with its listed misses (42f0215, CI) |
| Page-to-entry latency against the specification's 30 µs | met in every short, long and rate case but one | worst short case `holes` 25.6 µs, worst long case `long_dr3_evict_storm` 27.5 µs (99.9th percentile 21.2), `long_holes` 25.6, `long_slotpressure` 24.0, `rate_minframes` 16.8 (42f0215). `dr4_memory_slow`, with memory slowed on purpose, is a listed miss at 32.4 µs. Before the fixes: `long_holes` 115.9, `long_dr3_evict_storm` 105.6, `long_slotpressure` 35.7 µs. `runs/2026-12-20-latency-cause.md`, `runs/2026-12-20-dma-page-rate.md`, `runs/2026-12-20-pending-rows.md` |
| Top-level testbench, long cases | met | 12 of 12 match the model (42f0215), `runs/2026-12-20-rate-runs.md` |
| Full-length rate runs | met | 64-byte frames at 5.952 Mpps on four ports, 8.4 core cycles per segment, engine never stalled, no drop; maximum frames with 3.796 Gb/s of payload into memory, the line's limit, controller A 51.4% of the busy cycles; 512-byte granules 3.472 Gb/s, A 50.2%; host reads at 34.5 MB/s during full load (42f0215). Before the pending rows the bridges dropped 35 frames of 64-byte traffic (0e37134). `runs/2026-12-20-rate-runs.md`, `runs/2026-12-20-pending-rows.md` |
| DR-4, memory independence | met | with the fabric's write stall register set, 66 of 288 accept stamps differ from the base run and both runs match the model (42f0215) |
| Trace readback through the USB bridge | met | 10 captures (kind, flow and ring triggers, immediate, wrapped, never firing, re-arm, host stops) decoded and matched to the model field by field (6b8b1dc), `runs/2026-12-20-trace-readback.md` |
| Counters of every unit | met but for listed misses | 199 values read over USB and predicted in every case, exact or within a stated bound; 5 listed misses (c0518a9), `runs/2026-12-20-counters.md` |
| Single-domain resets | met | core, memory, USB and each receive port reset alone in mid-traffic, each with an access in the first cycles after the release (core 40 ns, memory 104 ns, USB 83 ns, ports 88 ns to the MAC's frame start); a checker in every port finds no transfer taken in reset (8b903eb), `runs/2026-12-20-domain-resets.md` |
| Receive clock loss | met | ports 0 and 3 stopped mid-frame and between frames at ±100 ppm, one drop per mid-frame stop, up 100.1 µs after the clock returns and carrying frames after 170 µs, no core reset (8b903eb) |
| Flow-table ECC injection | met | single and double errors in data and check bits both ways: 4 corrected, 4 uncorrectable, equal to the model (4c15c97) |
| MDIO master | met | clause 22 reads, writes, a PHY that does not answer, a command while busy and the PHY resets checked against two PHY models (417dfa7), `runs/2026-12-20-mdio.md` |
| Model unit tests | met | 32 of 32 hand-worked cases (42f0215, CI) |
| Unit testbenches | met with one seed | datapath, dma, engine, mem, rx_port, trace, usb and wrap all pass (42f0215, CI); with four seeds the DMA's evictions scenario misses its bound on two (known issue 4) |
| Protocol models | met within their budgets, not run again | ownership 1.5 M to 12.8 M states, pipeline 50.6 M states, each under 80 s (e248191), `runs/2026-12-20-murphi-*.md`. The page DMA changes keep the ownership rules that the models check and were not modelled again |
| Planted faults | met | 3 of 3 live rows caught, one row shown equivalent (42f0215, CI) |
| Units out of context | met | every unit a third above its clock, the engine at 71.4 MHz and the ring manager at 75.4 MHz against 67, the fabric's mem_clk at 172.5 against 167 (df783c0), `runs/2026-12-20-ooc-units.md` |
| Synthesis | fits the device | 45,753 LUT4, 4,948 CCU2C, 1,377 DPR16X4, 151 of 208 DP16KD, 29,920 flip-flops; 66,670 LUT cells after packing, 79% (df783c0) |
| Full place and route | not met | no seed of df783c0 routed, with the static placer or with the analytic placer at a lower density (seeds 4, 1, 2 and 3 each); at 0e37134 seed 2 routed and missed core_clk (45.6 MHz) and mem_clk (122.2); at b3d522a seed 3 met every clock (core_clk 54.7, mem_clk 137.5), `runs/2026-12-20-pnr-full.md` |
| Hold and clock crossings | met where a seed met timing | 106,605 register inputs, worst slack 17 ps after an assumed 300 ps clock skew, 185 crossings none failing (b3d522a, seed 3); not run at df783c0, where no seed routed |

## Known issues

1. **Full-device timing is not met on the final commit.** With the static
   placer no seed of df783c0 routed: router2's overuse fell to 451 to 1,772
   wires and then rose again on every seed, and the analytic placer with a
   density limit of 0.8 did no better (least overuse 1,416 to 3,166 wires,
   mem_clk estimated at 83 MHz). At 0e37134 only seed 2 routed
   (core_clk 45.6 MHz, mem_clk 122.2 MHz), at 99a4d1c seed 1 routed with
   core_clk 46.6 MHz, and at b3d522a seed 3 met every clock. Two commits met
   every clock on one seed each (266c312 on seed 4, b3d522a on seed 3), and
   none on two seeds, so the release condition (the committed seed and one
   of three others) has not been met on any commit. The flow's default seed
   is 4.
2. **LUT use is far above the specification's estimate**: 66,670 LUT cells
   after packing against 43,200 (df783c0). The engine (about 18,300
   with the flow table, against 12,500), the ring manager and consumer (about
   14,000 against 3,900), the memory fabric (5,600 against 3,000) and the
   parsers account for most of it. The fill of about 78% is the cause of the
   routing failures of item 1.
3. **The engine's decision path and the DMA's close acceptance limit
   core_clk on the device.** On the routed seeds their worst paths run 20 to
   22 ns, of which 17 to 19 ns is routing between cells spread across the
   die (the engine's `w_hit` to `a_freed` and `a_pool_avail` to the victim
   choice, the DMA's `free_pos` through `close_ready` to `free_rd`). A
   registered generation compare for the close acceptance was tried and
   dropped, because it pushed the DMA unit test's evictions scenario over
   its 600-cycle bound. No floorplan is applied.
4. **The page DMA's pending rows cost latency and speed**: a page closed on
   its first segment now writes that segment after the close, so
   `slotpressure` rose from 18.4 to 24.0 µs and `long_dr3_evict_storm` from
   24.5 to 27.5 µs (42f0215), and the ring manager gained about 940 LUT4
   cells (2aea9de). The flush pick takes the lowest closed slot first and a
   slot still copying holds every other flush (review findings PR-1 and
   PR-2), so with `SEEDS=4` the DMA unit test's evictions scenario misses
   its 600-cycle bound on seeds 2 and 3 (750 and 605 cycles, df783c0); CI
   runs one seed, which passes. A round-robin pick, tried outside the
   repository, gave 385 to 443 cycles and 20.2 µs in `dr3_evict_storm`.
5. **Latency margin is thin in the large-frame cases**: `bulk` 24.9 µs,
   `holes` 25.6 µs, `long_bulk` 26.3 µs, `long_holes` 25.6 µs against 30
   (42f0215). Reading and moving a maximum frame are serial (7.1 + 6.6 µs)
   where the budget counts 8.6 µs for both, and the completion then waits
   about 6 µs for the DMA (`runs/2026-12-20-latency-cause.md`).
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
    memory model does.
