====
Runs
====

One row a run that reached a stage worth recording. Slack figures are in
ps at the SS corner with ideal clocks unless stated; a dash means that the
stage gives no such figure. Area is the cell area of the level's own
cells.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area (um²)
     - Record
   * - synth-1
     - tile, 4, 6 and 8 strips
     - synthesis
     - met by the layout estimate
     - 
     - 
     - 
     - 
     - 7,214 / 7,869 / 8,574
     - ``synthesis-1.rst``
   * - synth-1
     - top
     - synthesis
     - met by the layout estimate (+2)
     - 
     - 
     - 
     - 
     - 18,313 with the SRAMs
     - ``synthesis-1.rst``
   * - top-fp-1
     - top, SRAMs flat
     - floorplan and pin access
     - 
     - 
     - 
     - 1,720 pins without access
     - 
     - 
     - ``sram-orientation.rst``
   * - tile-place-1
     - tile
     - placement
     - -33.4
     - -315
     - -10.8
     - 
     - 
     - 
     - 
   * - top-place-1
     - top, SRAMs upright
     - placement
     - -1247.4
     - -67,664
     - -6.6
     - 0 (SRAM nets)
     - 
     - 
     - ``top-place-1.rst``
   * - top-place-2
     - top
     - placement
     - 0.0
     - 0
     - -6.4
     - 0 (SRAM nets)
     - 
     - 
     - ``top-place-1.rst``
   * - tile-place-2
     - tile, committed flow
     - placement
     - -41.6
     - -948
     - -10.8
     - 
     - 
     - 
     - 
   * - top-place-3
     - top, committed flow
     - placement
     - 0.0
     - 0
     - -7.6
     - 0 (SRAM nets)
     - 
     - 
     - 
