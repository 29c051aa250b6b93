Page ownership and engine pipeline protocols
============================================

Two protocols carry most of the risk of the steering subsystem. The first
hands a page-store buffer and an SDRAM page from the engine to the movers, the
DMA, the memory fabric, the ring and the page consumer, and back to the pool.
The second is the engine's read-modify-write of flow and slot state. Both are
model-checked in Murphi (``murphi/ownership.m`` and ``murphi/pipeline.m``)
with rumur, and ``make model`` runs them through ``murphi/run.sh``. This
document gives the rules that the models check, the choices made to write
them, what they found and what they leave out.

Ownership rules
---------------

A page is owned by exactly one party at a time: the pool, the engine and DMA
while it is written, the ring once its entry is in memory, and the consumer
from the read of its entry until it returns the page.

1. A slot's buffer is written only by extents of the generation in
   ``buffer_gen[slot]``. Extents of a later generation wait in their mover.
2. Every extent and every mover completion names the SDRAM page of its
   generation. The DMA copies a completed region to the page named by its
   completion, never to the page that the slot holds at the time of the copy.
3. ``buffer_gen[slot]`` is raised once the slot's close record is taken and
   every extent counted in the record has been read out of the buffer. An
   extent is read out with the chunk that holds its last byte, which for an
   extent that ends in a pending row is the chunk that copies the row.
   Discarded islands count like any other extent. A close record is taken
   only when its generation owns the buffer.
4. The DMA retires close records one at a time in close order. A record is
   retired when its page's ring entry is acknowledged, or, for a discarded
   page, when its buffer is released and every chunk copied from the page is
   acknowledged. Only then does a discarded page return to the pool.
5. A ring entry is sent only after every chunk of its page is acknowledged in
   the current epoch. No chunk of a page is written after its entry.
6. An acknowledgement whose core or memory epoch is not the current one is
   dropped. When the DMA sees a new memory epoch, every chunk and ring entry
   that is sent and not acknowledged is sent again.
7. After power-on and after every core reset, neither the engine nor the
   page consumer starts before every ring entry is written to zero and
   acknowledged.
8. A page is in the pool exactly when no party owns it.
9. The slot generation range exceeds the number of generations of one slot
   that can be in flight. A generation stays in flight from its open until
   its buffer is released, and its close record waits in the close queue, so
   at most ``CLOSE_DEPTH + 1`` (65) generations of one slot are in flight
   against a range of 256.
10. A pending row is flushed only when its page is closed and the row's
    extents are all that the page has left to read out (the row is settled),
    and never while its slot is being copied.
11. A completion is decided only once the previous range has been copied and
    while no flush of its own slot is ready.

A ring entry that reaches memory but loses its acknowledgement to a memory
reset can be read by the consumer, and its page returned, before the DMA
writes the entry again. The second write carries the same value to the same
index. The consumer has already passed that index and expects the other
phase there, and the ring cannot be lapped while its oldest entry is
outstanding (a ring has at least as many entries as its pool has pages), so
the second write is harmless. Note that a ring entry's acknowledgement is therefore not
proof that the consumer has not yet seen it.

Ownership model
---------------

The model abstracts the engine into three free choices: open a closed slot
with a free page and its first extent, decide a further extent of an open
page, and close an open page. Completion, flush and eviction look the same to
the page's owners. A page holds four units of bytes and a page-store row
three, so a page has a full row and a short one. An extent continues the
in-order prefix or is an island in the last unit, beyond a gap, and the
prefix takes in an island that it reaches. The first extent of a prefix holds
one unit or the whole page and a second extent any length, which with two
extents a page reaches every case of the copy-out table in *Ring manager and
page DMA*: a row held, joined and held again in its own row or in the next,
joined and ended, an extent beside a pending row, and extents completed out
of order. A page closed without a prefix holds only an island and is
discarded. Data carry a tag of the page and of the page's allocation (a bit
that toggles at each open), so a copy of stale or foreign bytes is caught. A
unit of the buffer is forgotten once it is read, so a second read is caught
as well.

The DMA takes the steps of the RTL. It takes a completion into a register,
decides it against the slot's pending row once no copy is running and no
flush of the slot is ready, and copies the decided range one row per chunk.
Each slot counts its extents left to read out, lowered by each chunk by the
extents that it reads out and raised by the close record when it is taken,
and the buffer is released when the page is closed and the count is zero.
The flush pick is a register. Any closed slot with a settled row, except the
slot being copied, can be picked, which includes the round-robin order. A
pick becomes stale when its slot is decided on or flushed, as the RTL's
``decided`` and ``flushed`` flags make it, and a flush may start from any
pick that is not stale, because the RTL's pick is a cycle old.

