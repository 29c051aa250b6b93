Interface
=========

The prototype is seen from outside through its pins, the accelerator memory
and the host registers. This document gives the behaviour of every external
pin group, every register of every window, and the outcome wherever two
requests meet on one address or resource. The internal interfaces and record
layouts are those of *Data formats and internal interfaces*, and the pin
locations and banks are those of the *Pin and bank plan*.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - Group
     - Dir
     - Behaviour
   * - clk25
     - in
     - 25 MHz reference of the PLL. Every clock of the prototype except the
       receive clocks and usb_clk derives from it.
   * - rst_btn_n
     - in
     - Low asserts the power-on reset of every domain at once, and PLL loss
       of lock does the same. The release is synchronized into each clock.
   * - rgmii_rxc, rgmii_rxd, rgmii_rx_ctl
     - in
     - RGMII receive at 1000 Mb/s, one port per PHY. Frames are taken and
       checked as given in *Receive port*, section "Receive MAC".
   * - rgmii_txc
     - out
     - 125 MHz, a quarter period after the transmit data, from the end of the
       power-on reset.
   * - rgmii_txd, rgmii_tx_ctl
     - out
     - Held low, so the transmit side is always idle.
   * - mdc
     - out
     - Management clock of the clause 22 master, given in "PHY management"
       below. Low between frames and while the power-on reset is asserted.
   * - mdio
     - io
     - Management data, shared by the four PHYs. Driven only during the
       master's own bits of a frame, and otherwise released to the pull-up.
   * - phy_rst_n
     - out
     - One pin per PHY. Low while the power-on reset is asserted in core_clk,
       and afterwards low while the PHY's bit of PHY_RESET is set.
   * - sdram_a_*, sdram_b_*
     - io
     - One 8M × 32 SDR SDRAM each, at 125 MHz. CKE is held high and CLK runs
       whenever the PLL does. Commands, initialization, refresh and timing
       are given in *Memory fabric and SDRAM controllers*.
   * - usb_*
     - io
     - Synchronous 245 FIFO of the USB bridge, given in *Host bridge*,
       section "FIFO interface".
   * - led[3:0]
     - out
     - Status, below.

=======  ==================================================================
LED      High while
=======  ==================================================================
led[0]   the PLL is locked
led[1]   the core is out of reset
led[2]   at least one receive port is down
led[3]   bit 24 of a core_clk counter is set, so it blinks with a period
         of 0.67 s while core_clk runs
=======  ==================================================================

Memory
------

The host reads accelerator memory with the memory read command of the *Host
bridge*. The layout and the ring entry are given in *Data formats and
internal interfaces*, sections "Memory map" and "Ring entry", and the
contents of a published page in *Reassembly decisions*, section "Page
contents". Every ring entry reads zero after power-on and after each core
reset, from the time bit 2 of the ring manager status is set until the entry
is written. The DMA writes only the bytes of its extents, so the bytes of a
page beyond its valid length, and pages not published since the last reset,
keep whatever was written there before.

Register access
---------------

The host reads and writes 32-bit registers with the commands of the *Host
bridge*, section "Commands". Addresses are byte addresses, and each window
holds 1 KB.

.. list-table::
   :header-rows: 1
   :widths: 16 34 30 20

   * - Window
     - Unit
     - Registers in
     - Reset
   * - 0x0000
     - global, identity, domain resets
     - *Host bridge*, "Global window"
     - power-on
   * - 0x0400
     - hash key and parsers
     - *Receive data path*, "Registers"
     - core
   * - 0x0800
     - RSS indirection table
     - *Reassembly engine*, "Registers"
     - core
   * - 0x0C00
     - flow table
     - same
     - core
   * - 0x1000
     - reassembly engine
     - same
     - core
   * - 0x1400
     - partial-page store and movers
     - same
     - core
   * - 0x1800
     - ring manager and page DMA
     - below
     - core
   * - 0x1C00
     - page consumer
     - below
     - core
   * - 0x2000, 0x2400, 0x2800, 0x2C00
     - receive ports 0 to 3
     - *Receive port*, "Counters and registers"
     - core
   * - 0x3000
     - memory fabric
     - *Memory fabric and SDRAM controllers*, "Registers"
     - core
   * - 0x3400, 0x3800
     - SDRAM controllers A and B
     - same
     - counters memory, window core
   * - 0x3C00
     - trace unit
     - below
     - core
   * - 0x4000
     - host bridge counters
     - *Host bridge*, "Host bridge window"
     - power-on
   * - 0x4400
     - PHY management (MDIO master and PHY resets)
     - below
     - power-on
   * - 0x4800 to 0xFFFC
     - none, reads return 0 and writes are dropped
     -
     -

The reset column names the reset that returns a window's registers and
counters to their reset values. In the global window SCRATCH resets to 0 and
the other registers show live status. In every window, an offset that holds
no register reads 0 and a write to it is dropped, and so is a write to a
register marked RO. RW registers are read and written. Bits outside a
register's fields read 0 and are ignored on write.

Data path and engine windows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hash key of the parsers' window (0x0400) is given in *Receive data
path*, section "Registers". The key words are read and write and reset to the
values given there, and every other register of that window and of the
movers' and store's window (0x1400) is a counter, given in "Counters" below.

