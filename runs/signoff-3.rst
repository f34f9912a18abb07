======================================
Sign-off rebuilt from a clean checkout
======================================

``make signoff THREADS=8`` was run on commit 68a9a94 in a new checkout
whose build folder was empty. It synthesized both levels, laid out the
tile and then the top to their GDS (the tile's merged into the top's),
wrote the tile's LEF and its three timing views one corner a session, ran
the sign-off command whole on the tile and then on the top, and then ran
every check of the project's own. Both levels gave SIGNOFF PASS, every
own check passed, and make exited with 0. This is the run that signs the
design off.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - synthesis, both levels
     - under 1 min
     - 49,985 tile cells, 46,064 top cells with the tiles as black boxes
   * - tile layout to GDS, LEF and views
     - 2.5 min
     - setup +38.6 ps at SS and hold +11.1 ps at FF, by the flow's own
       report on the ECO stage
   * - top layout to GDS
     - 4 min
     - setup +24.1 ps at SS and hold +10.4 ps at FF, by the flow's own
       report on the ECO stage
   * - ``signoff run -j 8 signoff/tau_tile.toml``
     - 12 min
     - SIGNOFF PASS, 28 checks passed
   * - ``signoff run -j 8 signoff/batanghari_tau.toml``
     - 53 min
     - SIGNOFF PASS, 30 checks passed
   * - the project's own checks
     - 1 min
     - all passed
   * - whole run
     - 72 min
     - exit status 0

The times are wall-clock times, read from the dates of the files that each step wrote. The log lines of the
two sign-off runs are in ``excerpts/tau_tile.signoff-3.txt`` and
``excerpts/batanghari_tau.signoff-3.txt``.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3152 s
           note: the deck ran on 460 of the die's 2300 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS batanghari_tau: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures
=======

The rebuilt layouts gave the same figures as the layouts that the second
whole runs judged (run record *Second whole sign-off runs, both levels*). Each figure of ``signoff.csv``
agreed with the new reports to the rounding of the file, and the record
check of both runs passed. Slack is in ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
     - Limit
   * - setup, ``func`` SS
     - +43.2
     - +15.0
     - 0
   * - hold, FF
     - +10.6
     - +10.8
     - 0
   * - static drop, worst rail
     - 0.27%
     - 0.97%
     - 1% and 2%
   * - power at TT, workload
     - 13.08 mW
     - 185.9 mW
     - 
   * - clock skew, the command's figure
     - 20.9
     - 111.7
     - 
   * - port registers, farthest from the mean at SS (``clk``)
     - 8.9
     - 31.0
     - 47.05
   * - clock-pin slew
     - 27.8 ps
     - 58.6 ps
     - 60 ps
   * - router violations, DRC markers judged
     - 0 and 0 (36 of 140 windows)
     - 0 and 0 (460 of 2,300 windows)
     - 0
   * - line and branch coverage
     - 99.6% and 98.8%
     - 99.3% and 97.0%
     - 90%
   * - mutants caught, all and control
     - 96.7% and 90%
     - 96.7% and 95%
     - 85% and 70%
   * - utilization, routed
     - 67.5%
     - 56.4%
     - 

The surviving mutants are the same five as before (26, 103 and 110 of
the tile's draw, 28 and 93 of the top's), with the answers given in the run record
*Second whole sign-off runs, both levels*.

Checks of the project
=====================

After the top's run, make ran ``layout-check``, ``check-reset-x``,
``check-reset-random``, ``check-scan``, ``check-flat-timing`` and
``check-claim-loop``, and each passed. The floorplan check found the tile
at 57.9% when it starts and 67.5% routed, SLVT at 14.9% of the tile's
cells and 6.6% of the top's, the strip at 5.72:1 and the channels at
9.94 to 10.51 um. The scan shift simulation passed 16 chains at each
level (666 and 5,471 cycles), and the claim arbiter loop kept +165.4 ps
over 24 registers at SS.

.. code-block:: text

   mode   corner  setup_ps   hold_ps  hold_tiles_ps  hold_boundary_ps  unannotated  run_s  memory_mb  verdict
   func   ss          11.7      25.1           27.1              63.2            0     13       2652  pass
   func   ff         205.9      10.4           11.1              23.4            0     13       2652  pass
   shift  ss        1573.8      25.1           27.1              63.2            0     12       2654  pass
   shift  ff        1735.4      10.4           11.1              23.4            0     13       2646  pass
   flat timing: 4 passed, 0 failed

What this run leaves open
=========================

The limits of the second whole runs hold here too: DRC on sampled
windows, static IR drop with ideal supplies at the pins, typical-only
SRAM views behind the SRAM paths and their power, equivalence with scan
held off, and the ``bursts`` spacing margin that was seen and not
derived. The machine's memory was not logged over the run, so its peak
is not known. The largest single process held 18 GB.

Run again with the grown tile bench
===================================

The tile bench gained the ``order`` run and new events in ``config``
and ``reset`` in commit 907ac4d (run record *Review draws of DRC windows
and mutants*). ``make signoff THREADS=8`` was run again on that commit,
in the same checkout. Synthesis and layout were found current, since
their inputs had not changed, and the command and the checks ran again
in 64 minutes, with make's exit status 0. Every figure of both reports
equalled that of the first run.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Changed figures
   * - tile
     - SIGNOFF PASS, 28 checks passed
     - none. Bench 10 of 10 runs, coverage 99.6% and 98.8%, mutants
       96.7% and 90%
   * - top
     - SIGNOFF PASS, 30 checks passed
     - none
   * - own checks
     - all passed
     - none

Clock-to-output of the tile's views
===================================

Each Liberty view of the tile is written in a session that loads only
its own corner, from the constraints without ``set_driving_cell``. A
view written with several corners loaded can carry the slow corner's
clock-to-output at the fast corner, which would hide hold misses at the
top. The views of this run were read back for the delay of every output
arc from the rising ``clk`` edge, at the smallest load and input slew of
each table.

.. list-table::
   :header-rows: 1

   * - View
     - Output arcs
     - Clock-to-output (ps)
   * - ``tau_tile_ss``
     - 138
     - 325.4 to 401.6
   * - ``tau_tile_tt``
     - 138
     - 227.2 to 278.3
   * - ``tau_tile_ff``
     - 138
     - 169.8 to 208.0

The fast view's delays are about half the slow view's, as the cells'
own corners give, so no corner's delays leaked into another view.
