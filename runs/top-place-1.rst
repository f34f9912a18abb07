=======================
Top placement, first runs
=======================

The first placement of the top (SRAMs upright, tiles as placed
abstracts) missed setup by 1247 ps at SS.

.. list-table::
   :header-rows: 1

   * - Constraints
     - WNS before
     - TNS before
     - WNS after
     - TNS after
   * - ``func``
     - -1247.4
     - -67,664
     - 0.0
     - 0
   * - ``flow``
     - -1247.4
     - -3,818,370
     - 0.0
     - 0

The misses had four causes:

- The scan chains ended at tile 7's east edge, 1100 um from the
  ``scan_out`` ports on the west edge, and the functional output budget
  of 400 ps applies to ``scan_out`` too. The chains now pass the tiles
  first and then the top's own flops from east to west, so every chain
  ends in the west column.
- The flow's constraints left ``scan_en`` free but timed it at 941 ps with
  a 380 ps input delay across the strip. It now gets the shift budget, as
  sign-off's ``shift`` mode times it.
- The scheduler gathers each region's status in one cycle across up to
  550 um (-356 ps). Each region's status is now registered again at the
  scheduler, and every lane to every tile has one more register stage.
  The latency from an event's last region word to the tiles went from 8
  to 10 cycles and the block latency from 78 to 80.
- The border window and the resets of the scheduler and the merge crossed
  the strip unregistered (-168, -51 and -31 ps); they now follow the
  configuration bus's pipeline and have their own reset copies.

After the fixes the five worst paths are the lane registers in front of
the tiles fed by the 0/7 lanes, at +72 to +78 ps. Hold is -6.4 ps before
the clock tree. The write queue's depth was not derived again for the
extra scheduler stage; the queue's own assertion (at most 9 entries) did
not fire in any bench run.
