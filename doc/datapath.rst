Receive data path
=================

Each receive port has a parser with its own staging FIFO and descriptor queue,
and a mover that copies the staged payload into the partial-page store. The
four parsers share one Toeplitz key. The four movers share the write port of
the store in a fixed rotation, and their completions reach the page DMA
through one arbiter. Everything runs on core_clk and resets with the core
reset.

================================  ================================================
Module                            Contents
================================  ================================================
``fs_parser``                     one port: header decode, class, flow hash,
                                  staging FIFO, descriptor queue, counters
``fs_toeplitz``                   flow hash of one parser, 8 bits per step
``fs_hash_key``                   the shared 40-byte key registers, the key
                                  bank in use and the copy of key bytes 0 to 15
                                  into the other bank of every parser
``fs_mover``                      one port: extent execution, row buffer,
                                  completion queue, counters
``fs_page_store``                 64 RAMs, write rotation, row read, parity
``fs_completion_arb``             round robin of the four completion queues
``fs_counter_bank``               48-bit counters with the snapshot read
================================  ================================================

Parser
------

The parser takes one word of ``rx_frame`` per cycle. The IPv4 header starts at
byte 14, or at byte 18 behind an 802.1Q tag, so in both cases it starts in
lane 2 of a word. The parser therefore joins the upper half of each word with
the lower half of the next into an aligned IP word, and IP and TCP fields and
the payload all fall on whole IP words. The upper half of a frame's last word
gives one more, partial, IP word, which is handled in the cycle after the last
word.

Header words are decoded as they pass: version, IHL and total length, the
fragment fields, the protocol, both addresses, the ports, the sequence number,
and the TCP data offset and flags. The header checksum is summed over IHL
words with the carries folded at the end, and is good when the folded sum is
0xFFFF. Payload words are IP words from IHL + data offset up to the total
length. They are written into the staging FIFO as they arrive, so Ethernet
padding never enters it.

Classes
~~~~~~~

The class is decided in the cycle after the last word. The rules below are
applied in order and the first that matches gives the class.

=====  ====================================================================
Class  Condition
=====  ====================================================================
5      the frame ends before its EtherType
1      the EtherType (the inner one behind a tag) is not 0x0800
5      no complete IP word, version not 4, IHL below 5, total length below
       4 × IHL, or total length beyond the frame's IP bytes
4      header checksum bad
3      MF set or fragment offset not zero
2      protocol not 6
5      data offset below 5, total length below 4 × (IHL + data offset), or
       payload beyond 367 words
0      otherwise
=====  ====================================================================

A frame whose length fields are inconsistent is malformed before anything
else is judged, because its other fields cannot be trusted. A tag inside a tag
is class 1.

Descriptor and staging commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the cycle after a frame's last word the descriptor is written into the
port's descriptor queue (four entries, ``desc_valid``/``desc_ready`` toward
the engine). A class 0 descriptor whose hash is still running keeps its
entry, and the entry and every later one are offered only once the hash has
been written into it (see "Flow hash"). In the same cycle the payload of a class 0 frame is committed by
moving the committed pointer up to the write pointer. For any other class the
write pointer is moved back to the committed pointer, so the staging FIFO
holds nothing of that frame. A class 0 frame with no payload leaves the
staging FIFO unchanged.

The next frame's first word may be taken in that same cycle, so the parser
adds no idle cycle between frames. ``rx_ready`` is a register, decided in the
cycle before, so the speed bridge's pop starts at a register. It is high in
the cycle after a word that is not a frame's last, and between frames it is
high only when the staging FIFO has room for 369 words and the descriptor
queue has a free entry. The room is counted from the pointers of the cycle
before, less one word for the write that may come in between. The queue check
counts a descriptor written in the next cycle and takes no credit for a
descriptor taken by the engine in this one. Both checks can therefore hold a
frame back for one cycle longer than needed, which the speed bridge absorbs.
A simulation check reports a frame started while the room or queue check of
that same cycle fails.
The staging FIFO has 1,024 words. 367 words hold the largest payload of a
1,522-byte frame (1,468 bytes), one more covers a partial word written in the
commit cycle of the previous frame, and one more the write between the check
and the first word. A frame whose payload would pass 367 words is class 5.

