Floorplan
=========

The floorplan steers every block RAM, and with them the logic around those
RAMs. The receive ports sit at their RGMII pins on the left edge, the
parsers' staging RAMs in the lower left corner, the engine and its flow
table fill the upper band, the page store takes the middle of the lower half
and the page DMA with the free-page bitmap lies below and to the right of
it, towards the memory fabric and the SDRAM A data pins. The trace buffer
sits on the right edge below the SDRAM A command pins, and each SDRAM
controller's write buffer RAM sits beside its own bank. The movers have no
block RAM. They gather between the parsers' staging RAMs on the left and the
store, so that their rows enter the store from the left while the DMA's read
rows leave it towards the right.

``flow/floorplan.py`` applies the floorplan in every place and route run of
``flow/pnr.sh`` as a nextpnr pre-place script, and ``flow/floorplan_check.py``
checks it as a pre-route script.

Device grid
-----------

nextpnr numbers the tiles of the LFE5U-85F from the top left corner, x from 0
to 126 to the right and y from 0 to 95 downwards. Logic tiles fill x 2 to 124
and y 2 to 93 with eight LUTs and eight flip-flops each, except for the rows
that hold block RAMs and multipliers.

=========================  ===============================================
Rows (y)                   Contents
=========================  ===============================================
22, 46, 70, 82             52 DP16KD each, four in every nine columns and
                           none between x 64 and 69
10, 34, 58                 multipliers, no logic
0 and 95, columns 0, 126   I/O
=========================  ===============================================

The tile of each pin comes from the package table of the device database.
The pins of each interface lie as follows (*Pin and bank plan*).

==========================  ===========  ============================
Interface                   Banks        Tiles
==========================  ===========  ============================
RGMII ports 0 to 3          6, 7         x 0, y 17 to 74
MDIO and PHY resets         6            x 0, y 77 to 80
SDRAM A commands and masks  2            x 126, y 11 to 41
SDRAM A data                2, 3         x 126, y 41 to 77
SDRAM B commands and masks  0, 1         y 0, x 4 to 76
SDRAM B data                1            y 0, x 76 to 121
USB FIFO                    0, 1         y 0, x 56 to 74
board                       4            y 95, x 107 to 112
==========================  ===========  ============================

The command rows include the CLK pin, and the masks are the four DQM pins.
DQM 2 and 3 of SDRAM B lie in bank 1, with all of its data pins.

Regions
-------

========  ====================  =======================  ============  ====================================================
Region    Tiles                 Units                    Block RAMs    Reason
========  ====================  =======================  ============  ====================================================
ports     (2, 14)-(23, 86)      receive ports 0 to 3     28 of 36      RGMII pins on the left edge. Four RAM rows give the
                                                                       speed bridges their 28 RAMs.
parsers   (2, 76)-(38, 93)      parsers                  8 of 16       the staging RAMs in row 82, left of the movers
engine    (24, 2)-(110, 36)     engine, flow table       34 of 38      row 22 holds its 34 RAMs, and the engine's LUT
                                                                       cells stay out of the store's rows
store     (24, 44)-(102, 72)    page store               64 of 70      rows 46 and 70 give 70 RAMs for the 64 byte lanes
dma       (40, 73)-(112, 93)    page DMA, ring manager   9 of 32       below the store, in row 82, and reaching right
                                                                       towards the fabric. The ring manager's RAM is the
                                                                       free-page bitmap.
trace     (103, 40)-(124, 76)   trace unit               12 of 16      rows 46 and 70 at the right edge, out of the store's
                                                                       and the engine's rows
sdram_a   (106, 24)-(124, 62)   SDRAM controller A       1 of 7        SDRAM A pins (right edge), write buffer in row 46
sdram_b   (111, 2)-(124, 23)    SDRAM controller B       1 of 5        SDRAM B data pins (top edge), write buffer in row 22
movers    (24, 37)-(104, 52)    movers                   none          above the store, for the analytic placer only
usb       (52, 2)-(78, 8)       USB host bridge          none          USB FIFO pins, for the analytic placer only
========  ====================  =======================  ============  ====================================================

The block RAM counts are the sites of each rectangle, from the DP16KD bels
that nextpnr-ecp5 0.11.1 gives the device. The ports and parsers regions
share the RAM sites of row 82 from x 4 to 22, and the trace and sdram_a
regions those of row 46 from x 107 to 120. The memory fabric, page consumer,
host registers, MDIO master and reset controller have no region. They are
small or talk to several of the units above, and the placer puts them where
their connections pull them. The picture below shows where each unit ended
up on the committed seed.

Which cells are constrained
---------------------------

nextpnr's static placer, the one the flow uses, solves cell positions
without regard to regions and meets a region only when it legalises, by
searching outward from each cell's solved position for a free site inside
the region. With every cell of the units above constrained, it was still
legalising after 30 minutes on two seeds. Under the static placer
``flow/floorplan.py`` therefore constrains the block RAMs alone. The placer
legalises the RAMs first, while the logic is still spread, and then solves
the logic around the RAMs, which are now fixed, so each unit gathers at its
RAMs. The movers and usb regions hold no block RAM and constrain nothing
under this placer, and are drawn dashed in the picture.

