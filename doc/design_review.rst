Design review
=============

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. Each row gives the failing case, its
severity, the fix taken into the specification, and the test or run that
covers it. Rows DR-1 to DR-12 come from the first review of the architecture,
rows R2-1 to R2-6 from a second review of the plan, rows PM-n from the
protocol models and rows LT-n from measurements of the finished design. The status of each test is kept in the README's known-issues
list, not here.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - RXC stops while a decided 1,518-byte segment is half read. Resetting
       both bridge sides loses the rest of the segment, so the slot's writes
       never complete, and up to 12 KB of committed frames are lost uncounted.
     - high
     - Only the bridge write side is reset. The read side drains every
       committed frame and both pointers restart when they meet.
     - ``rx_port`` unit test (clock stop and host reset with the reader
       stalled), top-level cases ``dr1_rx_reset`` and ``resets_rx0`` to
       ``resets_rx3`` (host reset of each port, a frame at the release)
   * - DR-2
     - The clock-loss divider runs under the port reset, so once the port is
       held down the toggles that would release it never come.
     - high
     - The divider is reset only by the power-on reset.
     - ``rx_port`` unit test (10 µs and 500 µs stops), top-level cases
       ``dr2_clock_loss`` and ``clock_loss_ports`` (mid-frame and idle stops
       on ports 0 and 3, others at line rate)
   * - DR-3
     - An evicted slot is reused about ten cycles after the decision while
       the DMA still copies the old page, so the old page is published with
       the new owner's bytes.
     - high
     - A slot is free at the decision that closes its page, and the new
       owner's writes wait on ``buffer_gen``. Writes are tracked per slot and
       generation.
     - top-level case ``dr3_evict_storm``, ownership model
   * - DR-4
     - Slot availability depends on when memory acknowledges, which the model
       cannot see, so identical traffic gives different decisions.
     - high
     - Slots free at decisions. The pool's answers are model inputs.
     - top-level cases ``dr4_repeat`` and ``dr4_repeat_load`` (same traffic, two host read loads)
   * - DR-5
     - A single outstanding-write count never reaches zero for a flow striped
       over two ports, so write-behind stalls and the page goes out whole
       after its last byte.
     - medium
     - Per-extent completions in mover order, and the DMA copies each
       completed extent.
     - top-level case ``striped`` with page-to-entry latency
   * - DR-6
     - Held islands wait for the hole, so a retransmission on four ports
       releases 32 KB at once and the last entry comes 38 µs after its byte.
     - high
     - The DMA copies every completed extent, islands included.
     - top-level case ``holes`` with worst latency against 30 µs
   * - DR-7
     - Every page's first 512 bytes go to controller 0.
     - high
     - Controller select is address bit 9 XOR bit 12, and bank bits are mixed
       with page bits.
     - ``mem`` unit test (mapping), full-length runs with per-controller busy
       counters
   * - DR-8
     - A replayed capture is dropped as duplicates forever because FIN and
       RST leave the entry live.
     - high
     - FIN and RST flush and invalidate. A SYN on a live entry restarts it
       with the discontinuity flag.
     - model unit tests, top-level case ``finrst``
   * - DR-9
     - A memory reset leaves an accepted write unacknowledged forever, and
       after a core reset old acknowledgements are counted against new
       writes.
     - high
     - Writes and acknowledgements carry core and memory epochs. The DMA
       drops stale acknowledgements and rewrites every unacknowledged write
       when the memory epoch changes.
     - ``dma`` and ``mem`` unit tests, top-level cases ``dr9_resets_memory``,
       ``dr9_resets_memory_early`` and ``dr9_resets_core``, with page
       contents and counters compared across each reset
   * - DR-10
     - A retransmission over one held island needs three extents.
     - low
     - Superseded by R2-3: six extents.
     - model unit tests, top-level case ``overlap``
   * - DR-11
     - An on-chip queue of published pages would need 16 to 32 more RAMs.
     - medium
     - The consumer reads entries back from memory with their publication
       time.
     - synthesis RAM count, full-length run with pool exhaustion
   * - DR-12
     - The page-to-entry budget used a write time below the 128-bit bus
       limit.
     - medium
     - Budget recomputed to 21.7 µs against 30 µs.
     - full-length run with worst and 99.9th percentile latency

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - A FIN segment that arrives ahead of missing data flushed the page and
       invalidated the entry, so the missing bytes became duplicates of a new
       entry and were lost for good.
     - high
     - A FIN acts only when E reaches its sequence number. A FIN segment
       beyond E is dropped (FIN_EARLY) and its retransmission closes the
       flow.
     - model unit test, top-level case ``finrst``
   * - R2-2
     - A mover held behind a buffer wait writes a discarded island into a
       slot already given to another flow, after the old page was copied.
     - high
     - A buffer is released only when every extent decided into its page,
       discarded islands included, has completed.
     - ownership model, ``datapath`` and ``dma`` unit tests
   * - R2-3
     - A retransmission across two islands needs three extents in the
       current page. With four islands it needs five, plus one in the next
       page.
     - high
     - Up to six extents per segment.
     - model unit test, top-level case ``overlap``
   * - R2-4
     - After a core reset, ring entries of the previous run still carry the
       expected phase, so the consumer returns pages that are in use.
     - high
     - Every ring entry is cleared after power-on and each core reset before
       any descriptor is accepted.
     - ``dma`` unit test, top-level case ``dr9_resets_core``
   * - R2-5
     - A write finishes just before a memory reset and its acknowledgement is
       lost, so the page is never published.
     - high
     - On a memory epoch change the DMA rewrites every unacknowledged chunk
       and entry.
     - ownership model, ``dma`` unit test, top-level case ``dr9_resets_memory``
   * - R2-6
     - An asynchronous commanded reset can clear address and write enable of
       a RAM or SDRAM at different times and overwrite committed data.
     - medium
     - A commanded reset first raises quiesce, which stops RAM writes and
       SDRAM commands synchronously, then asserts the reset.
     - ``rx_port`` and ``mem`` unit tests (host reset in mid-traffic), and
       one top-level case per domain with the transfer checks of every port:
       core ``dr9_resets_core``, memory ``dr9_resets_memory``, usb
       ``dr9_resets_usb``, receive ports ``resets_rx0`` to ``resets_rx3``

