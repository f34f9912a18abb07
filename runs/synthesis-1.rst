=====================
Synthesis of both levels
=====================

Both levels were synthesized at the SS corner with LVT, RVT and SLVT
cells, registers kept by name and polarity, and the instantiated clock
gates held. The top was synthesized with the tiles as black boxes.

Cells by strip count
====================

The strip count is the tile's one size parameter. Each strip adds a
seed-strip mass unit and its hypothesis, about 2,500 cells.

.. list-table::
   :header-rows: 1

   * - ``NUM_STRIPS``
     - Cells
     - Logic cells
     - Registers
     - Area (um²)
     - SLVT
     - Tile latency
   * - 4
     - 49,985
     - 49,804
     - 8,606
     - 7,214
     - 13.9%
     - 57
   * - 6
     - 54,450
     - 54,226
     - 9,205
     - 7,869
     - 14.5%
     - 59
   * - 8
     - 59,448
     - 59,322
     - 9,808
     - 8,574
     - 14.9%
     - 61, over the limit of 60

Four strips come nearest the planned 26,000 cells, so ``NUM_STRIPS`` is 4.
The tile is still 1.9 times its estimate.

Cells by unit at four strips
============================

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - ``u_store`` (store, order matrix)
     - 12,059
   * - ``u_strip_builder``
     - 4,132
   * - ``u_seed_list``
     - 2,991
   * - ``u_config``
     - 485
   * - ``u_classifier``
     - 29,278
   * - of which isolation
     - 7,870
   * - of which pair terms
     - 6,870
   * - of which hypotheses and seed-strip masses
     - 6,637
   * - of which ranking
     - 3,339
   * - of which the claim arbiter
     - 48

The top's own logic came to 55,190 logic cells in its first synthesis,
over the size bar of 48,000. The merge tree (11,984 cells, two full FIFOs
a node) was rebuilt as a pulled tree with two-entry node queues (6,856),
the write queue lost its input multiplexer, and the count table was
simplified, which gave 43,122. Each region column now holds 3,970 cells
(ingress with its SRAM 3,506, feeder 464), the merge 6,856 and the
register block 3,218. The top is 2.7 times its estimate, mostly in the
write queues, whose depth of 9 follows from the worst burst, and in the
count tables.

The worst paths at synthesis are the store's fill order in the tile and
the feeders' lanes at the top, both met by the layout estimate.
