Ring manager and page DMA
=========================

The ring manager (``fs_ring_manager``) holds the page pool, the page DMA and
the register window 0x1800. The page pool (``fs_page_pool``) hands free pages
to the engine and takes them back. The page DMA (``fs_page_dma``) copies every
completed extent out of the partial-page store into chunk buffers, writes the
chunks to memory, releases each page-store buffer once its page has been read
out, and writes and publishes the ring entries. The chunk buffers, the
sender and the acknowledgement logic form ``fs_dma_chunks``. The page consumer
(``fs_page_consumer``, in the prototype) stands in for the accelerator and
gives published pages back after a programmed delay.

Everything runs on core_clk and is reset by the core reset. The unit follows
the ownership rules of *Page ownership and engine pipeline protocols*, with
the two differences given in "Order of release and publication" below. It
uses nine block RAMs, all behind ``fs_sram_dp``.

==================  =============  ==================================================
RAM                 Shape          Contents
==================  =============  ==================================================
pool bitmap         512 × 32       one bit per page, 1 = free
chunk buffers       512 × 144      128 chunks of four beats, 128 data bits and 16
                                   metadata bits per beat
close records       64 × 127       64 records, one per word, in four block RAMs
==================  =============  ==================================================

Ports
-----

==========================================  ===  ================================================
Port                                        Dir  Use
==========================================  ===  ================================================
clk, rst_n                                  in   core_clk and the core reset
core_epoch[1:0], mem_epoch[1:0]             in   reset counts of the core and the memory domain
ready                                       out  rings cleared, pool built and every ring's
                                                 pages prefetched, descriptors may be accepted
pool_avail[16], pool_page[16]               out  the prefetched page offered for each ring
pool_take[16]                               in   one-hot, the engine takes the offered page
close_valid/ready, close                    in   close records in decision order
cmpl_valid/ready, cmpl                      in   mover completions, each naming its page
buffer_gen[32]                              out  the generation that may write each buffer,
                                                 1 after reset
store_rd_en, store_rd_addr[10:0]            out  page-store row read
store_rd_data[511:0]                        in   the row, STORE_LATENCY cycles after the address
wr_cmd_*, wr_dat_*, wr_ack_*                out  fabric write port
publish_valid, _ring, _page, _index         out  a ring entry is acknowledged
page_return_valid/ready, _ring, _page       in   a page given back by the consumer
cfg_wr, cfg_rd, cfg_addr[9:2], cfg_wdata,   in   register window 0x1800
cfg_rdata
==========================================  ===  ================================================

Page pool
---------

Each ring owns a range of pages (first page, count). After reset ring r owns
pages 1,020r to 1,020r + 1,019. The ranges are written into LUT RAM, with one
flip-flop per ring that selects the default range until the ring's register
is written. The bitmap holds one bit per page. A refill
reads the bitmap word at the ring's scan pointer, takes the lowest free page
at or after the pointer inside the range, clears its bit and moves the pointer
past it, wrapping at the end of the range. A return reads the word and sets
the bit. Each operation is a read followed by one write, so the bitmap needs
no forwarding, and a refill takes four cycles and a return three.

Every ring keeps two prefetched pages. The older one is offered on
``pool_avail``/``pool_page`` and stays there until ``pool_take`` takes it. A
take with ``pool_avail`` low takes nothing. A page open that the engine
decides while its ring offers no page is a refusal, and the engine reports
it beside the take so that the ring manager can count it. The
pool refills the rings round robin, starting after the ring served last, and
serves a waiting return only when no ring needs a refill. A refill takes
four cycles, less than the six of an engine decision, so the refills keep up
with page opens at any rate and the returns take the cycles left over.
Alternating them cost seven cycles per open, which the backlog after a
memory reset outran. Returns come from the consumer and from discarded
pages, and the DMA's returns are served first. A page returned twice, or outside its ring's range,
sets its bit but leaves the free count alone.

After reset, and in the cycle after any write of a range register, the pool
writes every bitmap word to all ones (512 cycles), drops the prefetched pages
and reloads each ring's scan pointer and free count from its range. Pages in
use at that moment are forgotten, so ranges are written only while no page
is in use. The pool then fetches the prefetched pages of every ring, 32
refills of four cycles, and raises ``ready`` only when every ring holds two
pages or has no free page left, about 640 cycles after the range write.
Without this wait a descriptor that waited through the build would be
decided while its ring's first page was still being fetched, and refused.