==========================  =====  ============================================
Item                        Size   Note
==========================  =====  ============================================
slots                       2      scalarset
movers                      2      scalarset, queue of 1 extent each
pages in the pool           2      scalarset, one ring
units per page              4      rows of 3 units
extents per page            2
DMA chunk buffers           2      shared by data, entries and ring clearing
ring entries                2      phase bit, consumer read pointer
close queue                 2
completion channel          1      the movers' arbiter
memory                      1      one write in flight, acknowledgement FIFO 1
generation range            4
epochs                      2      core and memory
==========================  =====  ============================================

Every run is finite: the engine may open a bounded number of pages and each
domain may be reset a bounded number of times. The checker reports a
deadlock wherever no rule can fire, and the only rule allowed to fire at the
end of a run is one that requires every close record retired, every chunk
acknowledged, every mover and channel empty, every slot closed and the
consumer idle. A run that stops anywhere else is a deadlock, so "every closed
page is eventually published or discarded and its buffer released" is
checked for every interleaving within the budget.

The model checks these properties, each as an error at the event or as an
invariant:

* a buffer never has writers of two generations, and a writer's generation
  owns the buffer;
* a completion from a generation that does not own the buffer is an error,
  as is an acknowledgement for a chunk that is not sent;
* the bytes of one page never reach another page's memory, and a copy or
  flush reads only bytes that a mover wrote for the chunk's page and
  allocation, each once;
* an extent joins only a pending row of its own page;
* a buffer is never released with a pending row, while it is being copied or
  without its close record, and a close record is taken only while its slot
  holds no other closed page;
* a flush starts only for a pending, settled row of a closed page;
* a completion is never decided while a flush of its own slot is ready
  (reached only with the wait removed, see P9);
* page memory is written only while the page is owned by the engine and DMA
  in its current allocation;
* a ring entry reaches memory only when its page's chunks are all
  acknowledged and the published regions hold the page's own data;
* the consumer reads only entries of published pages, in close order, and
  never a stale or cleared entry;
* a ring entry never overwrites an entry that the consumer has not read;
* a page is in the pool exactly when free, and is never returned twice.

Resets follow the rules of the specification. A core reset clears every core
state, empties both sides of the acknowledgement FIFO and leaves a write
already inside the memory controller to finish, with its acknowledgement
arriving after the reset. A memory reset empties the crossing FIFOs, either
performs or drops the write in the controller, drops its acknowledgement and
raises ``mem_epoch``. The DMA sees the new epoch through a synchronizer, one
model step later.

Pipeline rules
--------------

A descriptor's work spans its own slot and the next one. It reads the flow
table set and the slot flags in cycle 1 of its slot, decides by cycle 5 and
writes the set, the slot flags, generations, ages and both pointers back in
cycle 6, which is cycle 0 of the next slot. The next descriptor reads in its
cycle 1 (cycle 7), so it sees every write and no forwarding path is needed.
The page bodies are written in cycle 7 and read by the next descriptor only
in its cycles 2 and 3, so they are safe for the same reason. The records of
slot k are formed in cycle 7 and leave by cycle 12, before those of slot
k + 1 are formed in cycle 13. The ECC correction and key compare sit between
the read and the decision and add no state.

Pipeline model
--------------

The model steps one core cycle per rule. At cycle 0 of each slot the
environment offers a segment or nothing, and a sequential reference applies
the decision atomically to its own copy of the tables at that moment. The
pipeline takes its snapshots at cycle 1, decides at cycle 5 from the
snapshots and writes at the write-back cycle 6. A RAM read in the cycle of a
write returns the old value. Every decision, record and written table of the
pipeline must equal the reference's, the output register must be drained
(five cycles after it is filled) before the next slot fills it, and a new
slot must never find the pipeline full. The model has one write-back cycle
for the whole slot table, so the later write of the page bodies is covered
by the timing argument above rather than by the model.

==========================  =====  ============================================
Item                        Size   Note
==========================  =====  ============================================
flow table                  1 set  two ways, replacement bit
flow keys                   3      so that a third flow replaces one
page slots                  2      allocation and idle pointers
page                        2      units, each segment carries one unit
sequence numbers            mod 3  segments at E - 1, E and E + 1
generations                 mod 2
time                        mod 2  in engine slots, idle limit 0
==========================  =====  ============================================