Under the analytic placer (``PNR_PLACER="--placer heap"``) every cell of each
region's units is constrained. That placer keeps cells inside their regions
while it solves, but it had not finished its first iteration after more
than 30 minutes on this design, so it is not used.

Before placement every region is checked against its capacity. The cells of
one region may fill at most 65% of its LUT, flip-flop and distributed-RAM
sites and 92% of its block RAM sites, and the script stops the run
otherwise. The static placer legalises block RAMs one by one, so a region
whose sites are nearly all needed can lose one to a RAM legalised before
it, and every RAM is therefore constrained with a tenth of the sites
spare. The block RAM rows are the tight resource here. The fill of each
region is written to ``placement.txt``.

Unit membership
---------------

Synthesis flattens the design, and most cell names are made up from a
neighbouring net, which often belongs to another unit. The LUTs of the four
movers' row registers, for example, are named after the stage end net of
mover 0. ``flow/floorplan.py`` therefore finds each unit's cells in the
synthesized netlist as follows:

#. Block RAMs and distributed RAMs keep their instance path, such as
   ``u_core.u_page_store.group[2].lane[5].u_ram``, and take the unit of
   that path.
#. Flip-flops and carry cells keep the source file of their register. A
   file that belongs to one unit alone (``fs_page_store.sv``) gives the unit.
   A file of a unit with several instances (``fs_sdram_ctrl.sv``) limits the
   cell to those instances.
#. Every other cell, and every cell still open, takes the unit that most of
   its labelled neighbours have, counted over nets of at most 12 sinks so
   that clocks, resets and enables do not vote, and repeated until nothing
   changes. A tie leaves the cell without a unit.

The four receive ports, parsers and movers are each one unit, because their
instances share one region. The two SDRAM controllers are separate units
(``u_fabric.g_ctrl[0]`` drives SDRAM A and ``g_ctrl[1]`` SDRAM B). Cells
of the shared wrappers, such as counter banks and synchronizers, go with the
unit around them. The counts found this way for the movers, parsers, engine
and ring manager with DMA differ by 0.6% to 4% from those that
``flow/area.sh`` gave with the hierarchy kept for the earlier netlist of
603b9d2.

Packing keeps each netlist name and may add a suffix after a dollar sign
(``$CCU2_COMB0``), which the script strips to find the netlist cell. The
same labels colour the placement picture and name the units in the
congestion report.

Placement picture
-----------------

.. figure:: floorplan.png

   Placement of seed 2, coloured by unit, with the region outlines

The picture is generated by ``scripts/placement_png.py`` from the placed
cells of a run, and is not edited by hand:

.. code-block:: sh

   python3 scripts/placement_png.py build/pnr/seed2 doc/floorplan.png \
     --netlist build/synth/fs_top.json

Each square is one tile, coloured after the unit with most cells in it and
darker when the tile is less full. The legend names the colour of each unit,
and grey marks cells that the labelling left without a unit. The outlines
are the regions in their unit's colour. The picture in this chapter shows
seed 2, placed from the netlist of a532528 with the floorplan of 2c0bb36
(``runs/2026-12-21-pnr-hostread.md``).

Applying and checking
---------------------

``flow/pnr.sh route`` passes the floorplan and the check to nextpnr-ecp5:

.. code-block:: sh

   nextpnr-ecp5 ... --pre-place flow/floorplan.py --pre-route flow/floorplan_check.py

``PNR_FLOORPLAN`` names another floorplan script, and an empty value runs
without one. ``PNR_HEATMAP=1`` adds router2's congestion heatmaps under
``heatmap/`` of the seed folder, and ``PNR_TIMEOUT`` stops nextpnr after that
many seconds, which counts as a run that did not route.

The seed folder receives these files:

=============== ==============================================================
File            Contents
=============== ==============================================================
placement.txt   each region with its rectangle and fill, then every
                constrained cell with its region, written before placement
floorplan.txt   each region with its count of cells and of cells outside
                it, then ``floorplan: PASS`` or ``floorplan: FAIL``
cells.txt       every placed cell with its type and tile
nets.txt        every net of 2 to 64 pin tiles with those tiles
placement.png   the placement picture
=============== ==============================================================

The check reads ``placement.txt`` back, looks up the bel of every
constrained cell after placement and fails when a cell is unplaced or lies
outside its rectangle. nextpnr then stops before routing, and ``flow/pnr.sh``
fails the seed. The route step also fails when a floorplan was applied and
``floorplan.txt`` is missing or does not end in ``PASS``, and the summary of
each seed ends with that line.

Congestion report
-----------------

``scripts/congestion_report.py`` reads a seed folder that was routed with
``PNR_HEATMAP=1``. It gives router2's overused wires over the iterations,
the least overuse and its iteration, the share of the overuse inside a tile
rectangle, the wire types that carry it and, with ``--netlist``, the units
whose cells sit on the overused tiles. For a run that does not route it also
lists the tiles that stay overused over the last ten iterations and the
nets with a pin on them.

.. code-block:: sh

   python3 scripts/congestion_report.py build/pnr/seed3 --hotspot 42,9,76,33 \
     --netlist build/synth/fs_top.json

nextpnr writes for each tile the sum of the bound counts of its overused
wires, so the share is a share of that sum, not of the wires.