Protocol models
---------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PM-1
     - Extents and completions named a slot and generation but no page, so a
       DMA copying write-behind regions to the slot's current page wrote a
       closed page's last region into the page that reopened the slot.
     - high
     - Extents and completions carry the SDRAM page.
     - ownership model, ``dma`` unit test, every top-level case
   * - PM-2
     - A discarded page went back to the pool when its buffer was released,
       while a chunk of its island was still on its way to memory.
     - high
     - A discarded page returns only after all of its chunks are
       acknowledged.
     - ownership model, ``dma`` unit test
   * - PM-3
     - After power-on or a core reset the consumer could read a stale entry
       with a valid phase before the rings were cleared.
     - medium
     - The consumer reads only entries announced by ``ring_publish``, which
       starts after the clear.
     - ownership model, top-level case ``dr9_resets_core``
   * - PM-4
     - With the flow-table write-back one cycle later than the next slot's
       read, an idle check misses a slot opened in the slot before and its
       flush is lost.
     - high
     - The write-back lands in the sixth cycle of the slot, before the next
       read, so no forwarding is needed.
     - pipeline model, ``engine`` unit test (idle check after an opening
       segment)

Findings from measurement
-------------------------

Rows LT-n come from the top-level testbench's latency check against the
specification's 30 µs, found after the RTL was written, and each change they
led to was reviewed as the architecture was.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LT-1
     - Four ports of 1,518-byte frames at line rate. A descriptor is written
       at the end of its frame and the staging FIFO held 512 words, so the
       parser started the next frame only after the mover had copied about
       220 words of the last one. A port took about 13.2 µs per frame
       against 12.3 µs of line time, the speed bridges filled and dropped
       frames, and pages waited up to 116 µs (``long_holes``).
     - high
     - The staging FIFO holds 1,024 words, so a maximum payload is moved
       while the next frame is read.
     - latency check in every top-level case, ``long_holes``,
       ``long_dr3_evict_storm``, ``rate_maxframes``

Review of the changes after measurement
---------------------------------------