The decision function is the decision rules cut down to a miss with way
allocation and EVICT_FLOW, MERGE with page open, EVICT_SLOT and COMPLETE,
duplicates, FIN (acting and early), and the idle check. The collisions that
matter all occur at this size: two flows in one set, back-to-back segments
of one flow, a replacement whose victim holds a slot, an eviction of the
oldest slot, a segment in the slot right after its flow was replaced, and an
idle check of the slot that the previous slot opened or touched.

The decision rules do not say how the replacement bit changes. The model
sets it, on every hit and every allocation, to the way that was not used.

Findings
--------

====  ===========================================================  ==========================================
No.   Finding                                                      Resolution
====  ===========================================================  ==========================================
P1    The extent and completion records carry slot and generation  Rule 2. The completion (and so the
      but no page. A DMA that copies write-behind regions to the   extent) carries the 14-bit page, or the
      page held by the slot writes a closed page's last region     DMA keeps the page per close record in
      into the page that reopened the slot.                        order of generation.
P2    A discarded page returned to the pool when its buffer was    Rule 4. A discarded page returns only
      released, while a chunk of its island was still on its way   after all its chunks are acknowledged.
      to memory. The chunk then lands in the page's next owner.
P3    A ring entry sent before its page's chunks are acknowledged  Rule 5, as specified.
      can reach memory ahead of the data.
P4    After power-on or a core reset the consumer can read a       Rule 7. The consumer waits for the
      stale entry with a valid phase before the ring is cleared.   clear, like the engine.
P5    An acknowledgement from before a core reset frees a chunk    Rule 6, as specified.
      of the new epoch.
P6    The generation range must exceed the generations of one      Rule 9. 256 against 65 in the prototype.
      slot in flight, or a mover's wait on ``buffer_gen`` is met
      by the wrong page.
P7    With the write-back in the cycle of the next slot's read     The write lands in cycle 6, before the
      (cycle 7), a segment opens slot 0 for a new flow and the     next read, so no forwarding is needed.
      idle check in the next slot reads slot 0 as closed, so the
      idle flush that the sequential rules make is lost.
P8    A flush pick that takes the slot being copied flushes the    Rule 10. The pick passes over the slot
      short last row of a one-extent page while its full row is    being copied, as the RTL does.
      still being copied. The flush reads out the extent, the
      buffer is released under the copy, and the next
      generation's mover can overwrite the row before it is read.
P9    The decision's wait for a ready flush of its own slot never  Rule 11 is kept as a guard. No test can
      holds a completion back. A settled row means that every      reach the wait, so none checks it.
      other extent of its page is read out, so no completion of
      that generation is left, and the next generation cannot
      write the buffer before the flush releases it. The wait
      matters only if a row is settled before the page's last
      completion is decided.
====  ===========================================================  ==========================================

P1, P2 and P4 are gaps in the written interfaces. P3, P5 and P6 confirm rules
that the specification already gives, P7 confirms the engine timing and P8
the flush pick. P1 to P8 each show in the models with the rule removed,
and ``murphi/run.sh`` plants each fault again on every run and fails
unless it is caught. P9 was found with the wait removed: that run explores
exactly the states of the design's run and reports no error, and the run
script repeats it. With rows settled as soon as they are held and the wait
removed, the model decides a completion while a flush of its own slot is
ready, and the run script plants that fault as well.

Tests from the models
---------------------

Each counterexample gives a directed test for the top-level testbench. The
expected outcome is always the bit-exact model's pages, ring entries and
decision sequence, plus the check named.

**Idle check after an opening segment (P7).** Idle limit 1, no traffic
before the segment, so every earlier slot was an idle check and the idle
pointer equals the slot number modulo 32. A single 64-byte segment of a new
flow is offered on port 0 and nothing follows it. The run is repeated with
the segment delayed by one more engine slot each time, 32 times, so that in
one run it is accepted in a slot k with k mod 32 = 0 and opens slot 0, and
the idle check of slot k + 1 reads slot 0. Expected: MERGE with the new-flow
flag, then in the next slot FLUSH reason IDLE of slot 0 and one ring entry of
the payload length with reason IDLE. The same run with a second segment of
the flow in slot k + 1 gives two MERGE records and no flush.

**Slot reuse with the old page still in the buffer (rule 1).** 33 flows of
64-byte segments, one per slot, fill every slot, and the 33rd evicts the
oldest. Port 1's extents are delayed by holding its segments at the end of
the staging FIFO. The evicting segment's bytes land in the reused slot only
after the evicted page is copied out. Expected: both pages byte for byte as
the model gives them, and the trace shows EVICT_SLOT before the new MERGE.

