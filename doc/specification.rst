Specification
=============

The receive steering subsystem takes TCP/IPv4 segments from four gigabit
ports, finds the flow of each segment by a Toeplitz hash and a two-way flow
table, and assembles the in-order payload of every flow into aligned 4 KB
pages. A finished page is written to the accelerator memory ring that owns
the flow, followed by a 16-byte ring entry that describes it. For every
segment the reassembly engine chooses to merge, hold, flush, evict or drop,
and the rules for that choice are exact, so that a bit-exact model gives the
same pages, ring entries and decisions from the same input.

The prototype places the subsystem on an LFE5U-85F-8BG554 with the board
interfaces that stand in for the rest of the NIC: four RGMII PHYs, two SDR
SDRAMs as accelerator memory (64 MB), an on-chip page consumer that returns
pages after a programmed delay, a USB FIFO host bridge and a trace unit. The
prototype sizes are 2,048 flows, 32 resident partial pages and 16 rings. The
ASIC sizes change only the parameters of ``fs_pkg``.

Every frame other than an unfragmented, well-formed TCP/IPv4 frame with a
good IPv4 header checksum is counted and dropped. The TCP checksum is not
checked, and only 1000 Mb/s RGMII is supported.

Partitioning
------------

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Part
     - Contents
     - Clock
   * - core (``rtl/core``)
     - parsers and flow hash, flow table, reassembly engine, movers, partial-
       page store, page pool, page DMA and ring manager, core register decode
       and counters
     - core_clk
   * - wrappers (``rtl/wrap``)
     - SRAMs, clock gate, core clock divider, synchronizers and dual-clock
       FIFOs, each with an ASIC side and an FPGA side
     - as instantiated
   * - prototype (``rtl/proto``)
     - top level with I/O cells and PLL, reset controller, receive ports
       (MAC, speed bridge, clock monitor), memory fabric, two SDRAM
       controllers with their I/O cells, page consumer, trace unit, USB
       bridge, host registers
     - all

No FPGA primitive appears in the core. The core lints and simulates with the
ASIC side of every wrapper, and the FPGA build selects the FPGA side. Every
core port is timed to core_clk.

Core ports
----------

The core (``fs_core``) has the ports below. Record layouts and handshakes
are those of *Data formats and internal interfaces*.

===============  ========================  ===  =======  ======================================
Group            Signal                    Dir  Width    Meaning
===============  ========================  ===  =======  ======================================
clock and reset  clk                       in   1        core_clk
                 rst_n                     in   1        core domain reset
                 core_epoch                in   2        commanded core resets, modulo 4
                 mem_epoch                 in   2        memory resets seen by the fabric
rx_frame[0..3]   rx_valid                  in   4        a word is offered, one bit per port
                 rx_ready                  out  4        the parser takes it
                 rx_data                   in   4 × 32   frame bytes, four per word
                 rx_first, rx_last         in   4, 4     first and last word of a frame
                 rx_count                  in   4 × 2    valid bytes of a last word minus one
mem_write        wr_cmd_valid              out  1        one command per 64-byte block
                 wr_cmd_ready              in   1        the fabric takes it
                 wr_cmd_addr               out  20       block address, byte address bits 25:6
                 wr_cmd_tag                out  7        chunk buffer index
                 wr_cmd_epoch              out  4        {core epoch, memory epoch} at issue
                 wr_dat_valid              out  1        a beat is offered, four per block
                 wr_dat_ready              in   1        the fabric takes it
                 wr_dat, wr_dat_be         out  128, 16  beat data and byte enables
mem_ack          wr_ack_valid              in   1        a block is in memory
                 wr_ack_tag, wr_ack_epoch  in   7, 4     as issued
                 wr_ack_abort              in   1        always 0 from the prototype fabric
ring_publish     publish_valid             out  1        a ring entry is visible in memory
                 publish_ring              out  4        ring
                 publish_page              out  14       page
                 publish_index             out  10       entry index in the ring
page_return      page_return_valid         in   1        the consumer gives a page back
                 page_return_ready         out  1        the pool takes it
                 page_return_ring          in   4        ring
                 page_return_page          in   14       page
reg              reg_req_valid             in   1        request, held until accepted
                 reg_req_ready             out  1        accepted
                 reg_req_write             in   1        1 write, 0 read
                 reg_req_addr              in   16       byte address, windows 0x0400 to 0x1BFF
                 reg_req_wdata             in   32       write data
                 reg_rsp_valid             out  1        one response per request
                 reg_rsp_rdata             out  32       read data, 0 for a write