Rows CR-n come from a review of three changes made after the measurements:
the larger staging FIFO (b3d522a), the reset fixes f89d0e4 and a390e0d, and
the page DMA and fabric changes 119068e to 67b0ab1. The cases were worked
through by hand and, where a figure was needed, run on main at 1b70658 and on
1b70658 merged with 67b0ab1. That merge conflicts in ``fs_mem_fabric`` and
in *Rates and budgets*. In the fabric the write stall register was kept in
front of the new command register.

No fault was found in the staging FIFO change. A port takes about 615 core
cycles of line time per maximum frame, and the parser reads it in 382 cycles
while the mover copies the previous payload in about 460. The start rule of
368 free words holds once the mover has copied 74 words of that payload,
which takes about 93 cycles. With minimum frames the parser needs 18 cycles,
the mover at most 8 and the engine 24 for four ports, against 33.6 cycles of
line time. When a maximum frame is followed by minimum frames, about 14 of
them arrive while its payload is moved, and the extent queue (10 before the
engine holds back) and the descriptor queue (4) take them. The port still
falls below line rate under minimum-frame evictions, as CR-1 gives.

In the reset fixes the assertion and release of every ``fs_async_fifo`` side
and of ``mem_up`` were worked through for a reset during a transfer on the
far side and for a release in the cycle of a transfer, without a fault. On
the merge, ``dr9_resets_memory``, ``dr9_resets_memory_early`` and
``dr9_resets_core`` match the model. The two faults found are in the receive
MAC (CR-2 and CR-3).

In the page DMA changes no fault was found in the close order of each ring's
entries, in publication only after every chunk of the page is acknowledged, in
the buffer release, in the pairing of a held command with its beats across a
memory reset, or in the entry snapshot. On the merge, with a display added to
the fabric, 30 memory resets commanded 300.0 to 301.3 µs into
``dr9_resets_memory`` each found a command held in the fabric with its first
beat waiting, and every run matched the model. No reset cut a block, so the
fabric's path that drops the rest of a cut block was not exercised.