Refill bound
~~~~~~~~~~~~

A refill reads one bitmap word of 32 pages, so a ring whose range spans w
words finds a free page within w + 1 of its own refills. The refills go
round robin over the 16 rings, so a ring waits for at most 15 refills of
four cycles, a return already started and one cycle for a stale pick, which
is less than 128 cycles. A page returned at cycle t is therefore offered by
cycle t + 128 × (w + 2), which includes the three cycles of the return
itself and the engine's sampling of ``pool_avail`` before its decision. Of
the default ranges of 1,020 pages, those of rings 0 and 8 start on a multiple
of 32 pages and span 32 words, which gives 4,352 cycles (87 µs). The others
span 33 words (ring 1's pages 1,020 to 2,039 lie in words 31 to 63), which
gives 4,480 cycles (90 µs).

Two prefetched pages cover two page opens of one ring in consecutive
decisions. The refill after the first take lands 5 to 15 cycles after it,
depending on the other rings' refills, while the next decision but one
samples ``pool_avail`` 9 cycles after the take, so a third open of the same
ring can find no page even though the bitmap holds free pages.

Copy-out
--------

A completion names a slot, generation, SDRAM page, page offset and count. A
page's chunks are written before its close record arrives, so the completion
is the only source of the page. The DMA takes a completion in one cycle and
decides it against the slot's pending row once the previous range has been
copied, then copies the decided range row by row. The decision and the
acceptance of the next completion depend on registers only (the copy flag,
the registered flush pick and the completion held for decision), so the chunk
buffer and the fabric are not in the path from the completion queue to the
pending rows. The decision lands in the cycle after the last chunk of the
previous range starts, which costs no rate because the next chunk cannot start
before that chunk's fourth beat. Every row copied becomes one chunk, a 64-byte block
with byte enables for a contiguous range of bytes in that row. For each chunk
the DMA reads the page-store row four times, once per beat, and writes the
beat into the chunk buffer when the row arrives ``STORE_LATENCY`` cycles
later. A chunk therefore takes four cycles whatever its size, which is 16
bytes per cycle for whole rows.

Each slot can keep one pending row. It is the partial last row of an extent,
held back so that the next extent of the page can add its bytes to the same
block. The slot keeps the row, its first and end byte, the SDRAM page and the
number of extents whose last byte lies in the row (at most 63).

=====================================  ==================================================
Extent                                 Copy
=====================================  ==================================================
slot has no pending row                rows up to the extent's last row at once, a
                                       partial last row kept pending
starts exactly at the pending row's    from the pending row's first byte, so the first
end                                    chunk carries both, and a partial last row kept
                                       pending
any other extent (a held island, a     the whole extent at once, as before, and the
completion out of order, a second      pending row is left as it is
port's extent of a striped flow)
count of zero                          as before, nothing kept pending
=====================================  ==================================================

An extent that stays inside its pending row costs no chunk. Under
minimum-frame evictions a page then writes about one data block rather than
one per segment (section "Page rate").

A pending row is written by a chunk of its own, the flush, once its page is
closed and the extents in the row are all that the page has left to read out.
The slot keeps a settled flag for this, set when the count of extents not yet
read out equals the pending row's count. It is updated by the slot events
and by the decision of a completion. Waiting for the flag keeps a row whole
when the close record arrives ahead of the page's last completions. A page
that is closed with nothing else outstanding is flushed at once. The pending
row still moves the page's last write from its completion to its close, so
the entry of a page closed soon after its last segment also waits for that
write's acknowledgement (section "Results").

The flushes have priority over copy chunks and come after the ring clear and
entry chunks. The closed slots with a settled row are picked round robin,
starting after the slot flushed last, and the picked row is registered a
cycle before the flush starts. A slot whose pending row was decided on or
flushed in that cycle waits a cycle, because the registered row is then out
of date. A slot that is still being copied is passed over by the pick,
because its pending row can hold the count of the extent being copied, and
the release must follow that extent's last row. If its copy starts in the
cycle after the pick, the flush waits that one cycle and the next pick moves
to another slot. A completion of the picked slot waits while its flush is
ready, and is decided after the flush has cleared the row.

The copy runs behind the movers. An extent is copied as soon as its
completion arrives, apart from a pending row, whether it extends the in-order
prefix or a held island, so a completing page has only its pending row and
last extents left to write. Copying stops while twelve or more chunks wait to
be sent, so the bytes wait in the page store rather than in a long send
queue, and a ring entry is queued behind no more than twelve copied chunks.
The limit trades two waits under minimum-frame evictions, where memory is the
slowest step. With a limit of eight, buffers that movers waited for stayed
unreleased and the engine stalled. With sixteen, each entry queued behind
more data (section "Page rate").

A flush is let past the limit, because its buffer's release waits for it.
Held behind the limit, flushes kept buffers from the movers under eviction
storms, which stalled the engine and raised the worst latency of
``trace_wrap`` from 20.0 µs (25471be) to 27.4 µs (046cfc3).

Chunk buffers
-------------

The 128 chunk buffers are used as a circular queue in allocation order. A
chunk is allocated when its first beat is issued, committed when its fourth
beat is written, sent in order, and retired in order once acknowledged. A
chunk stays in its buffer until it retires, so it can be written again after
a memory reset. The fabric tag of a chunk is its buffer index.

An acknowledgement writes the lap bit of the chunk's pointer (bit 7) into a
128 × 1 LUT RAM at the buffer index. A chunk counts as acknowledged while
the stored bit equals its own lap, which for a buffer between the oldest
chunk and the newest follows from the oldest chunk's pointer. Retiring
therefore writes nothing, and the next chunk in the same buffer starts
unacknowledged. After reset the RAM is written with the lap opposite to
that of the first 128 chunks, one word per cycle, and a chunk is allocated
only once the word of its buffer has been written. This delays the first
allocation by one cycle.

Each beat carries 16 metadata bits, which the sender reads back with the
data.

====  =================================================================
Beat  Metadata
====  =================================================================
0     [15:14] kind (0 page data, 1 ring entries, 2 ring clear), [13:8]
      first byte, [7:2] last byte
1     block address bits 21 to 6
2     [3:0] block address bits 25 to 22
3     [15:14] kind
====  =================================================================

The byte enables cover the bytes from the first to the last byte of the chunk.
For a chunk of ring entries the sender fills the time field of each entry
as the beat leaves the buffer (*Data formats and internal interfaces*,
section "Ring entry").

Epochs and acknowledgements
---------------------------

A write carries ``{core_epoch, e}``, where e is the memory epoch registered
by the DMA when the chunk was picked. An acknowledgement is taken only if its
epoch equals ``{core_epoch, e}`` for the current registered e and it is not
marked as aborted. Any other acknowledgement is dropped, and one of another
epoch is counted (0x148).

When ``mem_epoch`` changes, the DMA replays every chunk from the oldest
unretired one up to the last chunk sent, skipping those already acknowledged.
A chunk picked in the cycle of the change counts as sent in the old epoch and
is replayed as well. The replay goes ahead of new chunks. Chunks keep
retiring during the replay, so the replay pointer moves up to the oldest
chunk whenever that chunk has passed it, and a retired chunk, whose buffer may
already hold a new chunk, is never written again. Because the memory
epoch changes on every memory reset, an aborted write needs no handling of its
own. It is not acknowledged, and the replay writes it again. Every write is
issued at most once per epoch, so an acknowledgement can never be taken for a
later use of the same buffer.

Buffer release
--------------

``buffer_gen[slot]`` rises by one when the page of that generation is closed
and every extent decided into it has been read out of the buffer. The DMA
keeps, for every slot, the number of extents decided into the page less the
number read out. A read-out lowers it and the close record raises it by the
record's ``extents``, so the count is negative while extents complete ahead of
their close record. The buffer is released when the page is closed and the
count is zero.

An extent counts as read out when the last beat of the chunk that holds its
last byte is written into the chunk buffer. For an extent that ends in a
pending row, that chunk is the first chunk of the next extent that joins the
row, or the flush. Each chunk carries the number of extents that it completes,
and its read-out lowers the count by that number. A pending row therefore
keeps the count above zero, and the buffer is never released before the row
is copied. Its chunk is allocated before the release, so the page's entry
also waits for that chunk's acknowledgement.

A close record is taken only when its generation owns the buffer
(``buffer_gen[slot] == gen``). A later generation of the same slot can be
closed before the earlier one is released, and its record then waits at the
head of the close queue. No deadlock follows, because every extent that the
release waits for was decided before that record.

A close record is registered as it enters the DMA and then waits in a
two-entry register slice, so that ``close_ready`` comes from registers.
Ownership is decided when the record moves from that register into the
slice, against the generation that its buffer holds after that cycle's
release, and a record held in the slice becomes owner when its slot is
released to its generation. Generations only rise by one at a release, so a
record that owns its buffer keeps it until it is taken. The acceptance
reads this registered bit, so the 32-way generation compare lies between two
registers of the DMA rather than in front of the record store and the queue
of free record positions. The input register adds one cycle to a record's
way through the DMA and takes nothing from its rate.

A close record is written into the record store in the cycle after it is
taken, so the DMA takes one record per cycle. At most one slot event is
handled per cycle. A read-out has priority, and the record's event is held
for a cycle when both meet.

Publication
-----------

Each ring links its closed pages in close order. The DMA looks at the rings in
turn and takes a ring's oldest page when its buffer is released and every
chunk allocated before the release has retired. A ring whose page is taken
keeps the turn, so consecutive entries of one ring can be combined.

The lists are kept in LUT RAM. Each ring has its tail, a count of pages
linked and a count of pages unlinked, whose difference is the number of
pages in the list, and two head words, one written when a page is linked to
an empty ring and one written when the oldest page is unlinked. A flip-flop
per ring names the head word written last.

A page takes three cycles: the ring's oldest position is checked, its record
is read in one cycle, and the entry is decided in the next. Taking a page
loads the ring's next position directly, so a ring with several pages ready
publishes one every three cycles. A ring with nothing ready costs the scan
one cycle.

A published page gets the ring's next entry index and phase. Its entry (the
fields of the close record, phase, time 0) joins an entry chunk being built
for that ring's 64-byte block. The chunk is issued when the block is full,
when the next page to publish does not fit the block, or 32 core cycles after
its first entry, so no entry waits more than 0.64 µs for combining. A chunk
copies its four entries when its issue starts, so the next block is staged
while the chunk is issued. The next entry chunk starts only after the last
beat of the previous one has read the copy. Entry chunks are sent in
allocation order like every chunk. Once an entry chunk is
acknowledged, ``publish_valid`` pulses once per entry, in index order, and
entry chunks are published in the order they were built. An entry chunk
retires only after its entries are published. The entries of one ring are
therefore written and published in close order, each after all of its page's
writes are acknowledged.

A discarded page writes no entry. Once its buffer is released and its chunks
have retired it is returned to its pool, so no island write can land in the
page's next owner.

Order of release and publication
--------------------------------

The ownership model retires one close record at a time. Its DMA releases the
buffer of the head record only, and takes the next record once the head's
entry is acknowledged. The RTL keeps the conditions of each step and drops
the serialization, because one page per entry acknowledgement (about 1 µs)
is far below the page rate of minimum frames.

* A buffer is released as soon as its own page is closed and read out,
  whatever the state of pages closed before it. The conditions are those of
  the model's rule for the head record, and a close record is taken from the
  close queue only when its generation owns the buffer, so a slot never has
  two generations waiting for release.
* Pages are published in close order within each ring rather than across all
  rings, and up to eight entry chunks may be in flight. Each entry still
  leaves only after every chunk of its page is acknowledged, and entries of
  one ring are built, written and published in close order.

The bound on generations in flight still holds. A slot has at most one taken
record waiting for its release, so at most the 64 records of the close queue
and one open page are in flight, against a generation range of 256.

Page rate
---------

Minimum frames over more flows than slots close a page for nearly every
segment, one page every 8.4 core cycles at line rate. Each page holds a few
bytes, so its cost is set by the steps per page rather than by bytes.

====================  ======================================================
Step                  Cycles per page
====================  ======================================================
close record          1, on the record store's write port
publication           3 (scan, record read, decision), plus any wait for the
                      entry stage
chunk issue           4 for the data chunk and 4/k for the entry chunk, where
                      k is the number of entries per entry chunk
fabric                the same 4(1 + 1/k) beats
memory                1 + 1/k writes and the consumer's reads, over two
                      controllers
====================  ======================================================

With k = 1 the chunk path needs 8 of the 8.4 cycles. k rises only when
several pages of one ring are ready together, which happens when memory falls
behind, because one ring's pages close far apart (*Rates and budgets*,
section "Command rate").