Reads of a key word return the written value from the next register access.
A write of key words 0 to 3 changes the key of all four parsers between
frames and never within one hash. The key of a frame is decided by the
cycle in which its parser takes the ``rx_frame`` word that holds the last
byte of the IPv4 source address. Counted from the clock edge at which the
core takes the write request, a frame whose word is taken up to 17 core
cycles after that edge is hashed with the key before the write, and a frame
whose word is taken 18 or more cycles after it with the new key. The change
is delayed only while a frame that started with the key before the current
one is still being taken, so that frame keeps its key, and both figures then
move by the length of the delay (*Receive data path*, section "Flow hash").
A write that the core takes before the previous write has taken effect
restarts the change, and the figures then count from the later write.
Otherwise every write takes effect on its own, so frames that pass between
the writes of a multi-word key are hashed with the key as it stood after
each write. Words 4 to 9 do not take part in an IPv4 hash.

A flow keeps the set and ring that its first hash gave it. After a key
change its next segment has another hash, finds no entry in its new set and
starts a new entry there as a flow first seen on a data segment (*Reassembly
decisions*). The old entry and its open page stay until they are replaced,
evicted or flushed by the idle limit. A key write during traffic is
therefore allowed, but it restarts every flow, and the key is normally
written once after each core reset, before traffic.

The RSS table, the flow table's error injection and the engine's registers
are given in *Reassembly engine*, section "Registers", and the engine's
counters in "Counters" below. Every
register there resets to 0 except the RSS table, whose entry i resets to ring
i mod 16. The ring of a flow is read from the RSS table when the flow's entry
is created, so a change of the table affects only flows created after it. An
idle limit written while traffic runs takes effect at the next idle check.

Ring manager and page DMA (0x1800)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each ring's pool is a range of page numbers. Page p is at byte address
0x4_0000 + 4,096p, so a range must lie inside pages 0 to 16,319, and ranges of
different rings must not overlap. A write of any range register rebuilds the
whole pool and forgets the pages in use (*Ring manager and page DMA*, section
"Page pool"), so the ranges are written after a core reset and before
traffic. The engine takes no descriptor while the pool is rebuilt and its
prefetched pages are fetched, which ends within 1,024 core cycles of the
last range write. A descriptor accepted
before a range write can still be decided during the rebuild and is then
refused.

==========  ======  ========  ==========================================================
Offset      Access  Reset     Meaning
==========  ======  ========  ==========================================================
0x000 + 4r  RW      see text  ring r (0 to 15) pool, [13:0] first page, [30:16] page
                              count. Resets to first page 1,020r and count 1,020.
0x040 + 4r  RO      0x400     ring r, [9:0] index of the next entry, [10] its phase
0x080 + 4r  RO      1,020     ring r, free pages in the pool, prefetched pages included
0x0C0       RO      0         [0] ready for descriptors, [1] pool built and every
                              ring's pages prefetched, [2] rings cleared
0x0C4       RO      0         [15:0] largest time in core cycles from the DMA taking a
                              close record to the publication of its entry, modulo
                              65,536
==========  ======  ========  ==========================================================

The phase of a ring's next entry is 1 on the first pass after reset and
alternates at each wrap. The ready bit is low while the rings are cleared,
while the pool is built and in the cycle of a range write.

Page consumer (0x1C00)
~~~~~~~~~~~~~~~~~~~~~~

The consumer returns pages as given in *Ring manager and page DMA*, section
"Page consumer". A smaller delay written while a ring's pages are held
releases them in ring order.

==========  ======  =====  ==========================================================
Offset      Access  Reset  Meaning
==========  ======  =====  ==========================================================
0x000 + 4r  RW      0      ring r (0 to 15), [19:0] delay in units of 16 core cycles
                           (0.32 µs)
==========  ======  =====  ==========================================================

Trace unit (0x3C00)
~~~~~~~~~~~~~~~~~~~

The trace unit records the engine's trace records (*Data formats and
internal interfaces*, "Trace record") in a buffer of 3,072 entries. Arming
restarts the buffer at index 0. From the cycle after the arm write, every
record is written, and the first record r with (r XOR match) AND mask equal
to zero is the trigger. The unit then writes the number of records set by
the post-trigger count and stops. A mask of zero makes the first record the
trigger. A record offered in the cycle of the arm write is not part of the
new capture, and a record offered in the cycle of a stop write is still
written.

A capture of n records since arming, with the trigger as record t (counted
from 0), leaves the write index at n mod 3,072 and the trigger index at t mod
3,072. The wrapped bit is set once n reaches 3,072. The buffer then holds the last 3,072 records
with the oldest at the write index, and otherwise the n records from index
0. A post-trigger count of 3,072 or more overwrites the trigger record
itself. The unit writes only the engine's records, so a trigger on kind 7
never fires and the unit keeps the last 3,072 records until it is stopped.

The status bits follow the capture as below. Arming clears the triggered,
done and wrapped bits, and the trigger index is meaningful only while the
triggered bit is set.

========================================  =====  =========  ====
Capture                                   armed  triggered  done
========================================  =====  =========  ====
after reset                               0      0          0
armed, waiting for the trigger            1      0          0
writing the post-trigger records          0      1          0
post-trigger records written              0      1          1
stopped by the host before the trigger    0      0          1
stopped by the host after the trigger     0      1          1
========================================  =====  =========  ====

The host reads a record by writing its index and then reading the three
record words. The words follow a new read index from the next command on,
since the buffer read takes two core cycles and a command takes longer to
arrive.

======  ======  =====  ==========================================================
Offset  Access  Reset  Meaning
======  ======  =====  ==========================================================
0x000   RW      0      write [0] to arm and [1] to stop (stop wins). Reads [0]
                       armed, [1] triggered, [2] done, [3] wrapped
0x004   RW      0      trigger mask bits 31 to 0
0x008   RW      0      trigger mask bits 63 to 32
0x00C   RW      0      [7:0] trigger mask bits 71 to 64
0x010   RW      0      match value bits 31 to 0
0x014   RW      0      match value bits 63 to 32
0x018   RW      0      [7:0] match value bits 71 to 64
0x01C   RW      1,536  [11:0] records written after the trigger
0x020   RO      0      [11:0] write index (the next entry written), [27:16]
                       trigger index