The page rate was recomputed for a page closed on every segment at 5.95 Mpps.
Such a page leaves 8.4 core cycles, of which the chunk path needs 4 + 4/k.
Memory has 21 cycles of each controller per page, or 2.0 accesses per page at
the controller's 21 cycles per access, so with 0.34 consumer reads per page
the entries must combine at least 1.52 to an entry chunk. ``slotpressure`` at
four times the long length (48 flows on 16 rings, 24,672 segments, 24,576
pages) meets this on the merge: 5.952 Mpps accepted with a steady backlog and
no drop, 1.56 entries per entry chunk, no engine stall and 18.4 µs worst
latency. ``rate_minframes``, in which a page closes on every second or third
segment, does not (CR-1).

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR-1
     - ``rate_minframes`` (64-byte frames at 5.95 Mpps over 65 flows on 16
       rings). A page closes only every second or third segment, but every
       segment's extent is copied as its own block. Memory then moves 1.45 to
       1.65 blocks per segment, one every 29 to 25 memory cycles of each
       controller, and with most accesses missing their row (76% at 0cdbc76)
       the controllers fall behind. At 1b70658, as at 0cdbc76, the backlog at
       the pins grows from 88 to 888 frames, the bridges drop 59 frames and
       the worst latency is 164.8 µs. With 67b0ab1 merged, faster publication
       combines only 1.13 entries per entry chunk, blocks moved per segment
       rise from 1.45 to 1.65, the engine is stalled in 81% of the window (44%
       before), 35 frames are dropped and the worst latency is 158.0 µs.
     - high
     - Fewer memory accesses per segment. Short extents of one page row are
       gathered into one block until the row fills, the page closes or a
       bounded wait ends, and a controller serves a queued access to an open
       row ahead of a row miss to another block. Fixed in the page DMA at
       25471be without the bounded wait or the controller change. The
       partial last row of a page's in-order data is kept pending and
       written when a contiguous extent fills or continues it, or once the
       closed page has nothing else to read out (*Ring manager and page
       DMA*, section "Copy-out"). SDRAM blocks per segment fall from 1.65 to
       1.52.
     - ``rate_minframes`` with its steady, drops and wrap checks
       (``make rate``) passes at 25471be with no drop, a backlog of 4, 5
       and 3 frames, the engine never stalled and a worst latency of
       16.8 µs. The unit scenario small_extents and two mutants of the
       pending row in ``tb/unit/dma``.
   * - CR-2
     - A commanded port reset ends with ``quiesce`` falling in the core cycle
       that releases rx_rst_n, as *Receive port*, section "Resets" allows.
       The two levels cross to rx_clk in separate synchronizers, so when the
       core edge falls close to an rx_clk edge, ``stop`` can fall one rx_clk
       cycle after the MAC's logic reset. The MAC then passes from WAIT_IDLE
       through STOPPED back to WAIT_IDLE, and a frame whose preamble begins in
       the first rx_clk cycle after rx_rst_n is released is ignored without a
       count. A directed Icarus run of ``fs_rgmii_rx`` received that frame
       with ``stop`` falling at the release and gave no frame end with
       ``stop`` one cycle late.
     - low
     - Fixed in the MAC at d04a482. Its wait for an idle sample no longer
       looks at ``stop``, so the idle sample taken under the reset stands,
       and a ``stop`` still high once the MAC is idle stops it there. The
       reset controller is unchanged. In the whole port the lost frame was counted as not
       received by the RX_DV rise detector, so it was lost but not
       uncounted. The unit sweep that covers this row also found a frame
       counted twice, as a reset drop and as not received, when its RX_DV
       rose in the cycle that ``stop`` reached the MAC. IDLE no longer ends
       such a frame.
     - ``rx_port`` unit cases "release at a frame start" (``stop`` falling
       with the release and one rx_clk cycle after it, the first preamble
       byte loaded from four edges before the first MAC cycle to four
       after), "quiesce at a frame start" and "frames through a host reset".
       At the top level ``resets_rx0`` to ``resets_rx3`` take the frame that
       starts at the release, but there both levels always cross on the same
       edge, so the late ``stop`` is reached only in the unit test.
   * - CR-3
     - RXC stops right after the edge that loads the first preamble byte into
       the MAC's byte register, or after the next edge. By the rule of
       *Receive port*, section "Resets" the frame is in progress, and a
       quiesce at the same point ends it as a reset drop. The open-frame flag
       is registered from ``in_frame``, which rises one edge after the byte,
       so the flag is still low when the clock stops and no clock-loss drop is
       counted. The directed run showed ``frame_open`` low with the clock
       stopped 0 and 1 edges after the byte, and high after 2.
     - low
     - Fixed in the port at 2cf39fe, not as first proposed (the flag set on
       the edge that loads the byte), because the returning clock also sees
       that frame's RX_DV rise with the MAC in reset and counts it as not
       received, twice in all. The flag is now set in the cycle after a
       frame's first byte is loaded, if the MAC takes it, and cleared only
       when the frame is committed, its drop is recorded or its preamble is
       found lost. A stop right after the edge that loads the first byte
       leaves the frame to be counted as not received when the clock
       returns, as the old port already did. One edge later the old port
       lost the frame without a count. The unit sweep also found a stop 2 or 3 edges after a
       frame's first idle byte losing the frame without a count, the 3 also
       leaving the committed pointer past a frame that had no queue entry,
       so that the port then delivered each later frame with the bytes of
       the one before. The committed pointer now moves with the queue
       entry's write.
     - ``rx_port`` unit case "clock stop at each edge" (RXC stopped after
       each edge from one before the first preamble byte to three after it,
       and from one before the first idle byte to five after it), each frame
       delivered or counted once. ``clock_loss_ports`` stops port 1 one edge
       after a first preamble byte and port 2 two edges after a first idle
       byte, one clock-loss drop each.

Review of the pending rows
--------------------------

Rows PR-n come from a review of the pending rows of the page DMA (f025c4b to
25471be, merged as df783c0) against the requirements and the ownership rules
of *Page ownership and engine pipeline protocols*. The cases were worked
through the RTL by hand. Where a figure was needed, the DMA unit testbench
and top-level cases were run on df783c0, and waits inside the DMA were
measured with displays added to a copy of ``fs_page_dma``.

