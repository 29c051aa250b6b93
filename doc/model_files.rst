Model and testbench files
=========================

The bit-exact model (``fs_model``) and the top-level testbench exchange plain
text files. Every line is one record, fields are separated by single spaces,
numbers are decimal unless written as hex, and a line starting with ``#`` is a
comment. A reader stops with an error on any line it does not parse.

Case directory
--------------

A test case is a directory under ``tests/cases/`` that the traffic generator
writes:

=================  =========================================================
File               Contents
=================  =========================================================
``config.txt``     register settings for the run
``port<N>.txt``    frames offered on port N, in order
``expect.txt``     what the generator intends (frames per port, losses)
=================  =========================================================

``config.txt`` lines:

=============================  ===========================================
Line                           Meaning
=============================  ===========================================
``idle_limit <cycles>``        engine idle limit register, 0 disables
``rss <16 hex words>``         RSS indirection table, 128 nibbles, entry
                               i in nibble i mod 8 of word i / 8
``hash_key <10 hex words>``    Toeplitz key, key byte 0 in the top byte of
                               word 0
``ring_delay <ring> <units>``  consumer delay in units of 16 core cycles
``pool <ring> <first> <n>``    ring's pool is pages first to first + n - 1
=============================  ===========================================

A frame line in ``port<N>.txt`` is ``<gap> <flags> <hex bytes>``: the idle
byte times before the frame (at least 12), a flag word (``-`` for none, or
any of ``fcs`` for a corrupted FCS, ``er`` for RX_ER asserted in the middle,
``short`` for a cut preamble), and the frame from the destination address
through the FCS. The FCS is always present in the file.

Accept log
----------

The testbench records the engine's inputs in ``accept.txt``:

======================================  =====================================
Line                                    Meaning
======================================  =====================================
``D <stamp> <port> <descriptor hex>``   an accepted descriptor, 197 bits as
                                        50 hex digits
``P <ring> <page>``                     a pool answer, page -1 for a refusal
``F <set> <way> <word> <bits>``         the flow table write of the
                                        descriptor on the D line before
                                        stored word 0, 1 or 2 of that way
                                        with 1 or 2 flipped bits
``K <port> <10 hex words>``             the port's later descriptors were
                                        hashed with this key, key byte 0 in
                                        the top byte of the first word
``R``                                   the core was reset: stamps restart
                                        at 0 and every flow, slot, pointer
                                        and ring index returns to its reset
                                        value
``E <stamp>``                           the stamp of the last slot of the run
======================================  =====================================

D lines are in acceptance order and P lines in decision order. A K line
stands before the first steered descriptor of its port whose hash used a
key other than the last one named for that port. The testbench takes the
key of each frame from the bank that the port's hash unit recorded at the
frame's source address and the key words held when that bank was last
filled. Until the first K line of a port, and again after every R line, the
port's key is the ``hash_key`` of ``config.txt``, and the model parses the
port's frames with the port's key when it matches descriptors to frames. An F line
takes effect from the next D line on, because the write lands before the next
descriptor reads the table. The model counts a way with a 1-bit word as
corrected and a way with a 2-bit word as uncorrectable at every lookup of its
set, and cleans every word of a way that is written back (Reassembly
decisions, rule 2). The testbench writes an F line for every write that the
injection registers change, so the model sees the same errors. The model
takes the payload of the n-th steered descriptor of port N from the n-th
frame of ``port<N>.txt`` that parses to the same descriptor, and reports as
``skipped`` every frame that it passes over.

Model output
------------

``trace.txt`` has one line per trace record: the 72-bit record as 18 hex
digits, then the decoded fields as ``name=value`` pairs.

``entries.txt`` has one line per published ring entry in publication order
of each ring:
``<ring> <index> <phase> <page> <length> <reason> <disc> <flow> <hash hex>
<seq> <page bytes hex>``. The publication time is not part of the line.

``summary.txt`` has counts as ``name value`` lines: segments, decisions by
kind and reason, pages published, pages discarded, bytes published and
frames skipped per port.

The testbench writes ``trace.txt`` and ``entries.txt`` from the RTL in the
same form, and the comparison is an exact match of each file, with entries
compared per ring. Across a core reset, pages closed before the reset may or
may not have been published, so the entries of each ring before an ``R``
line must be a prefix of the model's, and the trace before it must be a
prefix too. Every line after it must match exactly.