The descriptor is written only at the end of its frame, so the mover copies a
frame's payload while the parser reads the next frame. The staging FIFO must
hold both payloads at once. With 512 words the next frame could start only
after the mover had copied about 220 words of the last one, and a port then
took about 660 core cycles (13.2 µs) per maximum frame against 12.3 µs of
line time. Its speed bridge filled and dropped frames. With 1,024 words a
maximum frame costs the mover time alone, about 460 cycles (9.2 µs).

Staging FIFO
~~~~~~~~~~~~

The staging FIFO is one 1,024 × 36 RAM (``fs_sram_dp``), two block RAMs. An entry holds four
payload bytes in stream order (byte n of the segment in lane n mod 4).

=======  ==========================================================
Bits     Meaning
=======  ==========================================================
[31:0]   payload bytes
[34:32]  valid bytes, 1 to 4, below 4 only in the last entry
[35]     last entry of the segment
=======  ==========================================================

Lanes past the valid bytes of the last entry hold undefined bytes.

The mover reads it through a read-ahead of four entries and a two-entry
skid buffer, so it can take one entry per cycle. The outputs below come from
the skid buffer's registers, and ``stage_ready`` is a register of the mover
(see "Mover"), so neither direction of the interface passes through logic of
the other side. The skid buffer adds one cycle between the commit of a
payload and its first entry on the interface, and none to the rate.

===============  ===  ============================================
Signal           Dir  Meaning
===============  ===  ============================================
stage_valid      out  an entry is offered
stage_ready      in   the mover takes it
stage_data       out  [31:0] bytes
stage_bytes      out  [2:0] valid bytes
stage_end        out  last entry of the segment
===============  ===  ============================================

Flow hash
~~~~~~~~~

``fs_toeplitz`` hashes the 12 bytes src_ip, dst_ip, src_port, dst_port in
wire order. Bit i of the input, counted from the most significant bit of
src_ip, adds (XOR) key bits i to i + 31 to the result. The three tuple words
are written into four byte lanes of distributed RAM as they pass. The unit
takes one tuple byte per step, twelve steps in all, and the byte of the next
step is read into a register one cycle ahead. For every set bit j of byte s,
step s XORs the 32 key bits from key bit 8s + j on into the hash. They come
from a 40-bit register that holds key bytes s to s + 4, and the step shifts
key byte s + 5 into it from the unit's own 16-byte copy of the key. The
source address loads key bytes 0 to 4 into the register, restarts the hash
and is its own first byte, so step 0 runs in the next cycle.

Each tuple word reaches ``fs_toeplitz`` in the cycle after it is taken,
from registers, so the frame decode does not drive the unit's enables. The
source address arrives in IP word 3 and the hash is written 14 cycles after
it is taken. A class 0 frame whose last word comes fewer than 13 words after
the source address (under 81 bytes without a tag) ends before that, and its
descriptor waits in the queue until the hash is written, 7 cycles for a
54-byte frame and 6 for a 60-byte one. The hash runs past the frame's end and
is restarted only by the next frame's source address, one cycle after that
address is taken. A class 0 frame has at least 14 words, so the restart comes
at least 15 cycles after this frame's source address was taken, one cycle
after the hash has been written. A simulation check reports a hash restarted
while a descriptor still waits for it.

``fs_hash_key`` holds the ten key words that the host reads and writes. An
IPv4 four-tuple uses key bytes 0 to 15 only, so every ``fs_toeplitz`` keeps
those bytes in two banks of its own distributed RAM (32 × 8), and
``fs_hash_key`` gives every unit the number of the current bank
(``key_bank``) and key bytes 0 to 4 of that bank from a 40-bit register.
The source address loads that register into the hash's window and records
the bank, and every later step of the hash reads the recorded bank. A hash
therefore uses one key from its first step to its last.

