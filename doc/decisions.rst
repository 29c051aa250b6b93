Reassembly decisions
====================

The engine decides every descriptor in one slot of six core cycles, in the
order it accepted them. These rules fix every decision, page, ring entry and
trace record from the accept log alone, so the bit-exact model and the RTL
apply them identically. Sequence arithmetic is modulo 2^32, and a distance
``d(a, b) = a - b`` is read as a signed 32-bit number.

State
-----

A flow entry holds:

===========  ==============================================================
Field        Meaning
===========  ==============================================================
valid        the entry is live
key          104-bit flow key
ring         ring, from the RSS table at creation
E            next expected sequence number
slot, gen    the page slot and generation the flow last opened
slot_valid   slot and gen are meaningful
disc         set when the flow starts from a data segment or restarts, and
             cleared by its next MERGE that writes bytes
===========  ==============================================================

Each set also holds a replacement bit, stored with way 0. Every descriptor
that hits way w or allocates way w sets the bit to name the other way. A
descriptor that neither hits nor allocates (NOT_STEERED, NO_FLOW) leaves it.

A page slot holds: open, owner (flow index), gen, ring, page, base B (the
sequence number of page byte 0), prefix P (bytes 0 to P - 1 are in order),
up to four islands, last_touch, disc, hash and the number of extents decided
into the page.

An island is a byte range [s, e) of the page with P < s < e <= 4,096. Islands
are disjoint, never adjacent, and kept in increasing order.

The flow **holds** its slot when slot_valid is set and slot ``slot`` is open
with owner equal to the flow index and the same gen. Otherwise it holds no
page, even if slot_valid is set, and the flow's E is the base of its next
page. A slot that is taken from a flow is not cleared in its entry. While the
flow holds its slot, E = B + P.

The engine also keeps an allocation pointer and an idle pointer, both slot
numbers and both 0 after reset. After reset every flow entry is invalid, every
slot is closed with gen 0 and every replacement bit is 0.

Operations
----------

**Close.** Closing slot q emits a close record and a trace record of the
given kind and reason and frees the slot. The page is published when P > 0
(publish set, length P) and discarded otherwise. Its islands are discarded.
The trace record has the segment's port (0 for an idle check), flow = owner,
the slot's ring, page and slot, offset = P, flag = published and class =
the number of islands discarded.

**Open.** Opening a page for a flow at base B takes the next pool answer of
the flow's ring. A refusal leaves every slot as it was. Otherwise the slot is
the first closed slot at or after the allocation pointer, searching upward
and wrapping. When every slot is open, the open slot with the largest age
``t - last_touch`` (unsigned) is closed as EVICT with reason EVICT_SLOT
(lowest slot number on a tie) and is used. The allocation pointer then moves
to the slot after the one used. The slot opens with gen + 1, owner, the
flow's ring, the page given, base B, P = 0, no islands, last_touch = t, the
flow's disc, and the flow's hash. The flow entry takes slot, gen and
slot_valid = 1 and keeps its disc.

**Write.** Writing bytes [a, b) of the sequence space into the held page
(or the page opened for it) emits one extent per maximal run of bytes that
lie in no island: ``seg_off = a - S``, ``page_off = a - B``, the count, slot
and gen. Every extent of count above zero adds one to the slot's extent
count. last_touch becomes t.

Order of a slot
---------------

In slot k with stamp t the engine does one of two things.

Without a descriptor, it checks slot i = idle pointer and sets the idle
pointer to i + 1 mod 32. If slot i is open, the idle limit register L is not
zero and ``t - last_touch`` (unsigned) is above L, slot i is closed as FLUSH
with reason IDLE.

With a descriptor (port, class, syn, fin, rst, S = seq, L = len, hash, key)
it applies the first rule below that matches, in order. A rule that says
"drop" emits a DROP record with the reason named and, unless the rule says
otherwise, changes no state apart from the replacement bit. Every record of
a segment carries its port.

Descriptor rules
----------------

1. **Not steered.** class is not 0: drop, reason NOT_STEERED, with the class
   field set and flow 0.

