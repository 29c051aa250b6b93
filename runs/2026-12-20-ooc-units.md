# Units alone, out of context, seed 1

Every unit in `flow/ooc_units.txt` was synthesized alone with the FPGA sides
of the wrappers and placed and routed with `nextpnr-ecp5 --out-of-context
--placer static --seed 1`, each clock constrained about a third above its
real frequency (`make ooc`, commit d7a6a2a). Only paths between registers
inside a unit are timed, because an out-of-context run has no pads.

| Unit | LUT cells | DP16KD | Clock: achieved / target (MHz) |
|---|---|---|---|
| fs_engine | 17,875 | 28 | clk 70.3 / 67 |
| fs_ring_manager | 9,370 | 6 | clk 77.2 / 67 |
| fs_mem_fabric | 5,312 | 2 | mem_clk 178.3 / 167, core_clk 135.8 / 67 |
| fs_page_consumer | 3,855 | 0 | clk 72.3 / 67 |
| fs_parser (one of four) | 2,768 | 1 | clk 95.6 / 67 |
| fs_page_store | 2,559 | 64 | clk 85.6 / 67 |
| fs_rx_port (one of four) | 2,009 | 7 | rx_clk 173.8 / 167, core_clk 137.1 / 67 |
| fs_host_regs | 1,719 | 0 | clk 136.0 / 67 |
| fs_sdram_ctrl (inside the fabric) | 1,534 | 1 | mem_clk 204.9 / 167 |
| fs_mover (one of four) | 1,284 | 0 | clk 106.0 / 67 |
| fs_trace | 847 | 12 | clk 108.5 / 67 |
| fs_usb_bridge | 136 | 0 | usb_clk 233.4 / 80 |

Every unit now meets its target. Two runs earlier on the same day decided
the last two fixes. The mover reached 61.5 MHz: its critical path chained
three carry-chain compares of the byte counters into the write enables, and
the compares became four-bit masks (106.0 MHz, cycle for cycle the same). The
fabric's memory clock reached 140.0 MHz: a controller's row compare and bank
bookkeeping sat behind its candidate register, and registering the compares
and per-slot copies of the bank timer flags gave 178.3 MHz.

| Unit | Before | After |
|---|---|---|
| fs_mover clk | 61.5 | 106.0 |
| fs_mem_fabric mem_clk | 140.0 | 178.3 |

The engine (5% above its target) and the consumer (8%) have the least
margin. Seeds other than 1 were run only for the mover and the fabric.

## After the first full place and route

The first run on the device (`runs/2026-12-20-pnr-full.md`) showed paths
that had margin alone but missed once the units spread over the die. Three
units were changed and timed alone again, seed 1 unless noted.

| Unit | Before | After | Change |
|---|---|---|---|
| fs_page_consumer clk | 72.3 | 84.1 | entry read and due compare in separate cycles |
| fs_rx_port rx_clk | 173.8 | 222.1 | Gray conversion per bit over two stages, room and full flags registered |
| fs_mem_fabric mem_clk, seeds 1 to 4 | 173.5, 159.1, 156.7, 168.4 | 174.5, 173.5, 169.6, 160.9 | write data registered beside the buffer RAM, local reset synchronizers |

The fabric's seed 4 is below its target on a command-choice path
(`run_q` to `turn_next`) that these changes did not touch. The receive
port's placement did not settle its block RAMs on some seeds within five
minutes, so only seed 1 of the final version was timed.

## At the final commit

Every unit was timed alone again with `make ooc` at df783c0, after the
counter, MDIO, reset, DMA and pending-row changes, seed 1 except the receive
port, which now takes seed 2 because its block RAMs did not settle on seeds
1 and 3 (`flow/ooc_units.txt`). Each unit ran within the new 1,800 s limit.
Every clock meets its target, which is a third above the clock it runs on
(67 MHz for core_clk, 167 for mem_clk and rx_clk, 80 for usb_clk).

| Unit | LUT cells | MHz |
|---|---|---|
| fs_engine | 18,298 | clk 71.36 |
| fs_ring_manager | 9,974 | clk 75.35 |
| fs_mem_fabric | 5,801 | core_clk 117.67, mem_clk 172.53 |
| fs_page_consumer | 3,848 | clk 84.05 |
| fs_parser | 2,787 | clk 94.32 |
| fs_page_store | 2,559 | clk 85.57 |
| fs_host_regs | 1,719 | clk 136.04 |
| fs_rx_port (seed 2) | 1,624 | rx_clk 218.29, core_clk 126.33, tx_clk90 473.26 |
| fs_sdram_ctrl | 1,566 | mem_clk 181.49, core_clk 235.96 |
| fs_mover | 1,284 | clk 105.95 |
| fs_trace | 855 | clk 185.19 |
| fs_mdio | 469 | clk 183.28 |
| fs_usb_bridge | 132 | usb_clk 213.90, core_clk 258.06 |

The engine (6.5% above its target) and the fabric's memory clock (3.3%)
keep the least margin. Only one seed of each unit was run.