0x024   RW      0      [11:0] read index
0x028   RO      none   record at the read index, bits 31 to 0
0x02C   RO      none   record at the read index, bits 63 to 32
0x030   RO      none   [7:0] record at the read index, bits 71 to 64
0x034   RO      3,072  buffer depth
======  ======  =====  ==========================================================

Counters
--------

Every unit keeps 48-bit counters of bytes, frames (or the unit's own
transfers), drops and stalled cycles, and most units keep a few more. A
counter adds its increment in the clock named for its window, wraps at
2^48 and reads 0 after the power-on reset and after the reset named for its
window. A read returns the sum of every increment made before the cycle of
the read strobe, except that the SDRAM controllers answer from a copy (see
"SDRAM controller counters" below).

Counter i of a window is at offset 0x100 + 8i (bits 31 to 0) and
0x104 + 8i (bits 47 to 32), relative to the base of its bank where a window
holds several banks. Reading the low word copies bits 47 to 32 of the same
value into a holding register, and the high-word offset returns that
register. One holding register serves a bank of counters (each parser, each
mover, the page store, the engine, the ring manager, the consumer) or a whole
window (each receive port, the memory fabric, each SDRAM controller, the
trace unit, the host bridge), so the high word is read directly after the
low word of the same counter, and a low-word read of another counter of the
bank in between replaces the held value. A high word read before any low word returns 0. Reads have no
side effect on any count except the host bridge's own.

The tables give, for every counter, the event that increments it and the
value a testbench can expect. "At rest" means that traffic has stopped and
the counter no longer changes: every frame delivered, every extent executed
and every close published or returned, with no domain reset since the
counters were cleared. Where the value depends on timing, a bound is given
instead. The model's trace records and ring entries, the accept log (``D``
and ``P`` lines) and the frames sent by the PHY models are the sources named
below.

Receive port counters (0x2000, 0x2400, 0x2800, 0x2C00)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Counted at core_clk and cleared by the core reset. Drops reach core_clk as
records through the port's record queue, a few core cycles after the frame
ends on the wire. The drop reason is the first that applies, in the order of
*Receive port*, section "Speed bridge".

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Offset
     - Counter
     - Increment and expected value
   * - 0x100
     - bytes delivered
     - 4 for every word taken on rx_frame (rx_valid and rx_ready) except the
       last of a frame, rx_count + 1 for the last. A frame adds its length
       without the FCS. Equal to the bytes of the port's parser in every
       cycle.
   * - 0x108
     - frames delivered
     - 1 for every last word taken. At rest, the frames sent by the PHY model
       less every drop below.
   * - 0x110
     - frames dropped
     - the sum of 0x120 to 0x150 and 0x160, made in the same cycles
   * - 0x118
     - stalled cycles
     - 1 in every cycle with rx_valid high and rx_ready low. Equal to the
       stalled cycles of the port's parser in every cycle. Zero while the
       parser has room for a maximum frame and a free descriptor entry.
   * - 0x120
     - bad FCS
     - 1 per frame with a wrong CRC residue and no other reason (PHY flag
       ``fcs``)
   * - 0x128
     - RX_ER
     - 1 per frame with RX_ER inside it (PHY flag ``er``)
   * - 0x130
     - runts
     - 1 per frame below 64 bytes from the destination address through the
       FCS, without RX_ER
   * - 0x138
     - oversize
     - 1 per frame above 1,522 bytes, without RX_ER
   * - 0x140
     - overflow
     - 1 per otherwise good frame that found the data store or frame queue
       full. Zero while the reader keeps up, at most every frame sent to a
       stalled reader beyond the 12,288 bytes or 256 frames that the bridge
       holds.
   * - 0x148
     - clock loss
     - 1 when the port goes down with a frame that the MAC has taken (from
       the cycle after its first byte is loaded) and the bridge has not yet
       committed or recorded, so at most 1 per loss of RXC
   * - 0x150
     - commanded reset
     - 1 per frame cut by the quiesce of a commanded port reset, in its
       preamble or after it, so at most 1 per command
   * - 0x158
     - times down
     - 1 when ``rx_down`` rises. Exactly 1 per loss of RXC longer than
       2.5 µs, and none for a loss shorter than 2 µs
   * - 0x160
     - frames not received
     - 1 per frame whose RX_DV rises while the MAC is not listening: while
       the port's receive logic is in reset (the port down or a commanded
       reset), while the quiesce of a commanded reset is held, and after the
       reset until the MAC has seen an idle line. This covers the frames sent
       in the 100 µs before a recovering port is up. Also 1 per frame that
       leaves its preamble other than through the SFD: a byte other than
       0x55 before the SFD or RX_DV falling. A frame whose
       first byte is the last one loaded before RXC stops is counted here
       when the clock returns. A frame already on the line when a core reset
       ends is not counted.

Parser counters (0x0400)
~~~~~~~~~~~~~~~~~~~~~~~~

Counted at core_clk and cleared by the core reset. Port p has a bank at
0x100 + 0x80p.

.. list-table::
   :header-rows: 1
   :widths: 12 26 62

   * - Offset
     - Counter
     - Increment and expected value
   * - 0x100
     - bytes of frames taken
     - 4 for every word accepted except the last of a frame, rx_count + 1 for
       the last. Equal to the receive port's 0x100.
   * - 0x108
     - frames
     - 1 in the cycle after a frame's last word. At rest, the receive port's
       0x108 and the number of ``D`` lines of the port in the accept log.
   * - 0x110
     - frames not steered
     - 1 per frame of class 1 to 5. At rest, the DROP NOT_STEERED records of
       the port.
   * - 0x118
     - stalled cycles
     - 1 in every cycle with rx_valid high and rx_ready low, the same cycles
       as the receive port's 0x118
   * - 0x120 + 8(c - 1)
     - frames of class c, c = 1 to 5
     - 1 per frame of class c, so that 0x120 to 0x140 add up to 0x110

