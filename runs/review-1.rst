=======================================
Review draws of DRC windows and mutants
=======================================

The sign-off command samples DRC windows and draws its mutants from a
seed, and ``--seed`` gives another draw. After run clean-signoff-1, both
were drawn again on the same layouts and RTL, with ``--only drc`` or
``--only bench,mutants`` and their own output folders, to see what the
default draw leaves out.

DRC
===

.. list-table::
   :header-rows: 1

   * - Level
     - Seeds
     - Windows a draw
     - Result
   * - tile
     - 2 to 9, eight runs at ``-j 2``, about 11 minutes each
     - 36 of 140
     - PASS in each, no judged marker
   * - top
     - 2, at ``-j 6``, 40 minutes
     - 460 of 2,300
     - PASS, no judged marker

With the default draw the tile was checked in nine draws and the top in
two. The draws overlap, and how many distinct windows they covered was
not counted, so DRC stays sampled.

Mutants
=======

The second draw left more mutants alive than the first at both levels,
though both passed the bars.

.. list-table::
   :header-rows: 1

   * - Level and bench
     - All
     - Control
     - Survivors
   * - tile, bench of commit bec540e
     - 96.7%
     - 70%
     - 22, 98, 101, 103, 104, 108, 109
   * - tile, bench of commit 907ac4d
     - 96.7%
     - 85%
     - 22, 98, 101, 103
   * - top, bench of commit bec540e
     - 86.7%
     - 75%
     - 0, 3, 23, 27, 92, 97, 99, 105, 106
   * - top, bench with the grown ``border`` run
     - 93.3%
     - 75%
     - 3, 23, 92, 97, 99, 105, 106

The tile bench was extended for the survivors that a test can catch, and
the default draw then gave the same figures as before (96.7% and 90%,
survivors 26, 103 and 110). The top bench's ``border`` run gained strip
events in every tile, which catch mutants 0 and 27; the default draw of
the top, run with the first half of those events, again left 28 and 93
alive (96.7% and 95%).

.. list-table:: Tile, second draw
   :header-rows: 1

   * - Mutant
     - Change
     - Answer
   * - 104
     - the write select of ``strip_dphi`` stuck at 0
     - caught by ``config``, which now follows every random configuration
       with an event for each scalar register whose taus change if the
       register kept its reset value. Random events needed up to 600
       tries to show ``strip_dphi``.
   * - 108, 109
     - the order bit of a pair with slot 22 (19) kept when a hadron is
       stored in slot 22 (19) alone
     - caught by the new ``order`` run, which stores a hadron alone after
       those in every lower slot, once ahead of them all and twice
       behind them
   * - 22
     - the same-cycle order term of slots 15 and 19 stuck at 1 (found by
       tracing the mutated netlist to bit 243 of the order register)
     - survives. One cycle can store slots 15 and 19 only as a hadron
       and an other candidate. The seed list reads the bit only between
       two hadrons and the strip builder only between two e/gamma
       candidates, and a later write of either slot rewrites it.
   * - 98
     - the reset of the output list entries ignored while words are sent
     - survives. It is the same change as mutant 103 of the first draw,
       which only a one-cycle reset shows (run record
       *Second whole sign-off runs, both levels*). The new
       resets in cycles 42 to 48 of the ``reset`` run check that a reset
       empties the list while it fills, and pass with this mutant too.
   * - 101
     - the isolation table keeps writing after list position 11
     - survives. A probe on the latency run showed row p written in cycle
       30 + p of the event and read in cycle 39 + p. With the mutant the
       position wraps after 16 cycles and rewrites row p in cycle 46 + p,
       after its read, and the next event writes every row again before
       it reads one. The offsets are fixed by the pipeline.
   * - 103
     - the strip builder's run registers clocked in every cycle
     - survives. Outside the loaded window they compute further strips
       from what remains, but the strip registers take ``result`` only
       while ``busy[k+2]`` and ``busy[NUM_STRIPS+1]`` are high, and the
       first value that a new load gives is never taken.

.. list-table:: Top, second draw
   :header-rows: 1

   * - Mutant
     - Change
     - Answer, or what would catch it
   * - 0
     - tile 7: a strip window bound for one slot stuck at 0
     - caught by ``border``, which now sends in each tile a strip tau
       with its e/gamma in each store slot from 1 to 23
   * - 3, 105
     - tiles 3 and 2: the seed window's load and shift decode
     - not yet traced. The window feeds the three-prong pairs, so
       three-prong taus at many list positions of those tiles may.
   * - 23
     - region 0: the clock gate of write queue entry 6 ignores the reset
     - probably none, as mutant 93 of the first draw (data without a
       reset that a valid bit masks); not yet traced
   * - 27
     - tile 4: bit 14 of the second strip's mass stuck at 1 in the low
       bound test
     - caught by ``border``, which now sends in each tile a strip below
       ``mass_strip_lo`` in each of the four strip places
   * - 92
     - region 5: the feeder's west copy taken in every cycle
     - not yet traced
   * - 97
     - tile 0: the calibration write select with ``cfg_valid`` inverted
     - a distinct factor in each calibration entry of tile 0 and a tau
       of each mode and bin through it
   * - 99
     - tile 1: the order bit of a pair with slot 22, as mutant 108 of the
       tile
     - an event with 23 hadrons in tile 1, as the tile's ``order`` run
       has
   * - 106
     - the merge buffer count of tile 2 ignores the reset
     - a reset while tile 2's buffer holds taus

Most of the top's survivors lie in one tile instance. The tile bench
covers the tile's logic, but the top bench sends only some kinds of event
through each tile, so a mutant in one copy can pass. The seven that are
left (3, 23, 92, 97, 99, 105 and 106) were not answered and stay open in
the list of the README.