A write of key words 0 to 3 makes the key unit copy bytes 0 to 15 from its
words into the other bank of every unit, one byte per cycle, and turn
``key_bank`` over, with the new bytes 0 to 4, in the cycle the copy ends. A
write of words 4 to 9 changes only what the host reads. The timing of one
write is given in the table.

======  ==========================================================
Cycle   Event
======  ==========================================================
w       the register write strobe reaches the key unit, in the cycle
        after the edge at which the core takes the write request
w + 1   the copy is pending
w + 2   byte 0 is written into the other bank of every unit
w + 17  byte 15 is written and ``key_bank`` turns over
======  ==========================================================

A hash records the bank at the clock edge after its source address word is
taken, which gives the key of each frame as stated in *Interface*, section
"Data path and engine windows". The copy can be held back before it starts,
as given below, and the turn-over then moves by the same number of cycles. A
write that arrives while a copy runs stops the copy, and the copy starts
again from byte 0 in the cycle after, so the table then holds for the later
write and a bank never holds a mix of two keys.

The bank being copied into may still hold the key before the current one,
used by a hash that started before the last turn-over and is still running.
Each parser reports such a hash on ``key_old`` while its frame still needs
it, which is while the frame is being taken, in the cycle after its last
word and while its descriptor waits for the hash. A hash left unfinished by a
frame that is not class 0 is not reported, because its value is never used.
A pending copy starts only when no parser reports, so it waits at most for
the rest of one frame. A frame whose hash straddles two writes keeps the key
it started with, and the next frame of that port takes the newest key whose
copy has ended.

After a reset no hash holds an older key. The key unit then copies the reset
value of bytes 0 to 15 into the current bank, in the 16 cycles after the
reset, and the copy stays ahead of the first hash. The first step after a
reset comes at least 9 cycles after it, when bytes 0 to 8 have been copied.
A key write during those 16 cycles is copied into the other bank afterwards.

Mover
-----

The mover executes its port's extents in order. For each extent it first
discards payload bytes up to ``seg_off``, counted from the segment's first
byte. If the extent has bytes to write, it then waits until
``buffer_gen[slot]`` equals the extent's ``gen``, and copies ``count`` bytes
into a 64-byte row buffer at the page offset. Each cycle it moves up to four
bytes, limited by the bytes left in the current staging entry, in the extent
and in the row. Each limit is kept as a four-bit mask with bit k set when more
than k bytes are left, so the limits combine with an AND and the step needs no
compare of the 11-bit counters. The bytes are rotated by the difference
between their position in the staging entry and their page offset, so any
alignment of ``seg_off`` and ``page_off`` runs at full rate.

The mover takes staging entries into a two-entry skid buffer of its own, a
head register that the step works on and a spare register that catches the
entry offered in the cycle the head is not used up. ``stage_ready`` is
registered and high while the spare is empty, so the step decode starts
from the head register and never reaches the parser. The buffer fills while
the mover waits for an extent. An entry offered while the mover already
waits for one reaches the step a cycle later, and the rate is unchanged.

A row is handed to the store when it is full or when the extent ends, with a
byte enable for every byte the extent wrote. A row therefore never carries
bytes of two extents. While a row waits for its write turn the mover can fill
nothing else, except in the turn cycle itself, when the buffer empties and
takes new bytes at once. After the extent marked ``last`` the mover discards
the rest of the segment up to the entry marked as its end, then starts the
next segment at payload byte 0. An extent of count 0 writes nothing, needs no
buffer and reports no completion.

================  ===  =====================================================
Signal            Dir  Meaning
================  ===  =====================================================
ext_valid/ready   in   extent (``extent_t``) from the engine's extent queue
stage_*           in   the port's staging FIFO, as above
buffer_gen[s]     in   generation that may write buffer s, from the DMA
wr_grant          in   this mover's write turn
wr_valid          out  a row is ready, with wr_row, wr_data and wr_be
comp_valid/ready  out  completion (``completion_t``) to the arbiter
================  ===  =====================================================

The generation is compared one cycle after the extent is loaded, so the
compare is registered. ``buffer_gen[slot]`` can rise to ``gen`` only after the
extent has completed, so the match holds until then.

Completions
~~~~~~~~~~~