No fault was found in the ownership of a pending row. A buffer is released
only when ``left`` reaches zero, and the row's extents stay in ``left`` until
the fourth beat of its flush is written. A slot is therefore never reopened
by a new generation while the old row waits, and the flush has cleared
``pend_valid`` before the new generation's first completion. In a striped
flow closed while the other port's completion is still on its way, ``left``
exceeds the row's count until that completion is read out, so the row is
not settled. The completion then joins the row if it starts at the row's
end, and is copied alone otherwise. An island that completes before the
prefix becomes the slot's row, and the prefix, which does not start at the
row's end, is copied whole. The mark taken at the release includes the flush
chunk, because the chunk is allocated before its last beat is written, so
both the ring entry and a discarded page's return to the pool wait for the
flush's acknowledgement. A core reset clears ``pend_valid``,
``pend_settled`` and ``closed`` with the rest of the unit. A memory reset
leaves the row's registers alone and replays an unacknowledged flush like
any other chunk. With ``SEEDS=4`` every scenario of the unit testbench except
evictions passes on df783c0, memory_reset, memory_reset_2 and core_reset
included, but whether a reset fell inside a flush was not measured.

The command rate was recomputed for ``rate_minframes`` from the figures of
25471be. A page holds 64,130 / 34,014 = 1.89 segments and costs 1.30 data
chunks, 0.93 entry chunks and 0.62 consumer reads. That is 2.85 blocks per
page or 1.51 per segment, in line with the 1.52 measured in the rate window.
At 5.95 Mpps each controller then sees 4.5 M accesses per second, one every
27.6 memory cycles, against the 21.0 cycles per access measured for the
controller (a margin of 1.31, and 1.21 at 99a4d1c with 1.65 blocks). The
chunk path needs (1.30 + 0.93) × 4 = 8.9 core cycles per page, or 4.7 of the
8.4 cycles of a segment. A page closed on every segment still takes one data
chunk, now its flush, so the page-rate case of *Rates and budgets* is
unchanged.

For a page closed on its first segment the data write now starts at the
close. The flush takes a cycle for the close event, a cycle for the pick, up
to three for the chunk being issued, and four beats and three cycles into the
chunk buffer, then waits in the send queue and for its acknowledgement. With
acknowledgements within 60 cycles, as in the evictions scenario, this adds
about 70 cycles to the close-to-entry wait when the queue is short. The
measured worst wait is larger, 570 to 750 cycles against 330 to 395 at
99a4d1c, and most of the difference is the wait for the pick (PR-1). With
the pick changed to round robin the worst wait is 385 to 443 cycles.

In the top-level testbench on df783c0 the worst latency of
``dr3_evict_storm`` is 25.563 µs and that of ``slotpressure`` 23.955 µs.
With the round-robin pick they are 20.240 µs and 24.043 µs, so the rise in
``dr3_evict_storm`` comes mostly from the pick order. In ``slotpressure`` no
flush waited more than 17 cycles for the pick. The rise given for it, from
18.4 to 24.0 µs (about 280 cycles), is then the flush itself, which queues
behind the other writes because
memory has no margin in that case (*Memory fabric and SDRAM controllers*,
section "Command rate"). Both stay below the 30 µs limit, but the budget in
*Rates and budgets*, section "Page to ring entry", follows a page completed
by a maximum segment and does not contain this wait.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PR-1
     - The evictions scenario of the DMA unit testbench with ``SEEDS=4``
       (pages of 1 to 6 bytes on 16 rings, one opened about every 8
       cycles). Every page leaves a flush and an entry chunk, so the chunk
       path is nearly full and several closed slots have settled rows at
       once. The pick takes the lowest such slot, so slots 30 and 31 wait
       while lower slots keep closing. From the cycle a row is settled and
       closed to its flush, the worst wait was 384, 471, 265 and 403 cycles
       over the four seeds, each in slot 30 or 31. The release, the page's
       entry and every later entry of its ring wait with it, and the second
       and third seeds wait 750 and 605 cycles from the engine's close to
       publication, above the scenario's bound of 600.
     - medium
     - Fixed in c9bbd58. The pick takes the first closed slot with a
       settled row after the slot flushed last (round robin). With
       ``SEEDS=4`` the worst wait from the engine's close to publication in
       the evictions scenario is 362, 383, 392 and 389 cycles (f03d299),
       against 570, 750, 605 and 584 on f8a4ec9.
     - evictions with ``SEEDS=4``, which fails on f8a4ec9 for seeds 2 and
       3 and passes at f03d299, and the worst latency of
       ``dr3_evict_storm`` (25.563 µs on f8a4ec9, 20.240 µs at d16b7f7)
   * - PR-2
     - A page is closed before its last completion, and that extent spans
       rows without joining a row (a maximum segment in the line_rate
       scenario). Its full rows are copied and its partial last row is kept,
       already settled, while the copy runs under the backlog limit. When
       the slot is the lowest with a settled row, the pick stays on it and
       ``flush_ok`` is low for the whole copy, so every other settled row
       waits behind the limit that flushes were let past. In line_rate the
       row of slot 24 waited 87 cycles behind the copy of slot 18. In
       slow_fabric the row of slot 20 waited 257 cycles behind the copy of
       slot 16, 239 of them with twelve chunks unsent.
     - low
     - Fixed in c9bbd58. The slot being copied is left out of
       ``flush_want_slots`` when the pick is made. A copy that starts in the
       cycle after the pick follows a decision on its slot, which holds the
       registered pick for that cycle, so the check on the registered slot
       in ``flush_ok`` became redundant and was removed (032a936).
     - a check in every scenario of the DMA unit testbench (68241cd) that
       fails when the pick stays on the slot being copied for two cycles
       while another closed slot has a settled row. It fails line_rate and
       slow_fabric on f8a4ec9, and every scenario passes with ``SEEDS=4``
       at f03d299