The top-level testbench writes ``dma_activity.txt`` for every case, with
these cycles counted between the first and the last publication. The table
compares ``long_slotpressure`` (48 flows over 16 rings, 6-byte payloads at
line rate) before and after the changes of this section. The figures of
b3d522a were taken with this counting added to its testbench.

==============================  ==========  ==========
Cycles per published page       b3d522a     84dc3ee
==============================  ==========  ==========
all cycles                      8.53        8.38
publication, scan               2.14        1.96
publication, record read        4.00        1.00
publication, decision           1.00        1.00
publication, entry stage wait   1.39        4.42
close record waiting for a      7.14        0
free record position
chunk issue, data beats         3.97        3.97
chunk issue, entry beats        1.35        2.60
fabric beats (commands)         5.32        6.58
                                (1.33)      (1.64)
entries per entry chunk         2.97        1.54
consumer reads                  0.30        0.34
engine stalled                  3.52        0
worst page-to-entry latency     35.7 µs     18.6 µs
==============================  ==========  ==========

At b3d522a the publication path was busy in every cycle. The four-word
record read, the reload of the ring's position and the decision took 8.5
cycles per page, so the 64 record positions stayed full. Close records then
waited for a position, buffers were released late, movers waited for them,
and the engine stalled in 41% of the cycles. The backlog grew for the whole
run.