The store writes its RAMs on the clock edge after the edge that ends the
write turn. The last row of an extent carries the extent's completion into a
one-stage delay, so the completion enters the mover's completion queue on
that same edge, and the DMA sees it only once the bytes are in the RAMs. A
read that the DMA issues in the first cycle a completion is visible returns
the new bytes. The queue has four entries. An extent's last bytes are taken
only when the queue, the delay stage and the waiting row together hold fewer
than four completions, so a DMA that stops taking completions stops the
mover without loss.

``fs_completion_arb`` serves the four movers round robin, starting after the
port served last, into a two-entry output queue. Completions of one mover keep
their order. Completions of different movers are interleaved.

Partial-page store
------------------

The store has 16 banks of 32 bits, each made of four 2,048 × 9 RAMs, one per
byte lane. Byte b of a row is in bank b / 4, lane b mod 4, and row address
slot × 64 + row selects the same word in all 64 RAMs. The ninth bit makes the
number of ones in the nine bits even.

The RAMs are driven in four groups of four banks (16 RAMs, 16 bytes of the
row). Each group has its own register stage for the write and read buses, so
every RAM input comes from a flip-flop of its own group. A group's write
stage takes its 16 bytes, their 16 byte enables, the row address and the
valid flag straight from the mover whose turn it is, with the parity bits
formed on the way in. Each group selects the mover with its own copy of the
turn counter, so the four movers' rows meet at four places beside the group
RAMs and no select fans out from one register. The copies are reset
together and count together with the turn that drives ``wr_grant``.
Synthesis keeps the four write stages apart, but merges the four read
stages into one, because they load the same signals, so the read address
reaches all 64 RAMs from one set of registers. The turn and its four copies
stay five separate counters, in the store alone and in the whole design
(3f03e1b).

=========  =============================================================
Path       Latency
=========  =============================================================
write      the turn cycle's edge loads the group stage, and the next edge
           writes the RAMs
read       the address edge loads the group stage, the next edge reads the
           RAMs, and the data is on ``rd_data`` two cycles after the
           address, straight from the RAM output registers
parity     the read row is checked in the cycle its data is valid and a bad
           row is counted two edges later
=========  =============================================================

A read issued one or more cycles after a row's write turn returns the written
bytes. A read issued in the turn cycle itself reaches the RAMs on the edge
that writes them, and its data is undefined. The read path has no return
register because the DMA registers the row itself. After reset the store
writes zero with good parity into every row, one row per cycle for 2,048
cycles, through the same group registers, so that a parity error always
means a damaged byte. ``init_done`` rises when the clear ends, and no write
turn is granted before. The rows-written counter counts a flag registered
from the granted mover's ``wr_valid``, once per row.

The write turn rotates every cycle over the four movers, and
``wr_grant[m]`` is high in mover m's cycle. A mover with a row ready holds
``wr_valid`` with the row until its grant. A row that a mover offers outside
its turn is never taken, so a grant is a write.

=============  ===  ===================================================
Signal         Dir  Meaning
=============  ===  ===================================================
wr_grant[m]    out  the write turn of mover m in this cycle
wr_valid[m]    in   mover m offers a row
wr_row[m]      in   [10:0] slot × 64 + row
wr_data[m]     in   [511:0] row bytes, byte b in bits 8b + 7 to 8b
wr_be[m]       in   [63:0] byte enables
init_done      out  the clear after reset has ended
rd_valid       in   row read
rd_row         in   [10:0] row address
rd_data        out  [511:0] row, two cycles after the address
=============  ===  ===================================================

Registers
---------

Every unit has the ``cfg`` slave port of the register bus. A unit answers
with ``cfg_hit`` and ``cfg_rdata`` in the cycle after ``cfg_rd`` and drives
zero otherwise, so the answers of several units are combined with OR.

