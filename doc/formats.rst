Data formats and internal interfaces
====================================

Every internal interface of the subsystem and the prototype is listed here
with its signals and record layouts. Bit 0 is the least significant bit. A
byte stream is carried little-endian in a word: byte n of the stream is in
lane n mod 4 (bits 8k+7 to 8k) of a 32-bit word, or lane n mod 16 of a
128-bit beat. A transfer takes place on a clock edge where both valid and
ready are high. Resets are active low (``rst_n``), asserted asynchronously
and released synchronously.

Sizes
-----

The prototype sizes are parameters of the package ``fs_pkg``. The ASIC sizes
change only these values.

============================  =========  ==========================
Parameter                     Prototype  Derived widths
============================  =========  ==========================
``FLOW_SETS``                 1,024      set index 10 bits, flow index 11 bits
``SLOTS``                     32         slot 5 bits
``RINGS``                     16         ring 4 bits
``PAGES``                     16,320     page 14 bits
``RING_ENTRIES``              1,024      entry index 10 bits
``GEN_BITS``                  8          slot generation
``PORTS``                     4          port 2 bits
============================  =========  ==========================

Received frame (rx_frame)
-------------------------

One interface per port, from the speed bridge read side to the parser, on
core_clk. Only frames that ended good are delivered. Preamble, SFD and FCS
are removed.

==============  ===  ==================================================
Signal          Dir  Meaning
==============  ===  ==================================================
rx_valid        out  a word is offered
rx_ready        in   the parser takes it
rx_data[31:0]   out  frame bytes 4k to 4k+3
rx_first        out  first word of a frame
rx_last         out  last word of a frame
rx_count[1:0]   out  valid bytes in a last word minus one, 3 otherwise
==============  ===  ==================================================

Segment descriptor
------------------

The parser produces one descriptor per frame, steered or not, and queues it
for the engine. A steered frame's TCP payload (IP total length minus both
header lengths, so Ethernet padding is excluded) goes into the port's staging
FIFO.

=========  =====  ====================================================
Bits       Field  Meaning
=========  =====  ====================================================
[2:0]      class  0 TCP over IPv4, steered. 1 not IPv4 (ARP, IPv6 and
                  others). 2 IPv4 but not TCP. 3 IPv4 fragment (MF set or
                  offset not zero). 4 IPv4 header checksum bad. 5 malformed
                  (headers truncated, IHL below 5, data offset below 5, or
                  IP total length beyond the frame)
[3]        syn    TCP SYN
[4]        fin    TCP FIN
[5]        rst    TCP RST
[16:6]     len    TCP payload length in bytes, 0 when class is not 0
[48:17]    seq    TCP sequence number
[80:49]    hash   Toeplitz hash of the key
[184:81]   key    flow key, below
[196:185]  vlan   802.1Q VLAN ID, 0 when untagged (not part of the key yet)
=========  =====  ====================================================

All fields other than class are zero when class is not 0. The class is the
first of these that applies: the Ethernet header is cut short (5), the
EtherType after at most one 802.1Q tag is not IPv4 (1), the IPv4 header is
malformed (5: shorter than 20 bytes, version not 4, IHL below 5, total length
below the header length or beyond the frame), the header checksum is bad (4),
the packet is a fragment (3), the protocol is not TCP (2), the TCP header is
malformed (5). The flow key is
``{src_ip[31:0], dst_ip[31:0], src_port[15:0], dst_port[15:0], protocol[7:0]}``
with src_ip in the top bits, each field in network order (the first byte on
the wire is the most significant). The port number is not part of the
descriptor because each port has its own queue.

The hash is the Toeplitz hash of the 12 bytes src_ip, dst_ip, src_port,
dst_port in wire order under the 40-byte key. Key byte 0 is the most
significant byte of key register 0. The flow table set is hash[9:0] and the
RSS indirection index is hash[6:0].

Engine timing and the accept log
--------------------------------

The engine works in slots of exactly six core cycles and never stalls.
Core cycle 0 is the cycle that ends at the first rising edge of clk at which
the core's ``rst_n`` is high, and slot k begins at core cycle 6k. In each
slot the engine either accepts one descriptor (the ports are served round
robin, see below) or, when no descriptor is offered, checks one page slot
for an idle timeout. The stamp of a descriptor is the 32-bit core cycle
count at the start of its slot, so the stamp of slot k is 6k modulo 2^32.

A port's descriptor is offered only when that port's extent queue has room
for six extents and the close queue has room for two records plus one for
every open page slot, because idle checks close pages without waiting. The round robin
pointer moves to the port after the one that was served.

The page opens of one slot take the page pool's answers in decision order.
Each answer is a page number or a refusal. The accept log that the testbench
records for the model is the list of accepted descriptors with port and
stamp, the pool answers, and the stamp of the last slot of the run.

Mover extent
------------