**Page of a closed generation (P1).** A flow's page receives a held island,
is evicted and its slot reopens for another flow within a few slots, while
the island's mover write is still running. Expected: the island's bytes
appear in no page, the new page holds only its own bytes, and the evicted
page's ring entry has the model's length.

**Discarded island in flight (P2).** A flow's page holds only an island (the
first segment of the page is lost), and the page is evicted at once. The
memory acknowledgement of the island's chunk is delayed by a host read burst,
and the pool has two pages so that the discarded page is the next one given.
Expected: the page's next owner holds only its own bytes and the pool count
is unchanged at the end.

**Entry order against data (P3).** A page completes with its last segment
while the memory fabric holds acknowledgements back. Expected: the ring entry
reaches memory after the page's last chunk (checked by the memory model's
write order), and its time stamp is later than the last data write.

**Consumer after a core reset (P4).** A run fills ring 0 past two entries,
then the core domain is reset with the consumer delay set to 0. Expected: the
consumer returns no page from before the reset, no page is returned twice,
and the first entry after the reset is at index 0 with phase 1.

**Acknowledgement across a core reset (P5).** A core reset is asserted while
a ring-clear write or a data chunk is inside the memory controller, and a
descriptor is accepted in the first cycle that the engine allows. Expected:
the stale acknowledgement is dropped and counted, and every page and entry
matches the model.

**Generation range (P6).** One slot is reopened repeatedly by evictions while
its first page's extents are held back, until the close queue is full.
Expected: no mover writes a page of a later generation before the earlier
one is copied out.

**Flush during its own copy (P8).** The DMA unit testbench's mutant "pending
row flushed during its own copy" removes the pass-over from the pick and must
be caught, and every scenario fails when a copy holds the pick for more than
the cycle in which it starts while another closed slot has a settled row.

**Decision held by its own flush (P9).** No traffic reaches the wait. The DMA
unit testbench counts, in every scenario, the cycles in which a completion
waits only for a ready flush of its own slot and prints the count on the
scenario's line (``decisions held by their own flush``). The count is not
judged, because the wait is correct whether or not it is reached. At 2407e59
every scenario printed 0. In a copy of the RTL whose rows are settled as soon
as they are held, every scenario passed and printed up to 279, and with the
wait also removed ``short_pages`` and ``small_extents`` stopped with pages
unpublished and ``pool_refill`` wrote an entry ahead of its data.

Memory-domain resets (rule 6) are covered by the review's domain-reset test,
which the ownership model checks at one reset of each domain per run.

What the models leave out
-------------------------

The ownership model runs in four configurations, each under five minutes
with three threads. The figures are of de810a0.

=========================  ===============================================  ==========  ========
Configuration              Budget                                           States      Time
=========================  ===============================================  ==========  ========
``ownership``              3 page opens, no resets                          7,704,843   214 s
``ownership_resets``       2 page opens, one core and one memory reset      7,577,337   239 s
``ownership_queues``       2 page opens, mover queues of 2                  609,806     20 s
``decision_unguarded``     as ``ownership``, without the decision's wait    7,704,843   241 s
=========================  ===============================================  ==========  ========

With every extent shape, four page opens and mover queues of 2, the search
passed 22 million states in ten minutes with its queue still growing, so the
shapes were cut to those above and the budgets to three and two opens.

It leaves out:

* pages of more than two extents or two rows, islands other than in the last
  unit, and a first extent of two or three units;
* the delay between a chunk's allocation and its read-out, which the model
  takes in one step (the RTL reads out a chunk's extents when its fourth beat
  is written, in allocation order);
* the copy backlog limit and every priority between chunk sources other than
  flushes before copies;
* the round-robin order as such (any settled row may be picked), so a row
  that waits for ever is not found, because a starved rule is not a deadlock;
* more than one ring, the combining of ring entries and the second memory
  controller (writes to one address stay in order in one controller);
* abort acknowledgements, since the DMA acts on the epoch change alone and an
  abort carries the old epoch;
* host reads and the consumer's read path through the fabric (the consumer
  reads memory directly);
* a reset while another reset of the same domain is pending, so no write in
  the controller spans two core resets and no memory epoch is missed;
* runs with more page opens or resets than the budgets above. Only
  ``ownership`` opens a third page, so a slot or page is reused only without
  resets and with mover queues of one.

The pipeline model leaves out HOLD and islands (a segment ahead of E is
dropped), SYN and RST, pool refusals, ECC errors and the trace fields. Islands
and the other fields are read and written with the slot entry in the same
cycles as the prefix and last-touch time, so they add no new hazard.