2. **Lookup.** The set is hash[9:0]. Way w hits when it is valid, its key
   equals the descriptor key and none of its three words has an uncorrectable
   error. A word with an uncorrectable error makes its way invalid for lookup
   and for allocation and is counted. It stays until the way is allocated
   again, which writes all three words. A corrected single-bit error is
   counted and the corrected value is written back with the update. Both
   counts are per way and per lookup, so an uncorrectable word is counted at
   every lookup of its set until its way is allocated, and a corrected word
   only once. The flow index is set × 2 + way.

3. **Miss.**

   a. rst is set, or L = 0 and syn is clear: drop, reason NO_FLOW, flow =
      set × 2.
   b. Otherwise a way is allocated: way 0 if it is invalid, else way 1 if it
      is invalid, else the way named by the replacement bit. A valid flow in
      that way is replaced. Replacement emits an EVICT record with reason
      EVICT_FLOW: when the replaced flow holds its slot, that slot is closed
      (the close's record is this record). Otherwise the record has flow =
      the replaced flow's index and its ring, page, slot, offset, flag and
      class are 0.
   c. The new entry has the key, ring = RSS[hash[6:0]], slot_valid = 0,
      and E = S + 1 with disc = 0 when syn is set, or E = S with disc = 1.
   d. With syn set, the segment record is MERGE with reason SYN_NEW and the
      new-flow flag, and any payload is discarded. Otherwise the segment goes
      on to rule 6 as if it had hit, and its record carries the new-flow flag.

4. **Hit with RST or SYN.**

   a. rst: if the flow holds its slot it is closed as FLUSH, reason RST.
      The entry becomes invalid. The segment record is DROP, reason RST.
   b. syn with S + 1 = E: drop, reason SYN_DUP.
   c. syn otherwise: if the flow holds its slot it is closed as FLUSH,
      reason SYN. E = S + 1, disc = 1 and slot_valid = 0. The segment record
      is MERGE, reason SYN_RESTART, and any payload is discarded.

5. **Hit with no payload.** L = 0 (no syn, no rst):

   a. fin and S = E: the FIN acts (below). The segment record is MERGE,
      reason FIN, length 0.
   b. fin and d(S, E) > 0: drop, reason FIN_EARLY.
   c. otherwise drop, reason EMPTY when S = E or beyond, DUPLICATE before.

6. **Data.** L > 0. Let end = S + L.

   a. d(end, E) <= 0, the whole segment is before E: if fin is set and
      end = E, the FIN acts and the segment record is DROP with reason
      DUPLICATE before the FIN's close. Otherwise drop, reason DUPLICATE.
   b. fin and d(S, E) > 0: drop, reason FIN_EARLY. A FIN is acted on only
      when E reaches its sequence number, so a FIN ahead of missing data
      closes nothing.
   c. d(S, E) <= 0: MERGE (below).
   d. otherwise HOLD (below).

The FIN acts after the segment's bytes are placed: if the flow holds its slot
the slot is closed as FLUSH with reason FIN, and the entry becomes invalid.

MERGE
~~~~~

If the flow holds no page, a page is opened at B = E. A refusal gives drop,
reason NO_PAGE. A flow entry that rule 3 created stays, and so does the
replacement.

The bytes from E to min(end, B + 4,096) are written into the page, skipping
islands. Byte E lies in no island, so at least one byte is written, and the
flow's disc is cleared at this point, before a remainder page can be opened.
Then E' = end, and every island with B + s <= E' is joined, E'
becoming max(E', B + e), in increasing order. The segment record is MERGE,
with the page, slot and ring of this page, offset E - B and length equal to
the bytes written in both pages.

If E' - B < 4,096, P = E' - B and E = E'.

Otherwise the page is complete:

* The remainder is the bytes from B + 4,096 to end. If it is not empty a
  page is opened at B + 4,096, after the complete page is closed (so its slot
  is free to be chosen). If that open is refused, the remainder is not
  written and E = B + 4,096.
* The complete page is closed as COMPLETE with P = 4,096, and its record
  follows the segment record.
* If the remainder's page opened, the remainder is written there as one
  extent, P = end - (B + 4,096) and E = end. Otherwise the flow holds no
  page.

The extent list is the current-page extents followed by the remainder. The
FIN, when set, acts only if E = end afterwards, and then closes the
remainder's page.

HOLD
~~~~

The segment starts beyond E.

Without a held page: if d(end, E) > 4,096, drop, reason BEYOND. Otherwise a
page is opened at B = E (refusal gives drop, reason NO_PAGE), the bytes from
S to end are written and become one island, and the record is HOLD.

With a held page at base B, let s = S - B and e = end - B.

* If e > 4,096 and the page has an island: drop, reason NO_ROOM.
* If e > 4,096 and no island is held: if d(end, E) > 4,096, drop, reason
  BEYOND. Otherwise the page is closed as FLUSH, reason CROSS, and the
  segment is held in a page opened at B = E as above. A refusal after the
  flush gives drop, reason NO_PAGE, with the flush standing.
* Otherwise the new bytes are [s, e) less the islands. When there are none,
  drop, reason DUPLICATE. The union of [s, e) with the islands is formed,
  joining ranges that overlap or touch. If it has more than four ranges,
  drop, reason NO_ISLAND. Otherwise the new bytes are written, the union
  becomes the island list, and the record is HOLD.

The HOLD record has the page, slot and ring, offset = page offset of the first
new byte and length = new bytes written.

Records
-------

===========  ==========================================================
Kind         Reasons
===========  ==========================================================
MERGE        0 DATA, 1 SYN_NEW, 2 SYN_RESTART, 3 FIN
HOLD         0
DROP         0 NOT_STEERED, 1 NO_FLOW, 2 EMPTY, 3 DUPLICATE, 4 BEYOND,
             5 NO_ISLAND, 6 NO_ROOM, 7 NO_PAGE, 8 FIN_EARLY, 9 RST,
             10 SYN_DUP
FLUSH        ring entry reason: 1 CROSS, 2 FIN, 3 RST, 4 SYN, 5 IDLE
EVICT        ring entry reason: 6 EVICT_SLOT, 7 EVICT_FLOW
COMPLETE     ring entry reason 0
===========  ==========================================================

A segment record has the port, the flow index and its ring (flow 0 and ring 0
for NOT_STEERED, flow set × 2 and ring 0 for NO_FLOW), the flag set when the
segment created the flow, and, for MERGE and HOLD with bytes written, page,
slot, offset and length. A DROP record has page, slot, offset and length 0.

Records of one slot come in this order: EVICT_FLOW, then a close made before
the bytes are placed (EVICT_SLOT or CROSS, or RST and SYN ahead of their
segment records), then the segment record, then COMPLETE, then FIN.

Ring entries
------------

A published close gives a ring entry with the page, flow, hash, seq = B,
length = P, the reason, and disc from the slot. Entries of a ring take
consecutive indices in close order, starting at 0 after reset, and the phase
is 1 on the first pass and alternates on each wrap. The entry's time
field is not part of the decision (*Data formats and internal interfaces*,
section "Ring entry").

Page contents
-------------

A published page's bytes 0 to length - 1 are the payload bytes of the
sequence numbers B to B + length - 1, each taken from the one segment whose
extent wrote it. Bytes beyond the length are not part of the page.

Consequences
------------

* E advances only through MERGE, so a byte is never skipped. A dropped or
  discarded segment is recovered by the sender's retransmission as a MERGE.
* Every page opened for a flow while its disc is set carries the flag. A
  page that is discarded (closed with P = 0) takes its copy with it, and the
  flow's own flag stays set, so the next page opened for the flow carries it
  again. The page that takes the first MERGE after the start or restart has
  P > 0 and is published when it closes, so exactly one ring entry of the
  flow carries the flag for each start or restart. A remainder page opened by
  that same MERGE does not carry it.
* The firmware learns of every restart unless the flow ends before any byte
  is merged (FIN, RST, flow replacement, an uncorrectable word or a core
  reset). In that case no page of the restarted flow is published at all.
* A flow entry with an uncorrectable error loses its slot binding. Its slot
  stays open until it is evicted or idles out, and is then published with
  the old owner's index.
* A segment writes at most five extents in its page (four islands split it)
  and one in the next page.
* A segment causes at most two closes, and an idle check closes a page
  without waiting, so the close queue needs room for two records plus one for
  every open slot before a descriptor is accepted.