trace            trace_valid               out  1        a record is offered
                 trace                     out  72       trace record
===============  ========================  ===  =======  ======================================

``ring_publish`` and ``trace`` have no ready. Their receivers take every
transfer.

Prototype interfaces
--------------------

The prototype top level (``fs_top``) connects its units as below. Every
interface runs on one clock, and every crossing is inside a unit.

.. list-table::
   :header-rows: 1
   :widths: 20 16 20 10 34

   * - Interface
     - From
     - To
     - Clock
     - Specified in
   * - received frame ×4
     - receive port
     - core
     - core_clk
     - *Data formats and internal interfaces*, "Received frame (rx_frame)"
   * - memory write and acknowledgement
     - core (page DMA)
     - memory fabric
     - core_clk
     - *Data formats and internal interfaces*, "Memory fabric ports"
   * - memory read port 0
     - page consumer
     - memory fabric
     - core_clk
     - same
   * - memory read port 1
     - host registers
     - memory fabric
     - core_clk
     - same
   * - memory epoch
     - memory fabric
     - core, host registers
     - core_clk
     - *Memory fabric and SDRAM controllers*, "Resets and epochs"
   * - controller queues
     - memory fabric
     - SDRAM controllers A and B
     - mem_clk
     - *Memory fabric and SDRAM controllers*, "Fabric"
   * - SDRAM command and data
     - SDRAM controller
     - SDRAM I/O cells
     - mem_clk
     - *Memory fabric and SDRAM controllers*, "I/O cells and interface
       timing"
   * - ring publication
     - core
     - page consumer
     - core_clk
     - core ports above
   * - page return
     - page consumer
     - core
     - core_clk
     - core ports above
   * - trace
     - core
     - trace unit
     - core_clk
     - *Data formats and internal interfaces*, "Trace record"
   * - host byte streams
     - USB bridge
     - host registers
     - core_clk
     - *Host bridge*, "Ports"
   * - register bus
     - host registers
     - core
     - core_clk
     - *Data formats and internal interfaces*, "Register bus"
   * - unit windows
     - host registers
     - consumer, receive ports, fabric, controllers, trace
     - core_clk
     - *Host bridge*, "Register bus"
   * - resets, quiesce, epochs
     - reset controller
     - every domain
     - each
     - *Clock and reset plan*, "Resets"
   * - reset commands and status
     - host registers, receive ports
     - reset controller
     - core_clk
     - same

The consumer and the trace unit are reset with the core. The host registers
and the core side of the USB bridge are reset only by the power-on reset, so
the host keeps its access through every domain reset.

Normal operation
----------------

A frame passes the units in this order.

#. The MAC of its port captures RXD and RX_CTL, strips the preamble, checks
   the FCS and the length, and writes the frame into the 12 KB speed bridge.
   The bridge commits a frame only when it ended good (*Receive port*).
#. The bridge's read side delivers committed frames to the port's parser at
   one word per core cycle. The parser decodes Ethernet II with at most one
   802.1Q tag, IPv4 and TCP, computes the Toeplitz hash while the header
   passes, queues a segment descriptor for the engine and puts a steered
   segment's payload into its 2 KB staging FIFO.
#. The engine takes at most one descriptor per slot of six core cycles,
   serving the ports round robin, and decides it by the rules of
   *Reassembly decisions*. It sends one to six extents for a steered
   segment with payload to the port's mover, close records to the page DMA
   and trace records to the trace unit.
#. The mover realigns the payload to each extent's page offset and writes
   64-byte rows with byte enables into the partial-page store, waiting where
   the slot's buffer still holds an older page. It reports every completed
   extent to the DMA in extent order.
#. The page DMA copies every completed extent out of the page store as
   64-byte blocks, behind the movers. When a closed page's buffer holds no
   more uncopied extent, the DMA releases the buffer to the slot's next
   generation. Once every block written before that release is acknowledged,
   it writes the ring entry and raises ``ring_publish`` when the entry is
   acknowledged.
#. The page consumer reads each ring's entries back from memory in ring
   order and returns each page to its ring's pool once the ring's programmed
   delay has passed since the time in the entry.

A page opens with a page number from the pool of the flow's ring. The page
pool keeps a bitmap of free pages and two prefetched pages per ring. An open that finds no prefetched page is refused, and the decision
that needed it is a drop with reason NO_PAGE. Every pool answer is recorded
for the model with the accepted descriptors.