Review of the rootless page store
---------------------------------

Rows SR-n come from a review of the change from 21815ab to 3f03e1b: the page
store's group stages that take each granted row straight from the movers,
with a copy of the turn each, the movers' input skid buffer and one-stage
completion delay, and the registers on the inputs of the SDRAM write
buffer RAM. The cases were worked through the RTL cycle by cycle and then
run in the unit testbenches on 3f03e1b, with the scenarios added at f4bd4a2
and b5245c3. The DMA's part of the write path was counted from the RTL of
``fs_page_dma`` and was not measured.

For a row of mover m granted in turn cycle T the write path is as follows.

============  ==================================================================
Cycle         Registers
============  ==================================================================
T             ``wr_grant[m]`` high, each group selects mover m's 16 bytes,
              byte enables, row and valid with its own copy of the turn
edge after T  group stages load, the mover frees its row buffer, the
              completion enters the delay stage, ``row_taken`` is set
T + 1         group stages drive the RAM write ports
edge after    RAMs written, completion enters the mover's queue
T + 1
T + 2         ``comp_valid``, pushed into the arbiter's output queue
T + 3         the DMA takes the completion (``cmpl_valid``)
T + 4         earliest ``decide_go``
T + 5         earliest ``start_chunk`` of the copy
T + 6         earliest ``store_rd_en``, the RAMs are read on the edge after T + 7
============  ==================================================================

