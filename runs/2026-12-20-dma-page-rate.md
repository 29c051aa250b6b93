# Page DMA under minimum-frame evictions

`long_slotpressure` (48 flows over 16 rings, 6-byte payloads at line rate,
6,144 pages) published its last entries 35.7 µs after their last byte at
b3d522a. The new activity counts of the top-level testbench
(`dma_activity.txt`, added to the testbench of b3d522a for this run) showed
the publication path busy in every cycle:

```
cycles               52388          8.53
head_scan            13119          2.14
head_read            24560          4.00
head_decide          6141           1.00
head_stage_wait      8568           1.39
close_records_full   43834          7.14
engine_stall         21626          3.52
```

The four-word read of each close record, the reload of the ring position and
the decision cost 8.5 core cycles per page against the 8.4 of the segment
rate. The 64 record positions stayed full, close records waited, buffers were
released late, movers waited and the engine stalled, so the queue grew over
the whole run.

The close records were moved to a store of one record per word, written and
read in one cycle (three more block RAMs). Taking a page now loads the ring's
next position, and an entry chunk copies its entries when it starts. A page
then costs three cycles of the publication path, and the chunk path (4 core
cycles per chunk) became the busiest step. The fabric took a block in five
core cycles, so it now queues a command beside the first beat of its block.

```
cycles               51472          8.38
head_read            6137           1.00
head_stage_wait      27167          4.42
issue_data_beats     24398          3.97
issue_entry_beats    15984          2.60
fabric_beats         40396          6.58
entry_chunks         3996           0.65
engine_stall         0              0.00
```

| Figure | b3d522a | 84dc3ee |
|---|---|---|
| long_slotpressure worst, 99.9th percentile (µs) | 35.7, 34.9 | 18.6, 16.8 |
| long_dr3_evict_storm worst (µs) | 21.0 | 25.3 |
| entries per entry chunk, long_slotpressure | 2.97 | 1.54 |
| fs_ring_manager alone, seed 1 | 72.6 MHz, 9,556 LUT4, 3,753 FF, 6 DP16KD | 71.7 MHz, 9,348 LUT4, 4,783 FF, 9 DP16KD |
| fs_mem_fabric alone, seed 1, mem_clk / core_clk (MHz) | 174.5 / 132.6 | 175.4 / 130.8 (5cb09e1) |
| whole design after synthesis | 44,755 LUT4, 30,801 FF, 148 DP16KD | 44,988 LUT4, 31,757 FF, 151 DP16KD |

Three attempts failed on the way. The first fabric change widened the write
queue to 175 bits and held its output in a register, and the fabric alone
reached only 155.4 MHz for mem_clk (68d7437), so commands got their own
30-bit queue. With copy-out held at eight unsent chunks,
`long_dr3_evict_storm` reached 37.0 µs (5cb09e1), because faster publication
combines fewer entries and memory became the slowest step. Sixteen chunks
gave 22.2 µs there but 22.6 µs in `long_slotpressure`, and twelve was kept.

Memory now has no margin in `long_slotpressure`. Each controller sees one
access about every 21 memory cycles, the rate measured when one controller
is saturated. Seeds other than 1 were not run for the two units.

The full device was placed on seed 4 at 67b0ab1 (`flow/pnr.sh route 4`, one
thread) but did not route. router2 came down to about 1,500 overused wires
by iteration 45 and then rose again, to 5,400 at iteration 69 after 38
minutes of routing, when the run was stopped. The placement estimate was
core_clk 46.6 MHz and mem_clk 95.6 MHz. Seed 4 had routed at 266c312, so
whether the 956 extra flip-flops and three RAMs cost the device its only
routing seed is not known. Seeds 1 to 3 were not run.

```
Info:     iter=45 wires=1204957 overused=1489 overuse=1499 archfail=NA
Info:     iter=69 wires=1236766 overused=5400 overuse=5449 archfail=NA
```