Counters are kept by ``fs_counter_bank``. Each count of a bank of N
counters is split into a low part in flip-flops and a high part in a small
RAM. The low part is ceil(log2(N (2^INC_W - 1) + 1)) bits wide, enough for
the increments of N cycles, so it wraps at most once between two turns, and a
wrap sets the counter's carry flag. One counter per cycle in turn adds its
carry flag into its high part. A read joins the high part plus the carry flag
with the low part, so the value read is exact in every cycle. The RAM has no
reset, so the first turn after a reset writes every high part from the carry
flag alone, and a counter whose turn has not yet come reads as its low part
and carry flag. The ``WIDTH`` parameter narrows the counts for the formal
equivalence check and is 48 in every unit.

Counter i of a bank is at
bank offset 8i (bits 31 to 0) and 8i + 4 (bits 47 to 32). A read of the low
word copies bits 47 to 32 into the bank's one holding register, which every
high-word offset of the bank returns. A low-then-high read of one counter is
coherent. A low-word read of another counter of the same bank in between
replaces the held value.

The parsers' window is 0x0400. The exact increment of every counter of the
parsers, movers and store is given in *Interface*, section "Counters".

=======================  =========================================================
Offset                   Register
=======================  =========================================================
0x000 + 4i, i = 0 to 9   hash key word i, key byte 4i in bits 31 to 24, reset to
                         6d5a56da 255b0ec2 4167253d 43a38fb0 d0ca2bcb ae7b30b4
                         77cb2da3 8030f20c 6a42b73b beac01fa
0x100 + 0x80p            port p: bytes of frames taken
0x108 + 0x80p            port p: frames
0x110 + 0x80p            port p: frames not steered (class 1 to 5)
0x118 + 0x80p            port p: cycles with rx_valid high and rx_ready low
0x120 + 0x80p + 8(c-1)   port p: frames of class c, c = 1 to 5
=======================  =========================================================

The movers and the store share window 0x1400.

===============  ================================================================
Offset           Register
===============  ================================================================
0x100 + 0x40m    mover m: bytes written into the store
0x108 + 0x40m    mover m: extents taken
0x110 + 0x40m    mover m: payload bytes discarded
0x118 + 0x40m    mover m: cycles waiting for ``buffer_gen``
0x120 + 0x40m    mover m: cycles with a row waiting for its write turn
0x200            store: rows written by the movers
0x208            store: rows read
0x210            store: rows read with a parity error
===============  ================================================================

Rates
-----

The parser takes one word per cycle, 1.6 Gb/s against the 1 Gb/s line, and
adds no cycle per frame. A 60-byte frame takes 15 cycles against 33.6 cycles
at line rate. A mover moves up to four bytes per cycle and has a write turn
every fourth cycle. A row takes 16 cycles to fill when the page offset and the
staging entries share their alignment, and 17 when they do not, because one
entry is then split between two rows. A full row stops the mover until its
turn, up to three cycles, so a long extent moves at least 64 bytes in 20
cycles (3.2 bytes per cycle) against 2.5 bytes per cycle of payload at line
rate. Each extent costs one cycle to load and one for the generation compare,
and a segment costs one more cycle at the end of its payload.

Verification
------------

The unit testbenches are in ``tb/unit/datapath`` and run in Verilator.
``make -C tb/unit/datapath`` lints the units and runs every testbench, and
``make -C tb/unit/datapath timing`` places and routes each unit alone on the
device at 67 MHz. Each testbench prints ``N passed, N failed`` and ends with
a nonzero status on a failure or a time-out.

================  ============================================================
Testbench         Checks
================  ============================================================
counter_bank      snapshot of low then high word across carries into bit 32,
                  no answer outside the bank, clear on reset, a read in the
                  first cycle after a reset, with three counters (adders) and
                  with nine (RAM totals)
toeplitz          the five TCP/IPv4 vectors of "Verifying the RSS Hash
                  Calculation" (Microsoft network driver documentation), key
                  read-back, a programmed key against a reference, the old
                  key until the copy ends, tuple words in any order and with
                  gaps