The record store holds one record per word (64 × 127 bits in four block
RAMs), so a record is written and read in one cycle each. Taking a page
loads the ring's next position, and an entry chunk copies its entries when it
starts, so the next block can be staged at once. The fabric takes a command
beside the beats of the block before it, so a block costs four core cycles.
The publication path now spends most of its time waiting for the chunk path,
which is about 78% busy, and the engine does not stall.

Faster publication combines fewer entries, and memory takes about 2.0
accesses per page instead of 1.6. Each controller then sees one access about
every 21 memory cycles. This is the saturated rate measured in *Memory
fabric and SDRAM controllers*, section "Command rate", so memory is the
slowest step in this case and sets the queue in front of it.
``long_dr3_evict_storm``, which adds a maximum-segment flow on port 0, went
from 21.0 µs at b3d522a to 25.3 µs at 84dc3ee for the same reason. There the
copy-out limit matters. With the RTL of 5cb09e1 and only the limit changed,
eight unsent chunks gave 37.0 µs (with the engine stalled in 19% of the
cycles), twelve gave 25.3 µs and sixteen gave 22.2 µs, while
``long_slotpressure`` went from 17.3 µs to 18.6 µs and 22.6 µs.

In ``rate_minframes`` (64-byte frames over 65 flows on 16 rings) a page
holds about two segments, and before the pending rows each segment's extent
was written as its own block. The table gives the figures of that case from
``dma_activity.txt``, ``rate_figures.txt`` and ``results.txt``, at 99a4d1c
and with the pending rows at 25471be. The flushes are counted as data chunks.

