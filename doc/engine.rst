Reassembly engine
=================

The reassembly engine (``fs_engine``) applies the decision rules of
Reassembly decisions to one descriptor in every slot of six core cycles. It
contains the flow table (``fs_flow_table``, 1,024 sets of two ways with
(72,64) SECDED words), the slot table of the 32 resident pages, the RSS
indirection table, the four extent queues toward the movers, the 64-entry
close queue toward the page DMA and the engine counters. The engine never
stalls. A slot that accepts no descriptor checks one page slot for an idle
timeout instead.

Every descriptor reads the flow table and the slot table, decides and writes
both back before the next descriptor reads them, so no forwarding path
exists. The records of a slot (extents, close records and trace records)
leave the engine during the following slot.

Ports
-----

====================================  ===  ===============================================
Port                                  Dir  Use
====================================  ===  ===============================================
clk, rst_n                            in   core_clk and the core domain reset
ready_in                              in   the ring manager has cleared every ring entry
desc_valid/ready[4], desc[4]          in   one descriptor queue per receive port
ext_valid/ready[4], ext[4]            out  extent queue of each port, toward its mover
close_valid/ready, close              out  close queue, toward the page DMA
trace_valid, trace                    out  trace records, never back-pressured
pool_avail[16], pool_page[16]         in   a prefetched page waiting for each ring
pool_take[16]                         out  one-hot, the waiting page of a ring is taken
mon_accept_*                          out  accepted descriptor, its port and stamp
mon_pool_*                            out  pool answer of a page open, in decision order
mon_slot_start                        out  first cycle of every slot
cfg_*_engine                          in   engine window (0x1000)
cfg_*_rss                             in   RSS window (0x0800)
cfg_*_flow                            in   flow table window (0x0C00)
====================================  ===  ===============================================

Each window has its own full slave port set (``cfg_wr_<w>``, ``cfg_rd_<w>``,
``cfg_addr_<w>``, ``cfg_wdata_<w>``, ``cfg_rdata_<w>``). The read data is
valid in the cycle after ``cfg_rd_<w>`` and is zero otherwise, so the three
read buses can be combined with an OR.

A waiting page must stay on ``pool_avail``/``pool_page`` until the engine
takes it, because the engine samples the ring's answer in phase 4 and pulses
``pool_take`` in phase 1 of the next slot. The monitor ports give the accept
log of Model and testbench files directly: a ``D`` line for every cycle with
``mon_accept_valid``, a ``P`` line (page -1 when refused) for every cycle with
``mon_pool_valid``.

Slot schedule
-------------

Slot k starts at core cycle 6k, counted as given in *Data formats and
internal interfaces*, section "Engine timing and the accept log". The phase
is the cycle within the slot. The work of one descriptor spans phases 0 to 5
of its own slot and phases 0 to 5 of the next, and the stages below that fall
into the next slot overlap the next descriptor's phases of the same number.

=====  ==========  =========================================================
Slot   Phase       Work
=====  ==========  =========================================================
k      0           round robin over the offered ports, ``desc_ready``, the
                   descriptor and its stamp are registered
k      1           flow table read of set hash[9:0] (six words), RSS lookup,
                   end = S + L, first closed slot from the allocation
                   pointer, oldest open slot (head of the age order)
k      2           syndrome and correction of the six words, victim slot
                   body read, generations of the victim and of the first
                   closed slot, age of the idle pointer's slot
k      3           error flags from the registered syndromes; both ways:
                   key compare, valid and uncorrectable, body and
                   generation of the way's slot, holds check, S - E,
                   end - E, S - B, end - B; idle check of the idle
                   pointer's slot
k      4           block RAM part of both bodies, completion of each way,
                   way choice, rule flags, island comparisons against the
                   new range (contained, below, above, joined), pool answer
                   of the flow's ring sampled, generation of each candidate
                   page slot
k      5           island list, prefix after a merge, five write runs,
                   page slot choice, the new flow entry of both ways, slot
                   flags, age order shift and FIN flag of the decision
k + 1  0           flow table write back (encode only), refusal applied,
                   segment record, extent lengths, slot flags,
                   generations, age order, allocation and idle pointers
k + 1  1           page body written, pool_take, extent 0 pushed, first
                   close and trace records formed
k + 1  1 to 5, 0   extents 0 to 5 pushed, one per cycle
k + 1  2 to 4      close records pushed, one per cycle
k + 1  2 to 5, 0   trace records emitted, one per cycle
=====  ==========  =========================================================

The flow table is written at the end of phase 0 of slot k + 1 and the next
descriptor reads it in phase 1 of the same slot, so a write and a read of
one set never fall into the same cycle. The slot flags, generations and ages
change in the same phase 0 and the page body in phase 1, before the next
descriptor reads them (flags in phase 1, bodies in phases 2 and 3).