The engine returns, for every steered segment with a payload and in
descriptor order, a list of one to six extents to the port's mover. The extents cover disjoint byte
ranges of the payload in increasing order. Payload bytes that no extent
covers are discarded. A segment that writes nothing gets one extent of count
0. The list ends with the extent that has ``last`` set, and the mover then
discards the rest of the segment's payload from the staging FIFO.

=========  ========  =================================================
Bits       Field     Meaning
=========  ========  =================================================
[0]        last      last extent of the segment
[11:1]     seg_off   first payload byte of the extent
[22:12]    count     bytes to write, 0 for a segment that writes nothing
[27:23]    slot      page slot
[35:28]    gen       slot generation of the page
[47:36]    page_off  page byte offset of the first byte
[61:48]    page      SDRAM page of the slot generation
=========  ========  =================================================

Mover completion
----------------

Each mover reports, in the order of its extents, every extent of count above
zero once all of its rows are written into the page store. The four movers
report to the DMA through one arbiter.

=========  ========  =================================================
Bits       Field     Meaning
=========  ========  =================================================
[4:0]      slot      page slot
[12:5]     gen       slot generation
[24:13]    page_off  page byte offset of the first byte
[36:25]    count     bytes written
[50:37]    page      SDRAM page, from the extent
=========  ========  =================================================

Page-store buffers and generations
----------------------------------

Each slot has one 4 KB buffer in the partial-page store. The engine raises
the slot's generation when it opens a page in the slot. The DMA keeps
``buffer_gen[slot]``, the generation that may write the buffer, which is 1
after reset. A mover waits before writing an extent of (slot, gen) until
``buffer_gen[slot] == gen``. The DMA raises ``buffer_gen[slot]`` once the
page of that generation is closed, every extent decided into it has completed
(including extents of islands that were later discarded) and every completed
extent has been read out of the buffer.

Page store rows
---------------

A row is 64 bytes at row address slot × 64 + row, with row = page_off[11:6].
Row writes carry 512 data bits and 64 byte enables. The write port is granted
to mover (cycle mod 4) in a fixed rotation. Row reads by the DMA return 512
data bits two cycles after the address (one pipeline stage each way).

Close record
------------

The engine sends one close record to the DMA for every page that it closes,
in decision order, through the close queue (64 entries).

===========  ==========  ============================================
Bits         Field       Meaning
===========  ==========  ============================================
[4:0]        slot        page slot
[12:5]       gen         slot generation
[25:13]      extents     extents of count above zero decided into the page
[26]         publish     1 to publish, 0 to discard (no in-order byte)
[30:27]      ring        ring
[44:31]      page        SDRAM page number
[57:45]      length      valid length, 1 to 4,096 when published
[60:58]      reason      ring entry reason code
[61]         disc        discontinuity flag
[72:62]      flow        flow index
[104:73]     hash        flow hash
[136:105]    seq         sequence number of the page's first byte
===========  ==========  ============================================

A discarded page is returned to its pool once its buffer is released and
every chunk written for it is acknowledged, and no ring entry is written.

Ring entry
----------

A ring entry is 16 bytes. Ring r's descriptor ring of 1,024 entries is at byte
address r × 16,384 and entry i at ring base + 16i. The 128-bit value below is
written little-endian (bits 7 to 0 at the lowest address).

==========  =========  ===============================================
Bits        Field      Meaning
==========  =========  ===============================================
[31:0]      seq        sequence number of the page's first byte
[63:32]     hash       flow hash
[77:64]     page       SDRAM page number
[90:78]     length     valid length in bytes, 1 to 4,096
[93:91]     reason     0 COMPLETE, 1 CROSS, 2 FIN, 3 RST, 4 SYN, 5 IDLE,
                       6 EVICT_SLOT, 7 EVICT_FLOW
[94]        disc       the first page published since the flow started
                       from a data segment or restarted
[95]        reserved   0
[106:96]    flow       flow index (set × 2 + way)
[126:107]   time       core cycle count, bits 23 to 4, taken as the
                       entry's beat leaves the DMA's chunk buffer. The
                       beat then waits to be taken by the memory
                       fabric, so the time comes before the write, its
                       acknowledgement and the publication. An entry
                       written again after a memory reset carries the
                       time of its last write
[127]       phase      1 on the first pass through the ring, then
                       alternating
==========  =========  ===============================================

Entries of one ring are written in the order of the decisions that closed
their pages. After power-on and after every core reset the ring manager writes
zero to every entry of every ring and accepts no descriptor until all of those
writes are acknowledged, so stale entries never carry a valid phase.

Trace record
------------

The engine emits up to four trace records per slot, in this order: a flow
table replacement, a page close that the segment causes before its bytes are
placed, the segment's own record, and a page close that the segment causes
after its bytes are placed. An idle timeout emits one record. The decision
rules give the value of every field. A field that a rule does not name is
zero.

