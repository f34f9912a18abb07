==========================================
Sign-off rebuilt with the hand-off views
==========================================

``make signoff THREADS=8`` was run on commit 4f6395d in a new checkout
whose build folder was empty. Since run clean-signoff-1 the top bench had
grown (the ``apply``, ``border`` and ``resets`` runs), and ``make
signoff`` had started to build the views for integration (``make
handoff``): the top's LEF and its three timing models, each written with
one corner loaded. Both levels gave SIGNOFF PASS, every own check passed,
and the run ended without an error from make.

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
     - the DEF of the ECO stage equals, byte for byte, that of the
       working build folder, whose figures equal clean-signoff-1's
   * - top layout to GDS, LEF and views
     - 4.5 min
     - the same; the three timing models equal, byte for byte, those
       written earlier from the working build folder's layout
   * - ``signoff run -j 8 signoff/tau_tile.toml``
     - 14 min
     - SIGNOFF PASS, 28 checks passed
   * - ``signoff run -j 8 signoff/batanghari_tau.toml``
     - 65 min
     - SIGNOFF PASS, 30 checks passed
   * - the project's own checks
     - 3 min
     - all passed
   * - whole run
     - 88 min
     - 

The step times are read from the dates of the files that each step
wrote. The top's run took 12 minutes longer than in clean-signoff-1,
most of it in DRC (3,903 s against 3,152 s), on the same windows. The log
lines of the two sign-off runs are in ``excerpts/tau_tile.signoff-4.txt``
and ``excerpts/batanghari_tau.signoff-4.txt``.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3903 s
           note: the deck ran on 460 of the die's 2300 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS batanghari_tau: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures
=======

Every figure of both reports equals that of clean-signoff-1 (run record
*Sign-off rebuilt from a clean checkout*): setup +43.2 ps in the tile and
+15.0 ps in the top at SS, hold +10.6 ps and +10.8 ps at FF, static drop
0.27% and 0.97%, power 13.08 mW and 185.9 mW, clock skew 20.9 ps and
111.7 ps, port registers within 8.9 ps and 31.0 ps of their mean, clock
slew 27.8 ps and 58.6 ps, coverage 99.6% and 98.8% in the tile and 99.3%
and 97.0% in the top. The only lines of the logs that differ, apart from
times and order, are the tile's bench (10 items) and gate-level
simulation (14 items), which count the tile bench's ``order`` run.

The mutant checks drew the default sets, with 96.7% and 90% caught in the
tile (survivors 26, 103 and 110) and 96.7% and 95% in the top (28 and
93), as before.

Checks of the project
=====================

``layout-check``, ``check-reset-x``, ``check-reset-random``,
``check-scan``, ``check-flat-timing`` and ``check-claim-loop`` passed with
the figures of clean-signoff-1. Flat timing across the hierarchy:

.. code-block:: text

   mode   corner  setup_ps   hold_ps  hold_tiles_ps  hold_boundary_ps  unannotated  run_s  memory_mb  verdict
   func   ss          11.7      25.1           27.1              63.2            0     19       2650  pass
   func   ff         205.9      10.4           11.1              23.4            0     19       2656  pass
   shift  ss        1573.8      25.1           27.1              63.2            0     18       2650  pass
   shift  ff        1735.4      10.4           11.1              23.4            0     18       2650  pass
   flat timing: 4 passed, 0 failed

Hand-off views
==============

``make handoff`` collected 16 files in ``build/handoff``. The top's
timing models were read back for the delay of every output arc from the
rising clock edge, at the smallest load and input slew of each table.
The delays include the clock's insertion in the top.

.. list-table::
   :header-rows: 1

   * - Model
     - Pins
     - Output arcs
     - Clock-to-output (ps)
   * - ``batanghari_tau_ss``
     - 737
     - 196
     - 1,076.5 to 1,369.4
   * - ``batanghari_tau_tt``
     - 737
     - 196
     - 788.1 to 984.6
   * - ``batanghari_tau_ff``
     - 737
     - 196
     - 618.1 to 762.7

What this run leaves open
=========================

The same items as clean-signoff-1: DRC on sampled windows, static IR
drop with ideal supplies at the pins, typical-only SRAM views, equivalence
with scan held off, and the ``bursts`` spacing margin that was seen and
not derived. The top's timing models were not checked against a timer
run on the layout; only their clock-to-output delays by corner were
read. They leave out the multicycle paths of ``scan_en``, which they time
as a single-cycle input. The machine's memory was not logged over the
run.