Mover and page store counters (0x1400)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Counted at core_clk and cleared by the core reset. Mover m has a bank at
0x100 + 0x40m and the store a bank at 0x200. The store has no counter of its
own for bytes or stalled cycles, because every byte it holds is written by a
mover (the movers' 0x100) and the only wait at its write port is a mover's
wait for its turn (the movers' 0x120).

.. list-table::
   :header-rows: 1
   :widths: 12 26 62

   * - Offset
     - Counter
     - Increment and expected value
   * - 0x100 + 0x40m
     - bytes written into the store
     - the bytes copied into the row buffer in the cycle, 0 to 4. At rest the
       four movers add up to the engine's 0x100.
   * - 0x108 + 0x40m
     - extents taken
     - 1 per extent loaded, count 0 included. At rest at least one for every
       class 0 descriptor of the port with payload, and at most six.
   * - 0x110 + 0x40m
     - payload bytes discarded
     - the bytes taken from the staging FIFO and not copied (before
       ``seg_off`` and after the last extent). At rest 0x100 + 0x110 of mover
       m equals the sum of the payload lengths of the class 0 descriptors of
       port m.
   * - 0x118 + 0x40m
     - cycles waiting for ``buffer_gen``
     - 1 in every cycle with an extent ready to copy whose generation does not
       yet own the buffer
   * - 0x120 + 0x40m
     - cycles with a row waiting for its write turn
     - 1 in every cycle with a row offered outside the mover's turn. At most 3
       per row that the mover writes.
   * - 0x200
     - rows written by the movers
     - 1 per write turn taken. Each extent writes every 64-byte row it
       touches once, so at rest this is the sum over all extents of the rows
       each touches.
   * - 0x208
     - rows read
     - 1 per row read by the page DMA, three cycles after the address. The
       DMA reads a row four times for each chunk. A row kept pending
       (*Ring manager and page DMA*, section "Copy-out") is copied once for
       all the mover writes that it gathers, and the pending row of a page
       still open is not read, so at rest this is at most four times 0x200.
   * - 0x210
     - rows read with a parity error
     - 1 per row read with a byte of odd parity. Zero without a damaged RAM.

Engine and flow table counters (0x1000)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine window holds the counters of the engine and of the flow table,
counted at core_clk and cleared by the core reset. The flow table window
(0x0C00) and the RSS window (0x0800) hold no counters. The records counted
here are those that the model produces from the accept log, so at rest each
record counter equals the model's number of records of its kind.

.. list-table::
   :header-rows: 1
   :widths: 8 26 66

   * - Offset
     - Counter
     - Increment and expected value
   * - 0x100
     - payload bytes written
     - the sum of the extent counts of a decision, two cycles after it. At
       rest, the sum of the length field of the MERGE and HOLD records.
   * - 0x108
     - descriptors accepted
     - 1 per descriptor accepted. At rest, the ``D`` lines of the accept log.
   * - 0x110
     - DROP records
     - 1 per DROP record
   * - 0x118
     - stalled cycles
     - 1 in every cycle in which a port offers a descriptor and lacks room in
       its extent queue or in the close queue. A descriptor held back only
       because the rings or the flow table are still being cleared after
       reset is not counted.
   * - 0x120
     - MERGE records
     - 1 per MERGE record
   * - 0x128
     - HOLD records
     - 1 per HOLD record
   * - 0x130
     - FLUSH records
     - 1 per FLUSH record, idle flushes included
   * - 0x138
     - EVICT records
     - 1 per EVICT record, EVICT_FLOW records of a replaced flow that had no
       page included
   * - 0x140
     - COMPLETE records
     - 1 per COMPLETE record
   * - 0x148
     - ways with a corrected word
     - per lookup of a class 0 descriptor, 1 for each way in which at least
       one of the three words had a single-bit error. An injected single
       error is corrected by the write back of its lookup, so it is counted
       once.
   * - 0x150
     - ways with an uncorrectable word
     - per lookup of a class 0 descriptor, 1 for each way with an
       uncorrectable word. The word stays until its way is allocated, so it
       is counted again by every lookup of its set until then.
   * - 0x158
     - idle checks
     - 1 per slot without a descriptor, at the decision of the slot. Every
       slot is a descriptor or an idle check, so 0x108 + 0x158 grows by one
       every 6 core cycles from the release of the core reset and differs
       from the core cycles since the release divided by 6 by at most 2.

The records of one descriptor are counted together, 2 to 6 cycles after its
decision, and the flow table clear after reset takes 1,024 cycles in which
slots are idle checks.

Ring manager counters (0x1800)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Counted at core_clk and cleared by the core reset. Every ring clear after a
reset writes 4,096 blocks of 64 bytes through the same path as pages, and
they are counted like any write.

.. list-table::
   :header-rows: 1
   :widths: 8 26 66

   * - Offset
     - Counter
     - Increment and expected value
   * - 0x100
     - bytes written to memory
     - the byte enables set in each data beat taken by the fabric. At rest,
       262,144 for the ring clear, plus the movers' 0x100 (every copied
       extent is written, islands of discarded pages included), plus 16 per
       entry in 0x108, plus the bytes of the blocks counted in 0x120.
   * - 0x108
     - ring entries published
     - 1 per ``publish_valid``. At rest, the model's ring entries.
   * - 0x110
     - pages discarded
     - 1 per page closed with no in-order byte, once it is returned. At rest,
       0x128 less 0x108 less the open slots (engine status bits 13 to 8).
   * - 0x118
     - stalled cycles
     - 1 in every cycle with a write command or a data beat offered to the
       fabric and not taken
   * - 0x120
     - blocks written again
     - 1 per block issued again after a memory epoch change. Zero without a
       memory reset.
   * - 0x128
     - pages taken from the pools
     - 1 per page taken by the engine. At rest, the ``P`` lines with a page.
   * - 0x130
     - pages returned to the pools
     - 1 per page put back into the bitmap, discarded pages and pages
       returned by the consumer alike. At rest with every consumer delay
       elapsed, 0x108 + 0x110.
   * - 0x138
     - pool refusals
     - 1 per page open that found no page for its ring, one cycle after the
       decision. At rest, the ``P`` lines with page -1.
   * - 0x140
     - completions of another generation
     - 1 per completion whose generation does not own its buffer. Zero in
       correct operation.
   * - 0x148
     - acknowledgements of another epoch
     - 1 per acknowledgement dropped because its core or memory epoch is not
       the current one. Zero without a domain reset.

Page consumer counters (0x1C00)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Counted at core_clk and cleared by the core reset. The consumer reads entries
in blocks of four and keeps those that belong to the read.

.. list-table::
   :header-rows: 1
   :widths: 8 26 66

   * - Offset
     - Counter
     - Increment and expected value
   * - 0x100
     - bytes read
     - 16 per read beat returned, so 64 per block read
   * - 0x108
     - ring entries read
     - 1 per beat kept as an entry. At rest with every delay elapsed, the
       ring manager's 0x108.
   * - 0x110
     - entries read with the wrong phase
     - 1 per entry kept whose phase is not the one expected for its index.
       Zero in correct operation.
   * - 0x118
     - stalled cycles
     - 1 in every cycle with a read command not taken by the fabric or a page
       return not taken by the pool
   * - 0x120
     - pages returned
     - 1 per page return taken by the pool. At rest with every delay elapsed,
       0x108 less 0x110.
   * - 0x128
     - publications out of ring order
     - 1 per publication whose index is not the next one of its ring. Zero in
       correct operation.

Memory fabric counters (0x3000)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Counted at core_clk and cleared by the core reset.

.. list-table::
   :header-rows: 1
   :widths: 8 26 66

   * - Offset
     - Counter
     - Increment and expected value
   * - 0x100
     - bytes
     - 64 per write or read command taken
   * - 0x108
     - commands
     - 1 per write or read command taken. At rest, the 4,096 blocks of the
       ring clear, plus the page store's rows written (0x1400 + 0x200), plus
       one per block of ring entries (at least a quarter of the ring
       manager's 0x108 and at most all of it), plus the ring manager's 0x120,
       plus the consumer's 0x100 / 64, plus the host's block reads.
   * - 0x110
     - writes lost at a memory reset
     - when a memory reset is seen at core_clk, the write commands taken and
       not yet acknowledged. Zero without a memory reset. Reads in flight at
       the reset are not counted.
   * - 0x118
     - stalled cycles
     - 1 in every cycle in which a write command, a write beat or a read
       command of either port is offered and not taken

SDRAM controller counters (0x3400, 0x3800)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Counted at mem_clk, two cycles after the event, and cleared by the memory
reset of the controller. The memory side copies all eight counters at once
into a word that crosses to core_clk, and a read returns the last copy that
has arrived, at most about 0.15 µs old. After a core reset the copy reads 0
until the next one arrives. The value at rest is therefore exact once the
memory has been idle for 1 µs.

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - Offset
     - Counter
     - Increment and expected value
   * - 0x100
     - bytes
     - 64 per block moved
   * - 0x108
     - blocks
     - 1 per block moved, at its second column command. At rest since the
       power-on reset, the two controllers add up to the fabric's 0x108.
   * - 0x110
     - partial blocks
     - 1 for a write head that arrives before the fourth beat of the block
       before it, and 1 for every beat that arrives without a head. Zero
       without a reset of the writer.
   * - 0x118
     - stalled cycles
     - 1 in every cycle with no command issued after a cycle in which slot 0
       held an access. It has no exact prediction. It is zero when no access
       was taken, and it cannot exceed the cycles since initialization.
   * - 0x120
     - busy cycles
     - 1 in every cycle with the data bus in use. A block holds the bus for
       16 cycles, so at rest this is 16 × 0x108.
   * - 0x128
     - refreshes
     - 1 per REFRESH command, the eight of initialization included. From
       8 + ⌊t / 1,875⌋ - 3 to 8 + ⌊t / 1,875⌋ after t mem_clk cycles of
       operation since initialization ended.
   * - 0x130
     - row hits
     - 1 per access that found its row open on entering slot 1
   * - 0x138
     - row misses
     - 1 per access that needed PRECHARGE or ACTIVATE. At rest 0x130 + 0x138
       equals 0x108.

Trace unit counters (0x3C00)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Counted at core_clk and cleared by the core reset. The engine emits records
whether or not the unit captures them.

.. list-table::
   :header-rows: 1
   :widths: 8 26 66

   * - Offset
     - Counter
     - Increment and expected value
   * - 0x100
     - bytes written
     - 9 per record written
   * - 0x108
     - records written
     - 1 per record written into the buffer while armed or triggered
   * - 0x110
     - records not captured
     - 1 per record offered while idle or done. At rest 0x108 + 0x110 equals
       the sum of the engine's record counters (0x110 and 0x120 to 0x140).
   * - 0x118
     - stalled cycles
     - always 0, because the engine's trace output has no ready

Host bridge counters (0x4000)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Counted at core_clk and cleared by the power-on reset only. The host's own
commands are counted, including the read that returns the value. A read of a
low word is counted before it is answered, so bytes read back include the
three bytes of that read.

.. list-table::
   :header-rows: 1
   :widths: 8 26 66

   * - Offset
     - Counter
     - Increment and expected value
   * - 0x100
     - bytes received
     - 1 per byte taken from the host. Without a USB reset, 7 per register
       write, 3 per register read, 7 per memory read and 1 per byte in 0x110.
   * - 0x108
     - commands
     - 1 per opcode byte of a write, read or memory read
   * - 0x110
     - bytes dropped
     - 1 per byte received where an opcode is expected that is not one.
       A command cut by a USB reset is dropped without a count.
   * - 0x118
     - stalled cycles
     - 1 in every core cycle in which a reply byte waits for room in the
       queue to the USB clock, which happens while the host does not read

PHY management (0x4400)
~~~~~~~~~~~~~~~~~~~~~~~

The MDIO master (fs_mdio) runs IEEE 802.3 clause 22 management frames on
the MDC and MDIO pins that the four PHYs share, and it drives the four PHY
reset pins. It runs at core_clk and is reset only by the power-on reset.

A write of COMMAND starts one frame when none is running. Every field is sent
most significant bit first.

=========  =====  ======================================  ======================
Bit        Field  Read frame                              Write frame
=========  =====  ======================================  ======================
0 to 31    PRE    32 ones, driven                         same
32, 33     ST     01, driven                              same
34, 35     OP     10, driven                              01, driven
36 to 40   PHYAD  COMMAND [28:24], driven                 same
41 to 45   REGAD  COMMAND [20:16], driven                 same
46, 47     TA     released, the PHY drives bit 47 low     10, driven
48 to 63   DATA   released, driven by the PHY             COMMAND [15:0], driven
64         IDLE   released                                released
=========  =====  ======================================  ======================

A frame has 65 MDC cycles. STATUS shows busy for 1,560 core cycles
(31.2 µs), from the cycle after the COMMAND write that starts the frame to
the end of its idle bit. The host polls STATUS until busy is low before it
writes the next command or uses the read data.

======  ======  =====  ==============================================================
Offset  Access  Reset  Meaning
======  ======  =====  ==============================================================
0x000   RW      0      COMMAND. [15:0] write data, [20:16] register address, [28:24]
                       PHY address, [31] 1 for a write and 0 for a read. Reads return
                       the last command taken.
0x004   RO      0      STATUS. [15:0] data of the last read frame, [16] busy, [17] no
                       answer, [18] command dropped
0x008   RW      0      PHY_RESET. [3:0] bit p set holds phy_rst_n[p] low
======  ======  =====  ==============================================================

STATUS [15:0] is loaded from the 16 data bits when a read frame ends, and a
write frame leaves it unchanged. Bits 17 and 18 are cleared when a command
is taken. Bit 17 is set at the end of a read frame whose bit 47
was high, which means that no PHY answered at that address, and the data of
such a read is whatever the line showed (0xFFFF with the pull-up alone).
Bit 18 is set by a COMMAND write that arrives while busy is high. Such a
command is dropped and does not change COMMAND.

======  ======  =====  ==================================================
Offset  Access  Reset  Counter
======  ======  =====  ==================================================
0x100   RO      0      bytes, 2 data bytes per completed frame
0x108   RO      0      frames completed
0x110   RO      0      commands dropped because a frame was running
0x118   RO      0      stalled cycles, always 0
0x120   RO      0      read frames with no answer
======  ======  =====  ==================================================

MDC is high for 12 core cycles and low for 12, so it runs at 2.083 MHz,
and it stays low between frames. MDC, the MDIO output and its
enable are registers at core_clk in the fabric, and the master changes its
MDIO output, or releases it, only where MDC falls. The first preamble bit is
driven 240 ns before the first MDC rising edge. MDIO is released where MDC
falls at the start of bit 46 of a read and bit 64 of a write.

The MDIO input passes the two flops of an fs_sync before it is used, because
the PHY changes it up to 300 ns after an MDC rising edge, at any phase of
core_clk. A read bit is therefore the value that the pin had two core cycles
before the core_clk edge that raises MDC at the end of that bit. The
pin delays of MDC and MDIO, a few nanoseconds, are left out of the figures
below. Figures marked (a) are assumed for the board.

=================================================  ==========================
Figure                                             Value
=================================================  ==========================
MDC period, high time, low time                    480 ns, 240 ns, 240 ns
MDIO setup to MDC rising, master driving           240 ns (clause 22: 10 ns)
MDIO hold after MDC rising, master driving         240 ns (clause 22: 10 ns)
PHY MDIO valid after MDC rising                    300 ns max
read bit taken before MDC rising                   40 ns
read margin after the PHY's 300 ns                 140 ns (480 − 300 − 40)
PHY MDIO hold needed after MDC rising              none
MDIO high after release, no PHY driving (a)        within 680 ns
=================================================  ==========================

When the register address ends in a zero, the no-answer flag relies on the
clause 22 pull-up on the board to raise the line in that time, because the
device's own pull-up (PULLMODE=UP on mdio) is weak.

phy_rst_n[p] is a core_clk register. It is low while the power-on reset is
asserted, and from the first cycle after its release it is the inverse of
PHY_RESET bit p, so with the reset value of 0 the PHYs leave reset with the
prototype. A write of PHY_RESET changes the pins in the cycle after the
write. The power-on reset has no guaranteed length, because it ends when
the button is released or the PLL locks. After power-on the host therefore
resets each PHY by setting its bit for at least 10 ms (a figure assumed for
the board's PHYs) and then clearing it, and waits as long as the PHY requires
before the first frame to it.

fs_mdio is a unit slave on the register bus, and fs_top turns its output and
enable into the tristate MDIO pin.

=======================  ===  ======================================================
fs_mdio port             Dir  Meaning
=======================  ===  ======================================================
clk, rst_n               in   core_clk and the power-on reset released in core_clk
cfg_wr, cfg_rd           in   window strobes, read data in ``cfg_rdata`` the cycle
                              after ``cfg_rd``
cfg_addr[9:2]            in   register offset
cfg_wdata[31:0]          in   write data
cfg_rdata[31:0]          out  read data, zero in cycles without a read
mdc                      out  MDC pin
mdio_out, mdio_oe        out  MDIO value and enable
mdio_in                  in   MDIO pin, not synchronized
phy_rst_n[3:0]           out  PHY reset pins
=======================  ===  ======================================================

Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one address or
resource, or says that the order is free. Where the order is free, each
order gives a result that follows from the rules, and the order that the
engine took is recorded in the accept log. The last column names the unit
testbench (unit) or top-level case (case) that exercises the meeting, or
says that none does.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Case
     - Outcome
     - Shown by
   * - segments of one flow on two ports
     - The engine takes one descriptor per slot, round robin from the port
       after the one last served, so the two segments are decided in the
       order of acceptance, which depends on arrival and is free. Decisions,
       pages and entries follow exactly from that order. The two movers may
       write the same page but never the same byte, so the page contents do
       not depend on which mover writes first.
     - case ``striped``, ``overlap``
   * - two movers on one row
     - The store's write port serves the movers in a fixed rotation of one row
       per cycle. Each write carries byte enables, so writes of different
       extents to one row never disturb each other.
     - unit page_store, mover
   * - a mover write and a DMA read of one row
     - The DMA reads a row only for an extent that has completed, and copies
       only that extent's bytes, so a write of another extent into the same
       row in the same cycle changes nothing that it copies.
     - every case, through the page bytes compared with the model
   * - completions of two movers
     - The DMA takes the completions of the four movers round robin, one at a
       time. The order between movers is free, and each mover's own order is
       kept. A buffer is released only when every extent of its page has been
       copied, so the order changes nothing in memory.
     - unit completion_arb
   * - a page return and an allocation on one ring
     - An allocation takes the ring's prefetched page in the decision, and a
       returned page goes into the free-page bitmap, from which a later refill
       takes it. Which page an open receives is free and is recorded as the
       pool's answer. An open is refused only when the ring holds no
       prefetched page at the decision. Pages discarded by the DMA are put
       back before pages returned by the consumer. Seen at the ports, the
       free pages of ring r are its range count, less the pages taken
       (``pool_take``), plus the pages given back. When the ready bit (0x18C0
       bit 0) rises after a range write or a core reset, every ring with free
       pages offers one.
       After that, an open of ring r is refused only when every free page of
       r was given back less than 128 × (w + 2) core cycles before the
       decision, with w the bitmap words of 32 pages that r's range spans
       (*Ring manager and page DMA*, section "Refill bound"), or when two
       pages of r were taken in the 32 cycles before the refusal.
     - rate case ``rate_minframes``, whose rings publish more entries than
       their pools hold pages; the refusal check of every case
   * - two evictions choosing one slot
     - Cannot occur. A decision opens at most one page, and the slot table is
       updated at the end of the decision, before the next slot searches it.
       A slot that a decision frees before its page open (flow replacement,
       CROSS, COMPLETE) takes part in that decision's search for the first
       closed slot from the allocation pointer, and the oldest open slot is
       evicted only when no slot is closed.
     - case ``slotpressure``, ``dr3_evict_storm``
   * - an idle check and a descriptor on one page slot
     - Cannot occur. A slot of the engine either takes a descriptor or makes
       an idle check.
     - case ``idle``
   * - a host read of a counter in the cycle that the counter counts
     - The read returns every increment made before the cycle of the read
       strobe, and the increment of that cycle shows in the next read
       ("Counters").
     - unit counter_bank
   * - a host write to a counter or to any RO register
     - The write is dropped and the unit's count or status is unchanged.
     - untested
   * - a host write to a register that its unit also changes: the trace
       control register, the flow table's injection control (0x0C00 +
       0x00C) and MDIO COMMAND
     - The host write wins over the unit's change in the same cycle. A trace
       arm in the cycle of a trigger record starts a new capture and the
       trigger is lost. A stop in that cycle keeps the trigger (triggered
       and done both set) and ends the capture with no post-trigger record. An injection control write in the cycle in which a flow table
       write takes the mask stores the new value, so that write is corrupted
       with the old mask and the injection stays armed as written. A COMMAND
       write in the last cycle of a frame is dropped, because busy is still
       high in that cycle (MDIO rows below). No other register is changed by
       its unit.
     - untested in the same cycle
   * - a host memory read of a block that the DMA is writing
     - Each controller takes writes before consumer reads and consumer reads
       before host reads, but finishes an access that it has taken first,
       both halves of a 64-byte block included. A host read returns each
       64-byte block either wholly before or wholly after a write to it, and
       which one is free. Ring entries and pages are read at rest after the
       consumer delays are set to 0xFFFFF and the published count has
       stopped.
     - untested: the memory unit testbench never reads a block with a write
       to it in flight, and ``rate_maxframes_hostread`` does not compare the
       read data
   * - a consumer read and the write of a ring entry
     - The consumer reads an entry only after its publication, which follows
       the entry's acknowledgement, so it never reads a stale entry of the
       current pass.
     - every case whose consumer delay is below 0xFFFFF
   * - a trace record and a readout
     - The buffer is written while the unit is armed or triggered, so a read
       in those states may return a record that is overwritten in the same
       period, and the order is free. The host reads after the status shows
       done, or after a stop.
     - untested while armed, case ``trace_wrap`` after done
   * - a trace arm written during a capture
     - The capture is abandoned and a new one starts. The write index
       returns to 0, the triggered, done and wrapped bits clear, and the
       records of the old capture stay in the buffer until overwritten. A
       record offered in the cycle of the arm write is written at the old
       index and is not part of the new capture.
     - untested
   * - a trace stop written during a capture
     - The capture ends in the cycle of the write, the status shows done and
       the triggered bit is kept. A record offered in that cycle is still
       written. Arm and stop in one write give a stop.
     - unit trace (stop after the trigger), long case ``long_trace_edges``
       (stops 100 µs after arming)
   * - a core reset during a capture
     - The trace unit is reset with the core. The capture ends, the status
       and the write, trigger and read indexes return to 0 and the counters
       clear. The buffer RAM has
       no reset and keeps its records, but no status gives their positions.
     - untested: the trace unit testbench resets a stopped capture only
   * - a hash key write during a frame
     - The frame keeps the key that its hash started with. Which key each
       frame is hashed with is given in "Data path and engine windows".
     - unit parser, case ``hash_key_write``
   * - a register write during a domain reset
     - A core register request (0x0400 to 0x1BFF) waits until the core is
       out of reset and is taken from the second cycle after the release.
       The core takes no request once a commanded reset has raised its
       quiesce, so a request taken before is answered within three cycles,
       long before the reset asserts. The unit windows from 0x1C00 to
       0x3FFF are reset with the core, so during a core reset their writes
       are dropped and their reads return 0. During a memory or receive port
       reset they stay readable. The global, host bridge and PHY management
       windows are never reset except by the power-on reset.
     - case ``dr9_resets_core`` (a read taken after the release); writes
       during a core reset untested
   * - a host reset request while another domain's reset is in progress
     - Every domain has its own sequence. A command for a domain whose
       sequence is running is ignored, and a command for any other domain
       starts at once and runs alongside. Several bits written together
       start their sequences in the same cycle. While the USB sequence runs,
       the host registers take no byte from the host.
     - untested
   * - a pool range write during traffic
     - The rebuild frees every page of every ring, including pages in use, so
       pages can be given out twice. Ranges are written only before traffic.
     - not tested, because the outcome is not allowed
   * - a COMMAND write while an MDIO frame runs
     - The write is dropped, STATUS bit 18 is set and the drop counter counts
       it. The running frame, COMMAND and the read data are unchanged. A
       write in the last cycle of the frame is dropped the same way. The host
       is the only source of commands, so a command written after STATUS
       has shown busy low is always taken.
     - case ``mdio``
   * - a PHY_RESET write during an MDIO frame
     - phy_rst_n changes in the cycle after the write and the frame goes on.
       A PHY held in reset does not answer, so a read frame to it ends with
       the no-answer bit set.
     - case ``mdio``
   * - a domain reset during an MDIO frame
     - The PHY management window is reset only by the power-on reset. A
       commanded reset of the core, memory, USB or a receive port neither
       stops a frame nor changes phy_rst_n. A USB reset can lose the
       acknowledgement of a COMMAND write, and the host then reads COMMAND
       and STATUS to see whether the command was taken. The power-on reset
       ends a frame at once. MDC goes low, MDIO is released, every phy_rst_n
       goes low and the window's registers and counters clear. A PHY that saw
       part of a frame finds the next one by its preamble.
     - case ``mdio``
   * - a core reset during traffic
     - As given in *Clock and reset plan*, section "Single-domain resets".
       Frames held in the bridges and parsers, segments not yet published and
       the core counters are lost. Acknowledgements from before the reset are
       dropped by their epoch. No descriptor is taken until the rings are
       cleared and the host has configured the core again.
     - case ``dr9_resets_core``
   * - a host memory read during a core reset
     - The read is answered with memory's contents, every block once, and
       the host link goes on. A block cut by the
       reset is asked for again (*Host bridge*, section "Commands"), and a
       read sent in the same batch as the reset write is taken during the
       quiesce or the reset and answered.
     - case ``core_reset_read`` (first request from the 17th quiesce cycle
       to 13 cycles past the release); a later block cut by the reset is
       not reached, because the reset write always precedes the read
   * - a memory reset during traffic
     - Nothing that the core has taken is lost. Writes accepted but not
       acknowledged are written again when the memory epoch changes, reads in
       flight are issued again, and memory writes wait about 2.4 µs in all
       while the frames wait in the bridges. A memory read that reaches the
       fabric during the quiesce is answered after the reset.
     - case ``dr9_resets_memory``, ``dr9_resets_memory_early``, unit mem
   * - a USB reset during traffic
     - Traffic is not affected. A command partly received and a reply not
       yet sent are dropped (*Host bridge*, "USB domain reset").
     - case ``dr9_resets_usb``
   * - a receive port reset or clock loss during traffic
     - The frame on the port's line is dropped and counted once, every
       committed frame is delivered, and no other port, flow or counter is
       affected (*Receive port*, "Resets" and "Receive clock loss").
     - case ``resets_rx``, ``dr1_rx_reset``, ``dr2_clock_loss``,
       ``clock_loss_ports``
   * - a power-on reset during traffic
     - Everything in flight is lost and every domain restarts, with the
       SDRAMs' 100 µs power-up wait. A burst cut by the reset can leave one
       block partly written, and the rebuilt pools and cleared rings make
       every page free again.
     - untested during traffic (case ``mdio`` asserts it after traffic)
