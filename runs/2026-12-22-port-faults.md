# Two faults that the CI suite passed

Two one-line faults, each in its own copy of the tree at 7bc4d78, passed
every CI stage. Each one is now caught by a check that looks at the top
level's pins. Neither fix changes the RTL.

| Fault | CI at 7bc4d78 | Check that now fails |
|---|---|---|
| `fs_host_regs.sv` line 277, `scratch <= '0;` left out of the power-on reset | passed | `mdio` short case, `SCRATCH after a power-on reset reads c35a69f0, expected 00000000` |
| `fs_speed_bridge.sv` line 128, `gray_to_bin(rd_code_gray_at_wr, PTR_W - 0, SPLIT)` in place of `PTR_W - 1` | passed | `make rx-netlist`, every frame of every port dropped as an overflow |

## SCRATCH without its reset

The host register block takes only the power-on reset. The `registers` case
writes and reads SCRATCH but sees no power-on reset, and the `mdio` case
ends with a power-on reset from the board button but did not read SCRATCH.
Verilator starts every flop at 0, so a read before the first write cannot
tell a missing reset from a present one.

The `mdio` case now writes 0xC35A69F0 to SCRATCH before the button is
pressed, reads the pattern back, and reads 0 after the resync that follows
the power-on reset (8d4ef03). With the fault:

```
1856961652500 tb_top: power-on reset in bit 50 of an mdio write
1885962718500 tb_top ERROR mdio: SCRATCH after a power-on reset reads c35a69f0, expected 00000000
1954630758500 tb_top: done, 64 published, 1 errors
```

`registers` passed unchanged (100 register checks).

## Read-pointer code one bit past its vector

With the upper bit set to `PTR_W` the function reads `g[PTR_W]`, one bit
past the 13-bit code. The three tools read that bit differently. A copy of
the function with the two bounds side by side gave:

| Tool | Result of the faulty call |
|---|---|
| Verilator 5.046 | the bit reads 0 and the result equals the correct call for every code tried, also with `--x-assign unique` and `--x-initial unique` |
| Icarus Verilog 13 | bits 12 to 6 unknown |
| Yosys (`read_slang`, `proc`, `opt`) on `fs_speed_bridge` | the conversion's XOR cells go away and seven bits of `rd_code_part` become constants |

The Yosys netlist of the bridge with the fault keeps only bits 10 and 5 to 0
as flip-flops, and bit 10 loads 0 after its reset value of 1:

```
cell $adff ... ARST_VALUE 7'1000000
  connect \D { 1'0 \u_rd_ptr.stage [5:0] }
  connect \Q { \rd_code_part [10] \rd_code_part [5:0] }
connect { \rd_code_part [12:11] \rd_code_part [9:6] } 6'000000
```

The write side then places the reader between addresses 0 and 63 on the
other lap. The data buffer looks full from the first word, and every frame
is dropped as an overflow. Read as 0, the missing bit leaves the function
unchanged for every code, so every Verilator simulation passes the fault,
`bulk` on a copy with it included (52 frames accepted on each port, no drop), and
`make lint` is clean, because the index in `gray_to_bin` is not a constant.
Only the synthesized logic shows it, and the netlist smoke test, which runs
the whole synthesized design, needs a 17-minute build and is not in CI.

`make rx-netlist` (`tb/netlist/rx_port.sh`) synthesizes `fs_rx_port` alone
with the options of `flow/synth.sh`, puts its netlist in place of the four
receive ports and runs `bulk` in the top-level testbench against the model,
with the counter check. It also fails when a frame never reached the core,
because the model comparison takes such a frame as a drop. The define
`RX_NETLIST` removes the testbench's probes into the ports and every
scenario but `plain` (*Verification*, section "Receive port netlist run").

| | unchanged RTL (ad1384d) | with the fault |
|---|---|---|
| port netlist | 762 LUT4, 690 TRELLIS_FF | 746 LUT4, 668 TRELLIS_FF |
| frames accepted per port | 52 | 0, 52 overflows |
| counter check | 199 of 199 | 8 outside prediction |
| result | passed | failed |

```
FAIL counters: 8 outside prediction: port0.frames read 0, predicted = 52 (good frames of the port file); port0.overflow read 52, predicted = 0 (the reader keeps up); ...
rx netlist: 52 frames of port0 never reached the core
```

The target took 93 s on 15 cores with the model built: synthesis 8 s,
preparation 1 s, testbench build 58 s, run and comparison 27 s. The
parameter check stopped the build when `fs_top` was given a LOSS_CYCLES of
50.

Both faults were planted again in clean copies of 3888d6b. `tb/top/run.sh
mdio` failed with the same SCRATCH line and `make rx-netlist` with the same
eight counters and 52 unused frames on each port.

## Not covered

- Only the receive ports run as netlists in CI, on plain traffic. Port
  resets, clock loss and the probes that `RX_NETLIST` removes do not run on
  the synthesized port.
- An unknown value is seen only where synthesis folds it into a constant
  that changes behaviour on `bulk`. One folded into a harmless value, or one
  in another unit, is not seen.
- SCRATCH is checked against the power-on reset only. No case checks that a
  core or USB reset leaves it unchanged.
- The `mdio` case does not run on a netlist.
