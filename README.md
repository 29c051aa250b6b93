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
| `make ooc` | each unit placed and routed alone, out of context |
| `make seeds` | full place and route on seeds 4, 1, 2 and 3 side by side, with bitstreams |
| `make signoff SEED=n` | hold and clock-crossing checks on a routed seed |
| `make full` | every full-size result from committed files: `test`, `model`, `ooc`, `seeds`, the long top-level cases and sign-off |

`bash .ci/run` installs what CI needs and runs `make test`; on this machine
it took 329 s at commit 266c312 (lint 9 s, unit testbenches 236 s and the
top-level testbench 92 s beside synthesis 312 s, pack 13 s, planted faults
16 s).

## Status

Each figure names the commit it comes from.

| Item | State | Figure |
|---|---|---|
| Top-level testbench, short cases (CI) | met | 24 of 24 cases match the model exactly, every trace record, ring entry and page byte (266c312) |
| Top-level testbench, long cases | function met, latency open | 10 of 10 match the model; worst page-to-entry latency above 30 µs in four (266c312, see the known issues) |
| Model unit tests | met | 30 of 30 hand-worked cases (266c312) |
| Unit testbenches | met | datapath, dma, engine, mem, rx_port, usb and wrap all pass (266c312) |
| Protocol models | met within their budgets | ownership 1.5 M to 12.8 M states, pipeline 50.6 M states, each under 80 s (e248191), `runs/2026-12-20-murphi-*.md` |
| Planted faults | met | 3 of 3 live rows caught, one row shown equivalent (266c312) |
| Units out of context | met but for one seed of the fabric | every unit a third above its clock on seed 1 (d7a6a2a and later), `runs/2026-12-20-ooc-units.md` |
| Synthesis | fits the device | 44,846 LUT4, 5,559 CCU2C, 1,242 DPR16X4, 144 of 208 DP16KD, 30,789 flip-flops (266c312) |
| Full place and route | met on seed 4 | every clock met on seed 4 with a bitstream: core_clk 50.8 MHz against 50, mem_clk 136.2 against 125, receive clocks 169.6 to 192.4 against 125 (266c312), `runs/2026-12-20-pnr-full.md` |
| Hold | met | 106,465 register inputs, worst slack 59 ps after an assumed 300 ps clock skew (266c312, seed 4) |
| Clock crossings | met | 185 crossings, none failing, each within its routed bound (266c312, seed 4) |

## Known issues

1. **Full-device timing is met on one seed only.** Seed 4 meets every clock
   with 1.7% margin on core_clk (266c312). In the first run (d7a6a2a) seeds
   1 and 4 missed core_clk and mem_clk, and seeds 2 and 3 did not route at
   78% LUT fill. In the second run seed 1 did not finish routing (router2
   oscillated between 80 and 120 overused wires), and seeds 2 and 3 were
   not run again. The flow's default seed is 4.
2. **Page-to-entry latency exceeds the specification's 30 µs** in some
   cases (worst, 266c312): `holes` 34.8 µs, `reorder` 32.8 µs, `long_bulk`
   30.3 µs, `long_slotpressure` 35.7 µs, `long_holes` 115.9 µs and
   `long_dr3_evict_storm` 105.6 µs. Entries of a ring are published in
   close order, so a page waits for older pages of its ring that another
   port is still moving, which the latency budget does not count. The
   testbench reports the figure and does not fail on it.
3. **LUT use is far above the specification's estimate**: about 66,000 LUT cells
   after packing against 43,200. The engine (17,900 against 12,500 for engine
   and flow table), the ring manager and consumer (13,200 against 3,900), the
   memory fabric (5,300 against 3,000) and the parsers (2,800 each against
   1,500) account for most of it. The high fill is a cause of the routing
   congestion behind item 1.
4. **Crossing bounds are checked on seed 4 only**; the first run's three
   crossing faults (the PLL lock, the quiesce decode and the SDRAM counter
   handshake) are fixed and pass on it.
5. **Hold uses an assumed clock skew** of 300 ps, because nextpnr gives the
   global clock nets no delay and the device database has no figure for them.
6. **The trace is compared at the engine's trace port**, not read back
   through the trace unit and the USB bridge.
7. **Release items not yet run**: line coverage of the testbench, the smoke
   test on the synthesized netlist, a four-state Icarus run of the whole top
   level (the engine, DMA and receive port have their own), the floorplan,
   and timing budgets for the RGMII and USB interfaces (the SDRAM budget is
   in the memory chapter, with its assumed part figures marked).
8. **Protocol models are bounded**: at most four page opens and one reset of
   each domain per run, one ring, one controller, no entry combining. The
   directed tests that the models' findings name are covered by unit tests
   and top-level cases where the review table says so, not each as its own
   test.
9. **The pool's refusal counter always reads 0**, because the engine does not
   pulse a take when it is refused.
10. **A discontinuity flag is lost** if the first page after a flow restarts
    is discarded without publication (a consequence of the decision rules).
11. **`dr4_repeat` shows determinism more than memory independence**: the
    two runs saw identical accept logs, because host reads did not push back
    on the engine.
12. **Frames that arrive in the 100 µs before a recovering port is up** are
    lost without a count; the PHY model keeps the line idle for 150 µs after
    its clock returns.
13. **Not built yet**: the VLAN ID in the flow key, the per-ring fill
    threshold, MDIO access, and I/O-cell registers for the USB bridge
    outputs.
14. **Assumptions not confirmed on a board**: which edge IDDRX1F pairs as Q0
    and Q1, the PLL phase convention for the SDRAM and transmit clocks, and
    the SDRAM read margins of 0.6 ns setup and 0.5 ns hold under assumed part
    figures.
15. **Waveform dumps** (`+vcd`) do not build: Verilator 5.046 stops with an
    internal error on any traced build of the top-level testbench.
16. **DR-7's full-length report is not produced**: the long cases run both
    interleave patterns but the testbench does not yet read and report each
    controller's busy and stall counters.
17. **`make ooc` has no time limit**, and the static placer did not settle
    the receive port's block RAMs within five minutes on some seeds; the
    fabric alone misses its 167 MHz target on seed 4 (160.9 MHz) on a
    command-choice path.
18. **The engine has the least margin of the units** (70.3 MHz alone against
    67) and is the largest unit. Its worst path runs from the flow-table RAM
    output through the ECC syndrome and correction.