===================================  ============  ============
Figure                               99a4d1c       25471be
===================================  ============  ============
segments, published pages            64,071,       64,130,
                                     29,981        34,014
data chunks per page                 2.02          1.30
entry chunks per page                0.88          0.93
consumer reads per page              0.58          0.62
SDRAM blocks per segment in the      1.65          1.52
rate window
controller A busy                    62.9%         57.6%
engine stalled in the rate window    81.0%         0
backlog at the pins, start, peak     52, 857, 38   4, 5, 3
and end (frames)
frames dropped                       35            0
worst page-to-entry latency          158.0 µs      16.8 µs
===================================  ============  ============

Memory still takes more than one access per segment, because a page closes
about every second segment and its row, its entry and the consumer's read
are each one block. The saving of 0.13 blocks per segment is enough
to keep the engine from stalling, so the backlog stays at a few frames.

Ring clearing
-------------

After reset the DMA writes zero to every ring entry, 4,096 blocks of 64 bytes,
through the same chunk buffers, and raises ``ready`` once every one of those
writes has retired. Each ring then starts at index 0 with phase 1. The
rings' entry indexes and list counts are LUT RAMs, zeroed during the
clearing, and the index registers (0x1840) read as index 0, phase 1 until
``ready`` rises.

Page consumer
-------------