Entries of one ring are written in the order of the decisions that closed
their pages, and an entry is written only after every block of its page is
in memory. Entries of one ring that fall into one 64-byte block can be
combined into one write (*Ring manager and page DMA*, section
"Publication").

The engine emits one or more trace records for every slot in which it takes
a descriptor or closes an idle page. The trace unit records them around a
programmable trigger, and the host reads them through the trace window.

Every unit counts bytes, frames, drops and stalled cycles in 48-bit
counters. The rates and margins of this path are derived in *Rates and
budgets*.

Resets
------

Each clock domain has its own reset, and the reset controller can reset one
domain alone on a host command. A commanded reset first raises the domain's
quiesce level, then asserts the reset, as given in *Clock and reset plan*,
section "Commanded reset sequence". The power-on reset (board button or PLL
loss of lock) and the loss of a receive clock assert without quiesce.

Every port holds off transfers while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Port
     - Behaviour while the logic behind it is in reset
   * - receive MAC to speed bridge
     - The write side writes no word while the port is in reset.
   * - speed bridge to parser
     - The read side offers no word while the core or the bridge pointers are
       in reset.
   * - core memory write port
     - The fabric's core-side ready is low while the memory domain is in
       reset, and the DMA issues nothing while the core is in reset.
   * - fabric read ports
     - Ready is low and no beat is returned while the memory domain is in
       reset.
   * - fabric to controller queues, USB byte queues
     - Dual-clock FIFOs show full to the writer and empty to the reader while
       either side is in reset.
   * - register bus
     - The core takes no request while it is in reset and in the first cycle
       after it.
   * - page return, ring publication, trace
     - Both ends are in the core domain.

The effect of each reset alone is given below. A counter is cleared by the
power-on reset and by the reset of the domain that keeps it.

Core reset
~~~~~~~~~~

A core reset loses every frame held in the speed bridges and every segment,
open page and closed page that has not been published. Pages closed before
the reset may or may not be published. Flow entries, slots, generations,
ring indices and pools return to their reset values, and so do the
registers of the core windows, the consumer and the trace unit, so the host
programs them again after the reset. The core epoch counts up as the reset
asserts.

After the reset the flow table, the page store and the pool bitmap are
cleared, and the ring manager writes zero to every ring entry. The engine
takes no descriptor until every one of those writes is acknowledged, which
takes four times as long as a bridge covers (*Rates and budgets*, section
"Core reset and ring clearing"). The ports' bridges fill during that time,
and frames beyond them are dropped as overflow and counted on the ports.

Acknowledgements of writes issued before the reset carry the old core epoch
and are dropped. A block whose beats were still being sent when the reset
asserted is dropped whole by the memory side, so memory never holds part of
a block from a cut write.

The counters of the core units, the receive ports, the consumer, the trace
unit and the memory fabric are cleared. The SDRAM controllers' counters, the
host bridge counters and the global window are kept.

Memory reset
~~~~~~~~~~~~

A memory reset loses nothing that the core has taken. The controllers finish
the accesses they had taken, then reset and initialize the SDRAMs again
without the power-up wait, because the SDRAMs stay powered and clocked. They
precharge all banks 21 memory cycles after the release, and the whole
commanded reset holds memory writes for about 2.4 µs. The SDRAM contents
survive, because the eight refreshes of the initialization cover the time
without refresh.

Every write that the fabric took before the reset is either in memory whole
or not performed. The memory epoch counts up, and the DMA then writes every
chunk and ring entry that is not acknowledged again. A ring entry therefore
never precedes its page's data, and no page waits forever for an
acknowledgement. During the reset and the controllers' initialization the
DMA's writes wait. The chunk buffers, the page store and the bridges absorb
the incoming traffic, and a loaded port drops frames as overflow only when
all of them fill.

Reads in flight when the reset asserts return nothing. The page consumer and
the host registers issue them again when the memory epoch changes, so a
memory read of the host completes after the reset.

The SDRAM controllers' counters are cleared. The fabric counts, in its drops
counter, the writes that were not acknowledged when the reset asserted.

USB reset
~~~~~~~~~

A USB reset empties both byte queues of the host bridge. The command that the
host registers had partly received and any reply not yet sent are dropped,
as described in *Host bridge*, section "USB domain reset". Traffic, the
core, memory and every counter are not affected.