A read issued from T + 1 on returns the row, so the DMA's first read comes
five cycles later than it must. A read issued in T meets the write on the
same edge and is undefined, and no completion is visible before T + 2.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - Rows at a slot boundary: movers 0 and 1 offer row 63 (last of slot 0)
       and row 64 (first of slot 1) in consecutive turns, movers 2 and 3 rows
       2,047 and 0. Every field of a group stage is selected by the same turn
       copy, so each row is written whole. A mover whose extent ends at page
       offset 4,096 writes the row latched when the row was started (slot ×
       64 + 63), while the page position wraps to 0. No fault.
     - none
     - none needed
     - ``page_store`` (the four rows after a reset), ``mover`` (a 1,176-byte
       extent ending at offset 4,096, then slot 23 from offset 0)
   * - SR-2
     - A row of slot 28 waits for its turn while the next extent of the
       segment waits for the next generation of slot 28. The generation wait
       stops only the copy, so the row is granted and completes. The DMA
       raises ``buffer_gen`` only after the old page's last row has been read
       into the chunk buffer, and the new generation's first RAM write comes
       at least four edges after that. No fault.
     - none
     - none needed
     - ``mover`` (pending row while the next generation waits, two rows
       before the release and two after)
   * - SR-3
     - The DMA copies rows of a slot while a mover still writes later rows of
       it (table above). The completion is visible at T + 2 and the first
       read is issued at T + 6 at the earliest, so the one-stage delay holds
       one edge more than the store needs. No fault. Before this review no
       test saw a completion that came a cycle early.
     - none
     - none needed
     - ``mover`` (completion visible exactly two cycles after the last row's
       turn, row read in that cycle, extents of 1 to 200 bytes). Fails with
       no delay stage and with two.
   * - SR-4
     - Core reset one cycle after port 1's turn, with its row in the group
       stages and ports 2, 3 and 0 offering rows. The reset clears the group
       valid flags before the RAM write, and ``turn`` and the four copies
       together. The clear then writes zero with good parity for 2,048
       cycles with no grant. Yosys keeps ``turn`` and the copies as five
       counters, in ``fs_page_store`` alone and in ``fs_top`` at 3f03e1b, and
       nothing depends on their being merged. No fault.
     - none
     - none needed
     - ``page_store`` (reset in mid-rotation, clear, every row read as zero,
       each copy compared with ``turn`` in every cycle). Fails when the
       copies are not reset or one runs a turn ahead.
   * - SR-5
     - Skid buffer with an entry offered in every cycle. ``stage_ready``
       equals an empty spare from the first edge after reset, so an entry is
       only taken into a free register, and a pop reloads the head from the
       spare first. A partial take, a blocked row and the end of a segment
       keep the head. An aligned extent fills a row every 16 cycles. A
       misaligned one takes 17 and waits for the next turn, so its rows go
       every 20. No fault.
     - none
     - none needed
     - ``mover`` (1,024-byte aligned and misaligned extents, turns 16 and at
       most 20 cycles apart, random segments under back-pressure). A ready
       that stays low in the cycle after each take is caught by this check
       only.
   * - SR-6
     - Write buffer input stage: a word read right after its write, a burst
       that starts right after its last word, a memory reset during the
       fill. In the memory testbench the shortest gap between a word's last
       RAM write and the read that sends it was 20 edges on both controllers,
       and 19 with blocks offered from ``fill_ptr``, so the filled pointer is
       a guard that no run can exercise. The bench's quiesced reset came with
       no buffer word registered. No fault.
     - none
     - none needed
     - ``mem`` (memory reset after a 1 µs quiesce in the cycle that
       registers a buffer word, every unacknowledged write whole or absent)
   * - SR-7
     - A power-on reset (button or loss of lock) asserts inside a write
       burst. The reset cleared ``wseq_active``, which released the bus and
       set the masks to zero, and the SDRAM finished the burst by itself, so
       the remaining words overwrote bytes outside the write's enables, which
       a rewrite does not restore. In the memory testbench 12 bytes outside
       the enables of 3 cut writes changed.
     - low (only a power-on reset cuts a burst, and it restarts every ring
       and pool)
     - Fixed in e313566. A register set by the controller's reset holds
       every mask high until the first edge after the release.
     - ``mem`` (power-on reset inside a write burst), fails on 3f03e1b,
       passes at e313566 with the default seed and seeds 1 to 6
   * - SR-8
     - Memory testbench with seed 2 on 3f03e1b. A write command is on offer
       when the quiesced memory reset asserts and its ready falls before the
       edge, so the command goes out after the reset in the new epoch. The
       reset task had also queued it for a rewrite, so it was sent twice and
       the second acknowledgement was reported as one for an idle tag. At
       7868a6f the same seed passes because the controller's timing differs.
     - low (testbench)
     - Fixed in b5245c3. The reset tasks leave the command on offer out of
       the rewrites.
     - ``mem`` with seeds 1 to 6 at e313566

Later findings
--------------

These were found in the decision rules after design work, not by a review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LF-1
     - A flow restarts and its next segment is held beyond a hole. The page
       opened for it took the discontinuity flag from the flow entry, idled
       out or was evicted with no in-order byte and was discarded, so the
       page published after the retransmission carried no flag and the
       firmware never learned of the restart.
     - medium
     - The flow keeps its flag until a MERGE writes its bytes. Every page
       opened before that carries the flag, and the page with the first
       merged bytes is always published.
     - model unit tests ``disc_after_idle`` and ``disc_kept``, top-level
       case ``restart``