parser            frames built from fields: plain, tagged, IP and TCP options,
                  padded short frames, SYN, FIN and RST without payload, each
                  class and each malformed case, inconsistent lengths after
                  payload, the published vectors inside frames, 400 random
                  frames under back-pressure, the room and queue stalls,
                  every counter, and key writes during traffic: a write 9 to
                  23 cycles before the source address (the old key up to 16
                  cycles, the new one from 17), slow frames with long IP
                  headers whose hash straddles two writes, and 150 random
                  writes, some inside a copy, during 300 random frames. Every
                  hash must be that of one key the host wrote, never one
                  older than the last frame's, never one written less than
                  17 cycles before the source address, and the last key once
                  the writes stop
page_store        clear after reset, fixed rotation, random byte enables from
                  every port, read latency, a read one cycle after the turn,
                  injected parity errors, counters, a core reset one cycle
                  after a turn with a row in the group stages and the clear
                  after it, the last and first rows of neighbouring slots in
                  consecutive turns, every group's turn copy equal to the turn
                  in every cycle
mover             every page offset and segment offset modulo four, extents
                  split at row ends, whole segments, count 0 extents,
                  ``buffer_gen`` wait with no write before the release, a row
                  waiting for its turn while the next extent waits for the
                  next generation of the same slot, completions in order per
                  mover, a completion visible exactly two cycles after its
                  last row's turn with the row read in that cycle, extent
                  bytes read back when the completion arrives, a row turn
                  every 16 cycles for an aligned extent and at most every 20
                  for a misaligned one, a DMA that stops, four movers with
                  random extents, the whole store at the end, counters
completion_arb    order per mover, no completion lost or repeated under random
                  valid and ready, strict rotation when every mover offers
================  ============================================================

Each testbench has been seen to fail on a planted fault: a live high word in
the counter bank, a total counted before its first turn, a lost part count, a
shifted key window, a key copy not redone after a write, a missing staging
roll-back, a wrong VLAN field, no zero slot for the fields of a descriptor
that is not class 0, a descriptor offered before its hash is written, an
input taken during reset, no parity bit, ignored byte enables, a wrong
rotation, no generation wait, an early completion and a fixed-priority
arbiter. On 3f03e1b the page store testbench also fails when the turn copies
are not reset or one copy runs a turn ahead, and the mover testbench when the
completion skips its delay stage or takes two, when a pending row is held
while the next extent waits for its generation, and when ``stage_ready`` is
low in the cycle after each take.
The key write checks of the parser testbench fail on each of a copy
that does not wait for a running hash (4 failed checks), a copy that goes on
through a write (22) and a hash that reads the current bank instead of its
own (16), each planted in a copy of the design at dca9ed1.

Results
~~~~~~~

The testbenches pass: counter_bank 70 checks (three counters), the same
testbench with nine counters 256, toeplitz 54 and parser 106,926 (dca9ed1),
page_store 4,637 and mover 5,793 (f4bd4a2) and completion_arb 9,803. The
mover count depends on when the random completions are taken. A copy of the
page store with the root stage it had before 531afdc, which wrote the RAMs
a cycle later, fails the check of a read one cycle after the turn. The parser and mover testbenches
also reset the units in mid-traffic, check that no port takes a transfer
during the reset and offer the next frame and extents before the reset ends.
Every register and RAM starts with random contents, and the count of parser
checks depends on the random frames. A planted fault that makes every hash
step take two cycles stops the parser testbench through the restart check of
"Flow hash", and one that holds ``rx_ready`` high stops it through the frame
start check (both on c0f36ac, where the parser testbench passes 78,699
checks).

Each unit was placed and routed alone with nextpnr in out-of-context mode at
67 MHz, on seeds 1 and 2. The parser's row comes from 3d426b7. The
frequencies are register to register. Paths from and to a unit's ports are
timed only when the unit sits in the full design.

=====================  =========  =========  ===========  =====  =======  ======
Unit                   Seed 1     Seed 2     LUT and ALU  FF     LUT RAM  DP16KD
=====================  =========  =========  ===========  =====  =======  ======
``fs_parser``          97.5 MHz   99.8 MHz   1,924        517    91       2
``fs_mover``           109 MHz    111 MHz    1,300        1,141  13       0
``fs_page_store``      77.7 MHz   79.3 MHz   3,333        2,754  0        64
``fs_completion_arb``  302 MHz    294 MHz    367          81     0        0
=====================  =========  =========  ===========  =====  =======  ======

