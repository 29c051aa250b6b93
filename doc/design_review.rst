Design review
=============

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. Each row gives the failing case, its
severity, the fix taken into the specification, and the test or run that
covers it. Rows DR-1 to DR-12 come from the first review of the architecture,
rows R2-1 to R2-6 from a second review of the plan, and rows PM-n from the
protocol models. The status of each test is kept in the README's known-issues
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
       stalled), top-level case ``dr1_rx_reset``
   * - DR-2
     - The clock-loss divider runs under the port reset, so once the port is
       held down the toggles that would release it never come.
     - high
     - The divider is reset only by the power-on reset.
     - ``rx_port`` unit test (10 µs and 500 µs stops), top-level case
       ``dr2_clock_loss``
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
     - ``dma`` and ``mem`` unit tests, top-level cases ``dr9_resets_memory``, ``dr9_resets_memory_early`` and ``dr9_resets_core``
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
     - ``rx_port`` and ``mem`` unit tests (host reset in mid-traffic)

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
     - model unit tests ``disc_after_idle`` and ``disc_kept``, ``engine``
       unit test and top-level case ``restart``
