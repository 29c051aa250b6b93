# Logic cells of the page store, movers, memory fabric and host bridge

The full device does not route at 79% of its LUT positions. The page store,
the four movers, the memory fabric with its two SDRAM controllers and four
read-return queues, and the host bridge were cut by 1,842 logic cells, with
the same behaviour at their ports apart from the read-return pacing below.
Cells were counted with `bash flow/area.sh fs_top` (hierarchy kept, cells =
LUT4 + 2 × CCU2C + 2 × TRELLIS_DPR16X4), at f8a4ec9 before and at 313547d
after. Each changed unit was then placed and routed alone as in `make ooc`
(seed 1, clocks of `flow/ooc_units.txt`) at both commits.

## Cause and fix

The page store took its root stage from a four-way multiplexer over the
movers' 588-bit rows, three LUTs per bit without wide LUTs. It now keeps one
copy of each mover's row, loaded in the mover's turn and cleared in every
other cycle, and the group stage takes the OR of the four copies. The copies
are plain flip-flops with a synchronous clear, so the store trades 1,166
cells for 1,771 flip-flops. The grant, the write latency and the clear after
reset are unchanged. The byte enables are now clear outside a write, so they
alone enable the RAMs.

The host bridge selected a unit's read data from every window with a
multiplexer on the window number. Windows 1 to 6 never reach that state,
and the others are now an AND-OR of a registered one-hot window.
The fabric no longer selects between a head and a data beat for the upper
114 bits of a controller's write-queue word, which a head does not use. The
read-return queues carry pairs of words, 16 entries of 64 bits, so their
distributed RAM needs no read multiplexer. The core side takes a pair at
most every other cycle, which keeps a beat to at least four core cycles, and
a beat may leave a cycle earlier or later than before. The mover clears its
byte enables on the grant alone.

On the one seed of the full device that routed at 0e37134, mem_clk failed on
the controller's path from a slot bus flag through the WRITE choice to the
byte-mask register (8.19 ns against 8.0 ns). The mask register now takes the
write buffer's enables directly and the masks are cleared behind it by
`wseq_active`, so the choice ends at that flag. Alone, the controller is now
limited by the buffer RAM's clock-to-output into the enable register:

```
clk-to-q  4.26  4.26 Source u_wbuf.g_ebr.g_row[0].g_col[0].u_ram.DOB16
routing   0.94  5.20 Net wbuf_rdata[34] (64,46) -> (64,48)
                     Sink wr_enables_TRELLIS_FF_Q_2.M
```

## Cells

| Instance | f8a4ec9 | 313547d |
|---|---|---|
| fs_page_store | 2,275 | 1,109 |
| fs_mover, each of four | 812 | 794 |
| fs_mem_fabric, its own logic | 1,064 | 916 |
| fs_sdram_ctrl, each of two | 1,474 | 1,470 |
| read-return queue, each of four | 110 | 69 |
| fs_host_regs | 1,530 | 1,246 |
| these units together | 11,505 | 9,663 |
| their flip-flops | 8,154 | 9,989 |
| whole design | 60,900 | 59,063 |
| whole design, flip-flops | 30,206 | 32,025 |

## Units alone, seed 1

| Unit | LUT cells f8a4ec9 | LUT cells 313547d | MHz f8a4ec9 | MHz 313547d |
|---|---|---|---|---|
| fs_page_store, clk | 2,559 | 1,390 | 85.6 | 92.0 |
| fs_mover, clk | 1,284 | 1,271 | 106.0 | 109.2 |
| fs_mem_fabric with both controllers, mem_clk and core_clk | 5,801 | 5,495 | 172.5, 117.7 | 179.8, 122.8 |
| fs_sdram_ctrl, mem_clk and core_clk | 1,566 | 1,569 | 181.5, 236.0 | 192.3, 247.0 |
| fs_host_regs, clk | 1,719 | 1,412 | 136.0 | 150.1 |

Every unit stays above its target (167 MHz for mem_clk, 67 MHz for
core_clk). The fabric's worst mem_clk path at 313547d stays inside the
command logic of one controller, seven LUTs into a clock enable, 5.56 ns of
which 3.91 ns is routing.

The whole design was synthesized and packed with `make pack`:

| Figure | f8a4ec9 | 313547d |
|---|---|---|
| TRELLIS_COMB after packing | 66,670 (79%) | 64,917 (77%) |
| TRELLIS_FF after packing | 29,748 | 31,553 |

## Tests

`make lint` is clean. On the RTL of 313547d `tb/unit/mem` passes 26
checks, `tb/unit/datapath` passes every bench (page store 2,578 checks, mover
5,670) and `tb/unit/usb` passes. The top-level short set (`JOBS=2 bash tb/top/run.sh short`) passes
all 33 cases at f8a4ec9, at 7069e34 with the same figures in every case, and
at 313547d. The paired read return changes when the consumer reads, and
three cases moved:

| Case | f8a4ec9 | 313547d |
|---|---|---|
| `trace_wrap` worst, p99.9 latency | 20.014, 19.952 µs | 19.314, 17.285 µs |
| `dr1_rx_reset` pages | 1,933 | 1,831 |
| `dr1_rx_reset` worst latency | 25.563 µs | 25.595 µs |
| `dr3_evict_storm` worst, p99.9 latency | 25.563, 22.441 µs | 25.595, 22.569 µs |

The two rate cases that read memory from the host were run at 313547d
(`JOBS=1 bash tb/top/run.sh rate_maxframes rate_maxframes_hostread`) and
pass:

```
tb rate_maxframes: passed (1568 segments, 560 pages, latency worst 26.080 us p99.9 26.080 us,
accepted_mpps 0.325, cycles_per_segment 153.66, payload_memory_gbps 3.796, a_busy_share 0.5142)
tb rate_maxframes_hostread: passed (1568 segments, 560 pages, latency worst 26.224 us p99.9 26.224 us,
accepted_mpps 0.325, cycles_per_segment 153.82, payload_memory_gbps 3.796, a_busy_share 0.5131,
host_read_mbyte_s 34.71)
```

A simulation check in the page store reports a row copy that is not clear
during the clear after reset. It was seen to fire once, with a copy of the
store that loads a copy without waiting for `init_done` and a copy of the
page store testbench that offers a row during the clear.

## Not run

The full device was not placed and routed, so the failing mem_clk path is
shown shorter only by its structure and by the units alone. Seeds other
than 1, the long set, the other rate cases and the four-state run were not
run.

## Row copies reverted

The per-mover row copies were taken out again before the full-device runs
(5753d66). Router2's congestion maps put the design's overuse in the region
where the movers meet the page store, and with the copies a merged design
with every unit's cuts did not route on seeds 1 and 2; with the four-way
multiplexer both routed (`runs/2026-12-21-pnr-full.md`). The page store and
movers are therefore as before this record, and its figures for them no
longer hold.
