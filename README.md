# fechter-proto

Receive steering subsystem of a SmartNIC ASIC, written as SystemVerilog ASIC
RTL, and its FPGA prototype on a Lattice ECP5 LFE5U-85F-8BG554. Four RGMII
gigabit ports feed parsers and a Toeplitz flow hash, a reassembly engine joins
each TCP flow's in-order payload into 4 KB pages in a banked partial-page
store, and a page DMA writes full pages to per-ring pools in two SDR SDRAMs. A
bit-exact C++ model of the steering decisions checks every page byte, ring
entry and trace record.

## Layout

| Path | Contents |
|---|---|
| `rtl/core` | the subsystem (ASIC RTL, no FPGA primitive) |
| `rtl/wrap/asic`, `rtl/wrap/fpga` | SRAMs, synchronizers, clock gate and divider, each with both sides |
| `rtl/proto` | FPGA top level, MACs and speed bridges, memory fabric and SDRAM controllers, consumer, trace, host bridge |
| `model` | bit-exact model, traffic generator, model unit tests |
| `murphi` | protocol models |
| `tb` | unit testbenches, top-level testbench, PHY, SDRAM and USB models |
| `tests/cases` | traffic written by the generator |
| `constraints`, `flow` | pin constraints, synthesis and place-and-route scripts |
| `doc` | specification |
| `runs` | records of runs that decided something |

## Build and test

The tools are Yosys with its SystemVerilog frontend, nextpnr-ecp5, ecppack,
Verilator, Icarus Verilog and g++. `build/` holds every product and can be a
link to a cache folder.

| Command | What it does |
|---|---|
| `make test` | the CI suite: lint, constraints, model tests, unit testbenches, top-level testbench on short cases, synthesis, pack, planted faults |
| `make model` | protocol models (rumur), outside CI |
| `make ooc` | each unit alone, out of context |
| `make seeds` | full place and route on four seeds side by side |
| `make full` | every full-size result from committed files |

## Status

See the known issues below for everything that is open.

## Known issues