The consumer counts the ``publish_valid`` pulses of each ring and reads
published entries back in ring order, one 64-byte block per read through
fabric read port 0, with up to four reads in flight. Each ring holds up to
eight entries (page and time), so a ring is read only when the block fits.
The rings are looked at one every two core cycles. The entry at a ring's read
pointer is read into registers in the first cycle and compared with the
ring's delay in the second, to keep the entry read and the compare out of one
cycle.

An entry's page is returned through ``page_return`` once the ring's delay has
passed since the entry's time, counted in units of 16 core cycles modulo
2^20. The delay is a minimum. A due page waits until the scan reaches its
ring, up to 32 core cycles when no other page is being returned. A delay of
0xFFFFF holds every page of the ring. An entry whose phase is not the one
expected for its index is counted, passed over and not returned. A
publication whose index is not the next one of its ring is counted. The
consumer keeps its own core cycle count, which equals the ring manager's
because both are reset with the core.

The consumer keeps each ring's delay, publication count, fetch and read
pointers and count of entries received in LUT RAM. The pointer RAMs are
written to zero in the 16 cycles after reset, while the ring manager is
still clearing the rings, and a delay reads as zero until its register is
written. An entry is held while the count received differs from the read
pointer.

Reads in flight at a memory reset return nothing, so the consumer also
watches ``mem_epoch``. On a new epoch it offers no read in that cycle, drops
every read in flight and rewinds each ring's fetch pointer to the first
entry that has not arrived, beats of a partly returned block included. The
rewind takes one cycle per dropped read, newest first.

Registers
---------

The registers of both windows are given in *Interface*, sections "Ring
manager and page DMA (0x1800)" and "Page consumer (0x1C00)", and their
counters, 0x148 of the ring manager included, in section "Counters".

Interface assumptions
---------------------

==========================================  ==========================================
Assumption                                  Reason
==========================================  ==========================================
``page_return`` has a ready                 the pool serves one bitmap operation at a
                                            time
the fabric keeps every command with its     the DMA cannot tell how many beats a
four beats across a memory reset            memory reset dropped
the engine pulses ``pool_take`` only for a  a take on a ring whose page arrived after
page it takes                               the engine sampled it would lose the page
==========================================  ==========================================

Verification
------------

The unit testbench (``tb/unit/dma``) runs the ring manager and the consumer
under Verilator against a C++ model of the engine, the movers, the page store
and the memory fabric. The fabric takes commands and beats with random
ready, acknowledges after a random delay and out of order, and writes memory
only when it acknowledges. Its checks are written from this document and
from the ownership rules, and cover the protocol findings P1 (the page of
each copy), P2 (discarded island in flight), P3 (entry against data) and P5
(acknowledgement across a core reset) at unit level.

==============  =================================================================
Scenario        Traffic
==============  =================================================================
in_order        whole prefixes, no islands, short acknowledgement delay
write_behind    islands and discarded pages on all 16 rings, closes ahead of
                completions
short_pages     2,500 pages of at most 64 bytes on one ring, so the ring wraps
                and combining is used
slow_fabric     acknowledgements up to 700 cycles late, ready 30%
memory_reset    a memory reset in mid-traffic, timed to cut a consumer read after
                some of its beats: accepted writes finish, are aborted or
                vanish, consumer reads return nothing, and acknowledgements of
                the old epoch arrive for chunks in flight in the new one
memory_reset_2  the same with the finished writes acknowledged just before the
                epoch changes, so chunks retire while the replay starts
core_reset      a core reset in mid-traffic, acknowledgements of the old core
                epoch after the release, rings cleared again
line_rate       1,460-byte segments paced at four ports' payload, page-to-entry
                latency measured
evictions       4,000 pages of 1 to 6 bytes in one extent each on 16 rings, a page
                opened about every 8 cycles where a slot and a pooled page are free,
                acknowledgements within 60 cycles
small_extents   300 pages of up to 600 bytes in extents of 1 to 8 bytes on 8 rings,
                each page's extents moved by its own port and one in 20 by another
                port, with islands and discarded pages
consumer_hold   a delay of 0xFFFFF on every ring until all pages are published,
                then a short delay
pool_refill     six pages per ring, pages come back only through the consumer
                after 1,600 cycles
==============  =================================================================

