==================================
SRAM orientation at the first top floorplan
==================================

The plan laid each SRAM flat along the south core edge, rotated so that
its M4 pins face north. The first top floorplan with that orientation
(R270) left 1,720 SRAM pins without an access point (DRT-0073): the
pins lie inside the macro's own M4 obstruction and across the M4
tracks. A diagnostic copy of the LEF with the obstruction trimmed still
left 440 pins without access, blocked by the ends of the supply stripes.

The plan's fallback was taken: the SRAMs stand upright at the west end of
each column (orientation FN in DEF), with their pins facing the column's
logic, and a placement step moves each SRAM so that its pins sit on
tracks. On the real top every SRAM pin then has an access point, all
1,720 multi-pin SRAM nets are routed globally, the final overflow is 0
and the fullest global-routing cell is at 99%.

.. list-table::
   :header-rows: 1

   * - Orientation
     - Pins without access
     - SRAM nets routed globally
   * - flat, pins north (R270)
     - 1,720
     - not run
   * - upright, pins east (FN)
     - 0
     - 1,720 of 1,720, overflow 0

The upright SRAMs are 84 um tall, so the band under the tiles is taller
than planned and the strip is 1142 by 200 um.
