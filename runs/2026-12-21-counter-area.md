# Counter logic cells

The counters were the largest single cost in the LUT count. Every counter
bank was changed, and the byte counters of the memory fabric and of the
SDRAM controllers were dropped. The register behaviour is unchanged. The
whole top was synthesized with its hierarchy kept (`bash flow/area.sh
fs_top`) at f8a4ec9, before the change, and at 3c6ee7f.

## Cause and fix

A bank of up to seven counters kept a 48-bit adder per counter. A larger
bank kept its totals in distributed RAM, with a short part count per
counter and one 48-bit adder that took in one part count per cycle, a
second 48-bit adder for the read, and a `filled` flag per counter that
gated both totals with 48 AND gates each.

In every bank now each count is a low part in flip-flops and a high part in
RAM. The low part is sized for the increments of one turn, so it wraps at
most once between two visits, and a wrap only sets a carry flag. The turn
adds the carry into the high part, which needs an incrementer instead of an
adder. A sweep after reset writes every high part from its carry alone,
because the RAM has no reset, and a read of a counter whose turn has not
yet come leaves the high part out at the output, where the read select
already gates every bit. The turn's incrementer is written bit by bit so
that the sweep's mask shares a LUT with each sum bit (78 cells in the
receive port's bank, against 83 for a carry chain and a row of AND gates).
The read's incrementer is a carry chain.

The byte counters of the fabric and of each SDRAM controller added 64 in
exactly the cycles in which the command or block counter added 1, so they
are now read as that counter shifted left by six. Each controller's
snapshot crossing is 48 bits narrower, and the crossing check still finds
its held word by the names of fs_bus_sync.

## Results

| Instance (count) | N | f8a4ec9 | 3c6ee7f |
|---|---|---|---|
| receive port bank (4) | 13 | 681 each | 439 each |
| parser bank (4) | 9 | 515 to 518 | 363 to 365 |
| mover bank (4) | 5 | 437 to 468 | 287 to 292 |
| engine bank | 12 | 1,075 | 591 |
| ring manager bank | 10 | 650 | 417 |
| consumer bank | 6 | 539 | 370 |
| trace bank | 3 | 282 | 255 |
| page store bank | 3 | 265 | 250 |
| all banks | | 9,418 | 6,257 |
| fs_mem_fabric (own logic) | | 1,064 | 1,022 |
| fs_sdram_ctrl (each) | | 1,474 | 1,425 |
| whole top | | 60,900 | 57,574 |

The banks lost 3,161 cells (34%) and the fabric and controllers 140. The
flop counters of the host bridge and the MDIO master are unchanged. A bank
of three or four one-bit counters costs 253 to 267 cells alone, about as
much as their flop counters, because the turn, the read, the two RAM copies
and the output stage cost about 200 cells in any bank. The flop counters of
the proto units were not measured on their own, so the saving on all
counters together is known only from the rows above.

The fabric alone (`run_unit fs_mem_fabric mem_clk:167 core_clk:67` of
`flow/ooc.sh`, seed 1) reaches 169.89 MHz on mem_clk and 115.92 MHz on
core_clk at 3c6ee7f.

## Not done

A cut of 40% in the counters' cells was not reached. A single RAM
read port would serve both the turn and the read only if reads could stall
the turn, and a read strobe in every cycle would then starve a counter whose
low part can wrap twice. Block RAM was not used because a 48-bit high part
with two ports needs three DP16KD per bank. The SDRAM controllers' counters
stay in flip-flops because the copy that crosses to core_clk holds all
counters at one instant, and building it from a RAM over a turn would make
the copy older than the specification's 0.15 µs.