==========  ========  ================================================
Bits        Field     Meaning
==========  ========  ================================================
[2:0]       kind      0 MERGE, 1 HOLD, 2 DROP, 3 FLUSH, 4 EVICT,
                      5 COMPLETE, 7 MARK (trace unit only)
[6:3]       reason    by kind, see the decision rules
[7]         flag      kind-specific flag
[9:8]       port      receive port of the segment
[20:10]     flow      flow index
[24:21]     ring      ring
[38:25]     page      SDRAM page number
[51:39]     offset    page byte offset, or valid length for a close
[62:52]     length    bytes written by the segment
[67:63]     slot      page slot
[71:68]     class     descriptor class, or islands discarded for a close
==========  ========  ================================================

Memory map
----------

Memory is one 64 MB byte address space (26 bits).

======================  ===================================================
Address                 Contents
======================  ===================================================
0x000_0000–0x003_FFFF   16 descriptor rings of 1,024 entries
0x004_0000–0x3FF_FFFF   16,320 pages of 4 KB, page p at 0x4_0000 + 4,096p
======================  ===================================================

The controller of an address is addr[9] XOR addr[12]. Inside a controller the
byte address is ``local = {addr[25:10], addr[8:0]}`` (25 bits), and the SDRAM
word is column ``local[10:2]``, bank ``local[12:11] ^ local[14:13]`` and row
``local[24:13]``. Half of each page is exactly one row of one bank in each
controller.

Memory fabric ports
-------------------

The fabric's core-side ports are on core_clk. Writes and reads move whole
64-byte blocks as four 128-bit beats (lowest address first). A write carries
16 byte enables per beat, and a chunk whose enables are all zero in a beat is
still sent as four beats.

========================  ===  =============================================
Signal                    Dir  Meaning
========================  ===  =============================================
wr_cmd_valid/ready        in   write command, one per block
wr_cmd_addr[25:6]         in   block address
wr_cmd_tag[6:0]           in   DMA chunk buffer index
wr_cmd_epoch[3:0]         in   {core epoch, memory epoch} at issue
wr_dat_valid/ready        in   write data beat
wr_dat[127:0]             in   data
wr_dat_be[15:0]           in   byte enables
wr_ack_valid              out  a write finished or was aborted
wr_ack_tag, wr_ack_epoch  out  as issued
wr_ack_abort              out  1 if aborted by a memory reset
mem_epoch[1:0]            out  count of memory resets, power-on reset only
rd_cmd_valid/ready [2]    in   read command, port 0 consumer, 1 host
rd_cmd_addr[25:6] [2]     in   block address
rd_dat_valid [2]          out  read beat, four per command, in order
rd_dat[127:0] [2]         out  data
========================  ===  =============================================

The DMA drops an acknowledgement whose epoch is not the current one. When
``mem_epoch`` changes, the DMA treats every chunk and ring entry that it sent
and that is not acknowledged as aborted and writes it again. A write that the
fabric accepted in the old epoch either finishes before the memory reset
asserts or is never performed, because the crossing FIFOs are emptied on both
sides while either side is in reset.

Register bus
------------

The register bus is on core_clk. A request is held until accepted, and every
request gets exactly one response. Addresses are byte addresses of 32-bit
registers.

================  ===  ==================================================
Signal            Dir  Meaning
================  ===  ==================================================
reg_req_valid     in   request
reg_req_ready     out  accepted
reg_req_write     in   1 write, 0 read
reg_req_addr      in   [15:0] byte address, bits 1:0 zero
reg_req_wdata     in   [31:0]
reg_rsp_valid     out  response, one cycle
reg_rsp_rdata     out  [31:0] read data, 0 for a write
================  ===  ==================================================

Inside the core and the prototype every unit has a window of 1 KB and a
simple slave port: ``cfg_wr`` and ``cfg_rd`` strobes, ``cfg_addr[9:2]``,
``cfg_wdata``, and ``cfg_rdata`` valid in the cycle after ``cfg_rd``.

==========  =============================
Window      Unit
==========  =============================
0x0000      global, identity, domain resets
0x0400      parsers and flow hash
0x0800      RSS indirection table
0x0C00      flow table
0x1000      reassembly engine
0x1400      partial-page store and movers
0x1800      ring manager and page DMA
0x1C00      page consumer
0x2000      receive port 0 (0x2400, 0x2800, 0x2C00 ports 1 to 3)
0x3000      memory fabric
0x3400      SDRAM controller A (0x3800 B)
0x3C00      trace unit
0x4000      host bridge
0x4400      PHY management (MDIO)
==========  =============================

Counters are 48 bits. Each unit has at least four at window offset 0x100:
bytes, frames, drops and stalled cycles, at 0x100, 0x108, 0x110 and 0x118.
Reading the low word at offset n returns bits 31 to 0 and copies bits 47 to 32
into a holding register that offset n + 4 returns, so a low-then-high read is
coherent. Counters wrap and are cleared only by the power-on reset or the
reset of their own domain.