Every scenario checks that a buffer is released only after its close record
and all its completions, that no mover writes a released buffer, that entries
appear in close order with the right index, phase and fields, that an entry
leaves only when no write of its page is outstanding or unacknowledged, that
memory holds the page's bytes at publication, that a tag is never outstanding
twice in one epoch and no acknowledged write is repeated, that ring memory is
zero when ``ready`` rises, that the pool never hands out a page in use or
outside the ring's range, that discarded pages come back only after their
islands are in memory, that the consumer returns pages in ring order and
holds them under a delay of all ones, that a copy holds the flush pick for
no more than the cycle in which it starts while another closed slot has a
settled row, that the ownership bit of the close slice's head equals the
generation compare, and the counters and free pages at the end. The evictions scenario also fails when a page waits more than 600 core
cycles (12 µs) from its close in the engine to its publication. The
small_extents scenario also fails when the data writes exceed 0.9 per extent.

``tb/unit/dma/run.sh`` builds and runs every scenario and prints
``N passed, N failed``. Without a scenario name it also runs
``tb_xcheck`` in Icarus, a four-state run in which the ring manager clears
the rings against an ideal fabric and no control output may be unknown from
the first cycle after reset. ``run.sh --mutants`` builds copies of the RTL with one
rule broken each (release without read-out, entry before acknowledgement,
pending row never flushed, pending row flushed during its own copy,
stale acknowledgement taken, no replay on a new epoch, replay behind the
oldest chunk, pool range end ignored, consumer keeps reads lost to a memory
reset) and fails unless the testbench catches every one within four seeds. ``SEEDS=n`` runs every
scenario with n seeds. ``tb/unit/dma/timing.sh [top]`` places and routes the
ring manager, or the consumer, alone against 67 MHz.

Results
-------

==========================================  ==========================================
Figure                                      Value
==========================================  ==========================================
ring manager alone, seed 1 (25471be)        70.4 MHz, 10,274 LUT4 cells, 4,984
                                            flip-flops, 204 distributed RAM cells,
                                            9 block RAMs
ring manager alone, seed 1 (99a4d1c)        74.6 MHz, 9,331 LUT4 cells, 4,782
                                            flip-flops, 152 distributed RAM cells,
                                            9 block RAMs
ring manager alone, seed 2 (2aea9de)        67.7 MHz, with the critical path in the
                                            page pool
ring manager alone, seed 1 (84dc3ee)        71.7 MHz, 9,348 LUT4 cells, 4,783
                                            flip-flops, 9 block RAMs
ring manager alone, seed 1 (b3d522a)        72.6 MHz, 9,556 LUT4 cells, 3,753
                                            flip-flops, 6 block RAMs
ring manager alone, seed 2                  69.8 MHz, before the one-word records,
                                            not run again
page consumer alone, seed 1                 72.3 MHz, 3,855 LUT4 cells, 1,479
                                            flip-flops
ring manager alone, ``flow/ooc.sh``         75.4 MHz, 9,974 TRELLIS_COMB cells,
settings, seed 1 (f8a4ec9)                  worst path 13.3 ns in the page pool
ring manager alone, same (080683f)          71.4 MHz, 8,512 TRELLIS_COMB cells with
                                            the close slice, worst path 14.0 ns
                                            from the pool bitmap read to a ring's
                                            free count
ring manager alone, same (a11f8c9)          72.4 MHz, 8,545 TRELLIS_COMB cells,
                                            worst path 13.8 ns from the pool
                                            bitmap read
ring manager alone, same (63ace44)          71.6 MHz, 8,524 TRELLIS_COMB cells,
                                            worst path 14.0 ns from the pool
                                            bitmap read to a ring's free count
ring manager alone, same (0e87a67)          69.5 MHz, 8,521 TRELLIS_COMB cells,
                                            worst path 14.4 ns on the same pool
                                            path, with routing slower to converge
page DMA alone, same (63ace44)              80.2 MHz, 5,824 TRELLIS_COMB cells,
                                            worst path 12.5 ns from the decided
                                            slot through the pending rows and
                                            ``left`` to a buffer generation
page DMA alone, same (0e87a67)              75.9 MHz, 5,821 TRELLIS_COMB cells,
                                            worst path 13.2 ns from the copy slot
                                            through the flush pick to the picked
                                            row's page
page consumer alone, same (f8a4ec9)         84.1 MHz, 3,848 TRELLIS_COMB cells
page consumer alone, same (080683f)         100.5 MHz, 1,938 TRELLIS_COMB cells,
                                            worst path 9.95 ns from the fetch ring
                                            to the fetch pointer RAM