At 3d426b7 the parser's worst path ran from the staging write pointer
through the room check, the input acceptance and the hash restart into the
hash register. With the early ready, the registered hash loads and the skid
buffer (a4808c8) the parser places at 106.7 MHz on seed 1 with 1,954 LUT and
ALU cells and 627 flip-flops, and its worst path (9.4 ns, 5.8 ns of it
routing) runs from the frame's header fields through the length checks of the
class into the counter bank. Seed 2 was not run for a4808c8. Its
logic cells, counted as LUT4 + 2 × CCU2C + 2 × DPR16X4 by ``flow/area.sh
fs_parser`` with the hierarchy kept, are given below. The counter bank is
left out, and ``fs_hash_key`` serves all four parsers.

=========================  ===============  ===============
Part                       f8a4ec9 (cells)  3d426b7 (cells)
=========================  ===============  ===============
parser logic               1,057            628
``fs_toeplitz``            852              306
parser and hash            1,909            934
``fs_hash_key`` (shared)   279              398
=========================  ===============  ===============

The two key banks were chosen over a copy of the key in every parser taken
at each frame start, which would cost 128 flip-flops per parser for key
bytes 0 to 15 (512 in all, or 1,280 for the whole key). Each unit alone
through ``synth_ecp5`` gives the cost of the banks below (3f03e1b without
them, dca9ed1 with them). The four parsers' ``key_old`` terms were not
counted.

==================  ============================  ============================
Unit                3f03e1b                       dca9ed1
==================  ============================  ============================
``fs_toeplitz``     370 LUT4, 10 DPR16X4, 88 FF   378 LUT4, 12 DPR16X4, 89 FF
``fs_hash_key``     450 LUT4, 6 CCU2C, 358 FF     510 LUT4, 6 CCU2C, 401 FF
==================  ============================  ============================

With four hash units the banks add 92 LUT4, 8 DPR16X4 and 47 flip-flops,
of which 40 flip-flops hold key bytes 0 to 4 of the current bank.

The hash takes one tuple byte per step from its own RAM and shifts a 40-bit
key register, in place of 16 bits per step through a six-way mux of the key.
A byte step costs six LUTs per hash bit, against about eleven and the mux for
16 bits. The descriptor fields of other classes come from the zero slot
without a mask, the word counts are five and three bits wide, and a running
remaining length replaces the frame byte count and three 16-bit compares.
The mover's worst path runs from the extent's byte
counters through the step masks and the end-of-row decision into
``wr_valid``, ten LUT levels with no carry chain, about 60 % faster than
67 MHz.

The page store and the mover were placed and routed alone again on seed 1
with the commands of ``flow/ooc.sh``, before and after the group stages took
the rows straight from the movers and the mover took its skid buffer. The
mover is the same at 531afdc and 3b8dc81.

=================  =============  =============  =================  ===========
Unit               7868a6f (MHz)  3b8dc81 (MHz)  LUT cells          FF
=================  =============  =============  =================  ===========
``fs_page_store``  82.6           79.7           2,658 to 2,770     1,337 to 793
``fs_mover``       75.3           83.3           1,232 to 1,275     940 to 964
=================  =============  =============  =================  ===========

The store's worst path at 3b8dc81 runs from a group RAM's output through the
parity check (12.54 ns), on the read side, which did not change. The paths
from the movers' rows into the group stages start at the unit's ports and
are timed only in the full design. The mover's worst path now starts at the
head of its skid buffer and runs through the step decode into its counter
bank (12.01 ns). At 7868a6f the worst paths of both units ended in a counter
bank's RAM. In the synthesized mover ``stage_ready`` is driven by a
flip-flop, where at 7868a6f it was a LUT output.

With ``make pack`` the whole design at 3b8dc81 synthesizes to 33,600 LUT4
and 25,237 flip-flops and packs into 52,851 LUT cells, against 33,373,
25,587 and 52,622 at 7868a6f. The store's root stage took 587 flip-flops,
and the movers' skid buffers and the write buffer's input registers add
back about 200.
