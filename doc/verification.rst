Verification
============

The design is checked at three levels: the bit-exact model against
hand-worked cases of the decision rules, each unit alone in its own
testbench, and the whole prototype through its pins against the model.

Top-level testbench
-------------------

The top-level testbench drives the real pins of ``fs_top``. Four RGMII PHY
models send the frames of a case, each with its own receive clock offset
(within ±100 ppm) and a slow drift. Two SDR SDRAM models check every command
against the part's timing and hold the memory contents. A USB FIFO model
issues register accesses and memory reads. The PLL is replaced by its
simulation model, which derives every clock from the 25 MHz input.

While the case runs, monitors write three files:

* ``accept.txt`` from the engine's monitor port: every accepted descriptor
  with its port and stamp, every pool answer, and the last slot stamp.
* ``trace.txt`` from the engine's trace output, decoded.
* ``entries.txt`` at every ``ring_publish``: the ring entry read from SDRAM
  and the bytes of its page, up to its valid length, read at the moment of
  publication.

The model then runs on the case and ``accept.txt`` and its ``trace.txt``
and ``entries.txt`` must match the testbench's exactly. The testbench also
checks that the descriptors that the model matched skip exactly the frames
that the MACs dropped, that every SDRAM model reported no timing violation,
that the close queue never overflowed and that no idle check was skipped.

Cases
-----

The short cases run in CI. The long cases are the same scenarios with more
frames and run with ``make full``.

=====================  ==================================================
Case                   Content
=====================  ==================================================
``bulk``               in-order flows on all ports
``reorder``            segments swapped within a page
``loss``               losses recovered by retransmission
``overlap``            overlapping retransmissions, three islands spanned
``setconflict``        three flows on one flow-table set
``slotpressure``       more flows than slots, minimum frames
``finrst``             FIN, RST, SYN reuse, FIN ahead of missing data
``wrap``               sequence numbers across 2^32
``minframes``          64-byte frames on every port at line rate
``nontcp``             frames that are not steered
``badfcs``             bad FCS and RX_ER frames mixed in
``idle``               pages that idle out
``striped``            one flow over two ports
``holes``              a lost first segment per port, held islands, then
                       retransmission
``dr1_rx_reset``       receive clock stopped mid-frame with committed frames
                       queued and the core stalled, then a host reset of one
                       port
``dr2_clock_loss``     receive clock stopped for 10 µs and for 500 µs
``dr3_evict_storm``    64-byte frames over 64 flows while port 0 carries
                       1,460-byte segments of one of them
``dr4_repeat``         the same traffic twice under different host read
                       load and memory delay, with identical results
``dr9_resets``         a memory-domain reset and a core-domain reset, each
                       alone in mid-traffic, with an access in the first
                       cycle after each reset ends
=====================  ==================================================