Receive port reset and clock loss
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A reset of one receive port, by a host command or by the loss of its
receive clock, resets only the port's MAC and the write side of its bridge.
Every committed frame is still delivered, the frame being received is
dropped and counted once, and neither the core nor any flow state is reset.
The port's counters are kept, because they run at core_clk. The sequence
and the recovery times are given in *Receive port*, sections "Resets" and
"Receive clock loss".

Power-on reset
~~~~~~~~~~~~~~

The board button and PLL loss of lock reset every domain at once, including
the reset controller, both epochs, the host registers and the receive
clock monitors. All traffic in flight is lost and every counter is cleared.
The SDRAM controllers initialize after the 100 µs power-up wait, and the rings are
cleared as after a core reset before the engine takes its first descriptor. A power-on reset can cut an SDRAM burst,
so a block may be left partly written. The cleared rings and the rebuilt
pools make every page free again, so no content from before the reset is
used.

Protocol models
---------------

The page ownership protocol and the engine's flow-state pipeline are
model-checked in Murphi. The rules that the models check, what they
found, what their writer had to decide and what they leave out are given in
*Page ownership and engine pipeline protocols*.

Deviations from the architecture
--------------------------------

The design differs from the architecture in the points below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Change
     - Reason
   * - The engine works in fixed slots of six core cycles, never stalls, and
       writes the flow table back before the next slot reads it.
     - The flow-state read-modify-write with forwarding was the hardest path
       at 50 MHz. The previous slot's write lands before the next slot's
       read, so no forwarding is needed, and six cycles still give the 1.40
       margin.
   * - A slot without a descriptor checks one page slot for an idle timeout.
     - Idle checks then use only slots that no descriptor takes, and their
       order is exact for the model.
   * - A FIN acts only when E reaches its sequence number. A FIN segment
       beyond E is dropped (FIN_EARLY).
     - A FIN ahead of missing data otherwise invalidated the entry, and the
       missing bytes became duplicates of a new entry and were lost.
   * - The engine gives up to six extents per segment, five in the current
       page and one in the next.
     - Four held islands can split a retransmission into five runs in its
       page.
   * - A page-store buffer is released only after every extent decided into
       its page, discarded islands included, has completed and been copied.
     - A mover held behind a buffer wait could otherwise write a discarded
       island into a buffer already given to another page.
   * - Every ring entry is cleared after power-on and each core reset before
       any descriptor is accepted.
     - Stale entries of the previous run otherwise carry the expected phase,
       and the consumer returns pages that are in use.
   * - A memory reset never aborts a write. The fabric finishes or drops
       every accepted block, ``wr_ack_abort`` is always 0, and the DMA writes
       every unacknowledged chunk and entry again when the memory epoch
       changes.
     - A write whose acknowledgement was lost in the reset would otherwise
       never be published. The epoch replay covers lost acknowledgements and
       unperformed writes alike.
   * - A commanded reset raises quiesce for 64 core cycles first, which stops
       RAM writes and SDRAM commands in the memory and receive port domains.
     - An asynchronous reset can clear the address and write enable of a RAM,
       or an SDRAM command, at different times.
   * - The core uses its quiesce level only to stop taking register
       requests.
     - Every core RAM is cleared or ignored after a core reset, and the
       fabric drops a block cut by it. A register request taken under
       quiesce could be cut by the reset and never answered.
   * - The core decodes its register windows (0x0400 to 0x1BFF) itself behind
       one request and response port.
     - The core keeps one register port, and the prototype's own units are
       decoded in the host registers.
   * - The page DMA copies each completed extent as 64-byte blocks with byte
       enables rather than in 512-byte granules.
     - Per-extent copies follow the mover completions directly. They cost
       about 4% more bus bytes than whole granules.
   * - Ring entries are combined only within 32 core cycles rather than 1 µs.
     - The shorter wait keeps more of the page-to-entry budget.
   * - A receive port reset keeps the bridge's committed pointers, and the
       write side starts its next frame at the committed pointer.
     - Restarting both pointers would make the port wait for a stalled reader
       before it takes frames again. Starting at the committed pointer has
       the same effect without the wait.
   * - The engine admits a descriptor only while the close queue has room for
       two records plus one for every open page.
     - Idle checks close pages without a descriptor and cannot wait, so the
       queue keeps room for every open page (*Reassembly engine*, "Queues and
       acceptance").
