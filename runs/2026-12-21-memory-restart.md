# Memory-domain restart without the power-up wait

A commanded memory reset held every memory write for the controllers' whole
initialization, 12,500 memory cycles (100 µs) of command inhibit before
PRECHARGE ALL, longer than the 98 µs that a receive bridge covers. The wait
is the SDRAM data sheet's power-up rule, which is counted from the time power
and clock become stable (assumed rule, as are all part figures of the memory
chapter).

## Cause

The controllers took the same wait after every reset of their domain. A
commanded memory reset leaves the SDRAMs powered, CKE high and sdram_clk
running, since that clock stops only with PLL loss of lock, which is a
power-on reset. The quiesce phase lets the controllers finish their
accesses, so at the reset the SDRAM holds at most a REFRESH under way
(tRFC, 9 cycles) and open rows.

## Fix

`fs_sdram_ctrl` keeps a flag that only the power-on reset (`mem_por_n`)
clears and that is set when an initialization ends. After a memory reset
with the flag set, the controller waits `WARM_WAIT` (16 cycles) instead of
`INIT_WAIT`, then precharges all banks, issues eight refreshes and writes the
mode register as before (5850760).

The memory unit testbench measured PRECHARGE ALL 21 cycles and the mode
register 96 cycles after the release of a memory reset, against 404 and 479
after power-on with its wait scaled to 400 cycles. It fails when the short
wait is also taken after power-on (the power-on wait check and the SDRAM
models' power-up check) and when `WARM_WAIT` is 2 (the wait check).

| `tb/top/run.sh` case | 3f03e1b | 16dcb2e |
|---|---|---|
| `dr9_resets_memory`, drops on ports 0 to 3 | 0, 0, 0, 0 | 0, 0, 0, 0 |
| `dr9_resets_memory`, worst latency of the 44 pages across the outage | 117.859 µs | 25.147 µs |
| `dr9_resets_memory_early`, drops | 0, 0, 0, 0 | 0, 0, 0, 0 |
| `dr9_resets_memory_early`, worst latency across the outage | 117.859 µs | 25.147 µs |
| both, worst latency of the other 28 pages | 23.791 µs | 23.791 µs |

```
tb dr9_resets_memory: passed (208 segments, 72 pages, latency worst 23.791 us p99.9 23.791 us)
latency_outage_pages 44 25.147
```

## Not checked

The `bulk` traffic of these cases did not fill a bridge before the change
either, so the drop counts do not show the gain. Pages across the outage are
still reported apart and not judged against 30 µs. The rule that a powered
and clocked SDRAM needs no second power-up wait is taken from the usual data
sheet wording and has not been tried on a part.