In the terms of the Murphi pipeline model, a descriptor reads the flow table
in cycle 1, first reads the slot table in cycle 1, decides by cycle 6 and
writes back in cycle 6, counted from the start of its slot. The model passes
with these numbers and fails with the write back in cycle 7. The model has a
single write-back cycle, while the engine writes the page body one cycle
later (cycle 7). That is still safe, because the next descriptor reads bodies
only in its cycles 2 and 3.

The trace records of a slot come out in the order of Reassembly decisions,
"Records": flow replacement, the close before the bytes, the segment record,
COMPLETE, FIN. A position without a record is skipped, so the trace output
carries at most four records in the five cycles.

Each close record and each trace record is formed in the cycle before it
leaves, into one close register and one trace register. The registers that
the records read (the held body, the victim body, the write runs and the
decision flags) are written for the next descriptor only at or after the
cycle in which the last record that needs them is formed. The FIN trace
record leaves in phase 0, after the held body has been replaced, so it is
copied from the FIN close record, which stays in the close register until
phase 1. An extent's offsets are likewise formed as it leaves, from the write
runs, which hold until phase 5 (extent 5 starts at the page end).

Flow table
----------

A way is 192 bits in three words. Each word is one 1,024 × 72 ``fs_sram_dp``
instance, so the table has six instances (24 DP16KD on the FPGA).

=====  =========  =================================================
Word   Bits       Fields
=====  =========  =================================================
0      [63:0]     key[63:0]
1      [127:64]   key[103:64], vlan, ring, valid, slot_valid, disc,
                  replacement bit (way 0 only), 4 spare
2      [191:128]  E, slot, gen, 19 spare
=====  =========  =================================================

The layout is ``flow_entry_t`` in ``fs_pkg``. The code is an extended Hamming
code: data bit i sits at the i-th Hamming position that is not a power of two,
check bit j covers the positions with bit j set, and code bit 71 is the
parity of the other 71. A zero word is a valid codeword. A syndrome with odd
parity is a single error (corrected), a nonzero syndrome with even parity or
one that names no position is uncorrectable.

Every lookup writes both ways back with the corrected values and the update.
A way with an uncorrectable word is not written unless it is allocated, so
the bad word stays, is counted on every lookup and reads as invalid until the
way is allocated again. The replacement bit read from an uncorrectable word 1
of way 0 is taken as 0.

After the core reset the flow table writes zero to all 1,024 sets, one set
per cycle, and no descriptor is accepted before this clear has finished and
``ready_in`` is high. The engine slots and their idle checks run from the
reset release regardless. Because of this clear, a flow table write cut
short by the assertion of the reset does no harm, and the engine has no stop
input ahead of a commanded core reset. Every other engine store is either
reset or written before it is read.

Slot table
----------

========================  ======  =================================================
Field                     Bits    Storage
========================  ======  =================================================
open                      1       flops, cleared by reset
gen                       8       distributed RAM, zeroed after reset
age order position        5       flops, position i holds slot i after reset
owner                     11      body array, distributed RAM
base B                    32      body array, distributed RAM
island start and end      104     body array, distributed RAM
last_touch                32      body array, distributed RAM
ring, page                18      body array, block RAM
prefix P                  13      body array, block RAM
island count              3       body array, block RAM
disc, hash                33      body array, block RAM
extents                   13      body array, block RAM
========================  ======  =================================================