whole design, ``make synth`` and            41,762 LUT4, 4,954 CCU2C, 1,468 DPR16X4,
``make pack`` (a11f8c9)                     63,225 TRELLIS_COMB cells after packing
                                            (75%), against 45,753, 4,948, 1,377 and
                                            66,670 (79%) at f8a4ec9
``dr3_evict_storm``, worst latency          25.563 µs (f8a4ec9), 20.240 µs (d16b7f7),
                                            21.136 µs (a11f8c9), 21.136 µs with the
                                            decision from registers (0e87a67)
``slotpressure``, worst latency             23.955 µs (f8a4ec9), 24.043 µs (d16b7f7),
                                            24.647 µs (a11f8c9 and 0e87a67)
``long_dr3_evict_storm``, worst latency     27.548 µs (f8a4ec9), 29.241 µs (080683f),
                                            26.102 µs (a11f8c9), the 99.9th
                                            percentile 21.205, 21.216 and 20.480 µs,
                                            26.592 µs and 21.049 µs (487991a)
``long_slotpressure``, worst latency        23.955 µs (f8a4ec9), 24.043 µs (080683f),
                                            24.975 µs (a11f8c9)
line_rate, last completion or close to      440 to 954 core cycles (8.8 to 19.1 µs)
publication, worst per run                  over 20 seeds
evictions, engine close to publication,     570 to 750 core cycles over 4 seeds
worst per run                               (25471be), above the bound of 600 for
                                            seeds 2 and 3, 330 to 395 (99a4d1c and
                                            84dc3ee), 3,535 at b3d522a, 362 to 392
                                            with the round-robin pick (f03d299),
                                            the same with the decision from
                                            registers (0e87a67)
small_extents, data writes per extent       0.704 (25471be), 1.096 (99a4d1c)
==========================================  ==========================================

The cell counts include the distributed RAM and carry cells, and together are
far above the 3,900 LUTs estimated for the unit.

The table gives logic cells (LUT4 + 2 × CCU2C + 2 × DPR16X4) per instance
from ``flow/area.sh fs_ring_manager`` and ``flow/area.sh fs_page_consumer``,
without the counter banks (650 and 539 cells, unchanged). At a11f8c9 the
page DMA also holds the close slice and its input register, where f8a4ec9
had a separate 144-cell slice in the core.

===================================  =========  =========
Instance                             f8a4ec9    a11f8c9
===================================  =========  =========
page DMA (``u_dma``)                 4,301      3,937
chunk buffers (``u_dma.u_chunks``)   1,390      791
page pool (``u_pool``)               1,872      1,494
ring manager, own logic              681        284
page consumer, own logic             2,886      926
total                                11,130     7,432
===================================  =========  =========

The round-robin pick, first written as two 32-step priority chains, set the
ring manager's worst path out of context at 61.1 MHz (d16b7f7). Each set's
lowest slot is now isolated with an add, as in the pool's refill, and the
pick is unchanged.

The worst latency of ``long_dr3_evict_storm`` is set by a single page and
moved between 26.1 and 29.2 µs with changes of a few cycles in the DMA,
while the 99.9th percentile stayed near 21 µs. Its margin to the 30 µs
limit is therefore thin whatever the pick order.

Most of the saving comes from per-ring and per-chunk state that moved from
flip-flops with 16-way or 128-way read multiplexers into LUT RAM: the
consumer's pointers and delays, the pool ranges, the ring lists and entry
indexes, and the acknowledgement bits. The ring manager's own units still
come to 6,506 cells against the estimate of 3,900. The one-word record store
adds three block RAMs, and the entry copy and the wider record register add
about 1,030 flip-flops. The pending rows add about 940 LUT4 cells, 200
flip-flops and 52 distributed RAM cells. The latency of line_rate is
dominated by entries of one ring that wait for an older page of the same ring
on another port, whose last segment is still being moved. The testbench lets
a port run up to one segment ahead of its line rate, so this wait can reach
two segment times (about 15 µs). The page-to-entry budget in *Budgets*
follows one page alone and does not count this wait, which the ring order of
entries makes unavoidable.

The pending rows move a page's last write from its completion to its close.
Every page of the evictions scenario holds one extent, so its write and the
write's acknowledgement now follow the close, and the worst wait from close
to publication grows by about 200 cycles. The line_rate figures were not run
again with the pending rows.