The body array is 32 × 259 bits in two parts with one write port and two
read ports each. The fields that phase 3 needs and the island bounds
(179 bits) are a distributed RAM with asynchronous reads. The island bounds
stay there because phase 4 compares them with the new range right after the
way choice, where the clock-to-output time of a block RAM would lengthen the
longest path. The other 80 bits are two copies of a 32 × 80 ``fs_sram_dp``
(three DP16KD each), one per read port, which are read with the same
addresses and deliver their data one cycle later. Read port A serves the
victim in phase 2 and the slot of way 0 (or the idle pointer's slot) in
phase 3. Port B serves the idle pointer's slot in phase 2, where only its
``last_touch`` is used, and the slot of way 1 in phase 3. A decision writes
at most one body, the page that the segment wrote last, because a close only
clears the open flag.

The generations are a 32 × 8 distributed RAM with two read ports. Port A
follows body port A. Port B reads the first closed slot in phase 2 and the
slot of way 1 in phase 3. The RAM has no reset and is written with zero in
the 32 cycles after the reset, long before the flow table clear (1,024
cycles) lets the first descriptor in.

The oldest open slot is found from an age order rather than from 32
subtractions. The age order lists the 32 slots from the least to the most
recently touched. A slot that is written (opened or given bytes) moves to the
last position and every slot behind its old position moves forward by one,
so the first position always holds the least recently touched slot. Phase 5
prepares the positions that move for each candidate slot (the flow's slot,
the first closed slot, or the whole list for the victim), so that the pool
answer only selects one of them. Eviction happens only when every slot is
open, and then the first position holds the slot with the largest
``t - last_touch``. Ties cannot occur because a decision touches only one
slot that stays open. The two orders differ only if an open slot stays
untouched for 2^32 core cycles (86 s) with the idle limit at zero, where the
rule's unsigned age wraps and the age order does not.

A slot freed by the same decision before a page open (flow replacement,
CROSS, COMPLETE) competes with the precomputed first closed slot by its
distance from the allocation pointer.

Queues and acceptance
---------------------

The extent queues hold 16 entries each in distributed RAM, with the head
entry in an output register, so that a mover loads its extent from a flop.
An extent pushed into an empty queue is offered two cycles later, and a full
queue holds 17 entries. The close queue is a
64 × 137 ``fs_sram_dp`` with a two-entry output stage. A port's descriptor is
offered when all of these hold:

* ``ready_in`` is high and the flow table clear has finished;
* the port's extent queue has room for six extents, counting those reserved
  by accepted descriptors whose extents are not yet pushed;
* the close queue has room for two records plus one for every open slot,
  counting reserved records.

The room is registered one cycle before phase 0. Between that cycle and the
accept the used counts can only fall, so the registered room never overstates
the real one. The last condition is stricter than "room for two records"
because idle
checks close pages without a descriptor and cannot wait. Every close record
comes from an open slot, and a descriptor opens at most one slot, so the
close queue can never overflow. With all 32 slots open a descriptor is
accepted while at most 30 records wait.

Registers
---------

Engine window (0x1000):

======  ====  ==============================================================
Offset  Type  Contents
======  ====  ==============================================================
0x000   RW    idle limit in core cycles, 0 disables the idle check
0x004   RO    [0] slots running, [1] ready_in, [2] flow table cleared,
              [13:8] open slots
0x008   RO    [4:0] idle pointer, [12:8] allocation pointer, [22:16]
              close queue entries in use or reserved
0x100   RO    payload bytes written (sum of extent counts)
0x108   RO    descriptors accepted
0x110   RO    DROP records
0x118   RO    stalled cycles: a port had a descriptor waiting for extent or
              close queue room
0x120   RO    MERGE records
0x128   RO    HOLD records
0x130   RO    FLUSH records
0x138   RO    EVICT records
0x140   RO    COMPLETE records
0x148   RO    ways with a corrected word, per lookup
0x150   RO    ways with an uncorrectable word, per lookup
0x158   RO    idle checks (slots without a descriptor)
======  ====  ==============================================================

Counters are 48 bits, read low word first (Data formats and internal
interfaces, "Register bus"). The exact increment of each counter is given in
*Interface*, section "Counters".

RSS window (0x0800): 16 read-write words at 0x000 to 0x03C, entry i in nibble
i mod 8 of word i / 8. After reset entry i is i mod 16. The table is a
distributed RAM, which is loaded with these values in the 16 cycles after
the reset. A word that the host writes during the load keeps the written
value, and a word not yet loaded reads as its reset value, so the load is
not visible on the register bus.

Flow table window (0x0C00):

======  ====  ==============================================================
Offset  Type  Contents
======  ====  ==============================================================
0x000   RW    injection mask, code bits 31 to 0
0x004   RW    injection mask, code bits 63 to 32
0x008   RW    injection mask, code bits 71 to 64 in [7:0]
0x00C   RW    [0] armed, [6:4] word (3 × way + word), [8] set match,
              [25:16] set
0x010   RO    [0] clear finished
0x014   RO    [9:0] set of the last write that took the mask
0x018   RO    that word's code bits 31 to 0 as encoded, before the mask
0x01C   RO    its code bits 63 to 32
0x020   RO    its code bits 71 to 64 in [7:0]
======  ====  ==============================================================

While armed, the next write of the chosen word is stored XOR the mask and the
armed bit clears. With the set match bit set, only a write of the set in
[25:16] takes the mask. Flow table writes are the write backs of steered
descriptors, so the mask waits until a descriptor looks up that set, and a
way that holds an uncorrectable word takes it only when it is allocated.
Code bits 63 to 0 are the data bits of the word in ``flow_entry_t`` order,
bits 70 to 64 the check bits and bit 71 the overall parity. One mask bit
makes a correctable word and two make an uncorrectable one, in data and
check bits alike. A flipped bit goes from 0 to 1 or from 1 to 0 as the
encoded word had it, and the host reads which from 0x018 to 0x020. A host
write of 0x00C in the cycle of a write that takes the mask wins, so the
armed bit then holds the written value while 0x014 to 0x020 show the word
that was hit.

Timing
------

Phases 3 to 5 carry the deep logic and each ends in a register. The
comparisons against the islands use offsets from the page base (S - B and
end - B), computed per way in phase 3 from the slot body, so phase 4 starts
from registered offsets and never adds the prefix to a distance. Phase 4
compares the islands of both ways with the new range as if each way held the
page, and only the results pass the way choice and the holds check, so the
key compare does not lie in front of the island comparisons. The pool answer
and the generation of every candidate slot are registered in phase 4, so
that phase 5 can form the complete new flow entry, the slot flags and the
age order shift. Phase 0 then only encodes the entry on the way to the RAMs
and loads the slot state. Nothing in the engine is a multicycle path.

The figures below are for the engine alone. Logic cells come from
``flow/area.sh fs_engine`` (LUT4 + 2 × CCU2C + 2 × DPR16X4, hierarchy
kept), the timing from place and route out of context with the settings of
``flow/ooc.sh`` (``synth_ecp5 -nowidelut``, static placer, seed 1,
67 MHz). LUT levels are counted on the same netlist with
``scripts/lut_levels.py``.

==================================  ======================  ======================
Figure                              commit f8a4ec9          commit 0d7470b
==================================  ======================  ======================
logic cells, fs_engine              12,186                  8,362
LUT4, CCU2C, DPR16X4, flip-flops    10,148, 773, 246,       6,634, 676, 188,
                                    4,800                   3,399
logic cells, fs_flow_table          1,381                   997
logic cells, one fs_secded          245                     237
logic cells, engine with all        16,444                  12,188
instances below it
block RAM (DP16KD)                  28                      34
LUT cells after packing             18,298                  13,853
maximum frequency                   71.4 MHz                71.8 MHz
worst path                          pool answer to the      flow table clear flag
                                    age rank update         through the round
                                    (14.0 ns, 11.0 ns of    robin to the extent
                                    it routing)             queue room (13.9 ns,
                                                            11.4 ns of it routing)
LUT levels, key compare (w_hit)     15                      10
to a_freed
LUT levels, key compare to any      15                      11
register
LUT levels, pool answer to any      12                      6
register
==================================  ======================  ======================

The counters (``fs_counter_bank``, 1,073 cells in both runs), the extent
queues and the close queue are included in the cell row of the whole engine
and were not changed. The six additional block RAMs are the two copies of
the late body fields.

The worst path of commit 0d7470b has eight LUT levels and a carry chain, and
most of its delay is routing, so the maximum frequency depends on the
placement more than on the logic. At commit 5835323, with the same decision logic, the engine placed at
77.2 MHz with its worst path from the corrected flow entry through the body
address to the idle check (13.0 ns). At commit c9d707c it placed at
71.2 MHz with its worst path from a flow table RAM through the syndrome to
the uncorrectable flag (14.0 ns, 4.3 ns of it the RAM's clock-to-output).
Commit 0d7470b takes both of these off their paths: the idle age is
computed in phase 2 from body port B, and the error flags are decoded in
phase 3 from registered syndromes.

With all instances below it the engine takes 12,188 logic cells, below the
12,500 LUTs that the architecture gives the flow table and the engine
together. The flow table with its six SECDED units takes 2,419 of them
against the specification's 5,500, the rest (slot table, decision pipeline,
counters and queues) 9,769 against 7,000.

Verification
------------

``tb/unit/engine/run.sh`` runs the engine's own testbenches and ends with a
count of passed and failed checks.

===================  =========================================================
Testbench            Checks
===================  =========================================================
``tb_secded``        random words with every single-bit error and random
                     double-bit errors, decoded and corrected
``tb_engine``        hand-worked descriptors with every trace record, extent and
                     close record compared: islands and their union, CROSS,
                     COMPLETE with a remainder, FIN with an island left, flow
                     replacement, slot eviction, pool refusal, idle flush, SYN
                     restart, single and double errors from the injection
                     registers (without the set match), counters, and the
                     RSS table during and after its load, with a host
                     write while it is loaded
``tb_engine_x``      four-state run in Icarus with traffic on all ports, no
                     unknown control output after reset and no unknown data
                     with a valid
``tb_engine_model``  the descriptors of ``fs_gen`` cases with random arrival
                     gaps, random mover and DMA back pressure and random pool
                     refusals, the accept log from the monitor ports, then
                     ``fs_model`` on that log, with every trace record and
                     every published close record (as its ring entry)
                     compared exactly
===================  =========================================================

Two of the model runs nearly stop the movers and the DMA, so that queue room
decides most accepts and the close queue reaches its admission limit. That
testbench also stops on a push into a full close queue and checks that every
segment with a payload got exactly one extent list. ``run.sh --mutants``
plants faults in copies of the engine (oldest slot, island join, replacement
bit, freed slot choice, RSS load) and fails unless a testbench catches each
one.
