==========================================
Closure and release 1.0 sign-off
==========================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` was run on commit
c696c87 in a new checkout whose build folder was empty (run
clean-signoff-3). Both levels gave SIGNOFF PASS with the goal on
``die_area_um2``, every own check passed, ``runs/signoff.csv`` was
written, and make ended with status 0. ``signoff run --release`` then ran
at both levels on the same build folder (run release-1), recorded below.

The first call of the run passed ``--release`` and ``--record`` together,
which the sign-off command refuses (``SIGNOFF ERROR: CI and releases
compare figures with the record; write it in a run of your own``). That
call had synthesized and laid out both levels and written the hand-off
views. make was called again in the same checkout with ``--record``
alone, found every stage current by its content stamps, and ran the two
sign-off runs and the project's checks.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - synthesis, both levels
     - under 1 min
     - 49,985 tile cells, 45,739 top cells with the tiles as black boxes
   * - tile layout to GDS, LEF and views
     - 2 min
     - the DEF of the ECO stage equals, byte for byte, the tile of
       clean-signoff-2
   * - top layout to GDS, LEF and views
     - 4 min
     - the DEF of the ECO stage equals, byte for byte, the one built
       while the clock and ECO changes were tried
   * - ``signoff run -j 8 --record signoff/tau_tile.toml``
     - 11 min
     - SIGNOFF PASS, 27 checks passed
   * - ``signoff run -j 8 --record signoff/batanghari_tau.toml``
     - 51 min
     - SIGNOFF PASS, 29 checks passed
   * - the project's checks
     - 2 min
     - all passed
   * - the worst-path report
     - 8 min
     - written
   * - both calls
     - 79 min
     - 

The step times are read from the dates of the files that each step wrote.
The ``record`` check is not applicable in a run that writes the record,
which is why each level counts one check fewer than in clean-signoff-2.
The log lines of both runs are in ``excerpts/tau_tile.signoff-5.txt`` and
``excerpts/batanghari_tau.signoff-5.txt``.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3015 s
           note: the deck ran on 460 of the die's 2300 windows; --seed draws others
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS batanghari_tau: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

What changed since clean-signoff-2
==================================

The RTL of the top changed twice, each time for a failing case of the
second review of the plan: an ingress no longer keeps its framing over a
core reset (B2), and the register file refuses a transfer from the first
edge that samples ``rst_n`` low (B5). The tile's RTL did not change. The
top's clock script gives each SRAM clock pin a leaf buffer of its own,
and the top's ECO reads its constraints after the extracted wires and
aims 20 ps of setup. The benches gained the dense events, the mid-event
resets, the exact ``rst_n`` sweeps of ``reset_axi``, the merge buffer
count at each merge reset, and the derived ``bursts`` spacing.

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-signoff-2
     - clean-signoff-3
   * - top setup slack, SS
     - +15.0 ps
     - +11.1 ps
   * - top hold slack, FF
     - +10.8 ps
     - +12.2 ps
   * - top clock slew at register pins, TT (bar 60 ps)
     - 58.6 ps
     - 25.9 ps
   * - top clock skew
     - 111.7 ps
     - 121.8 ps
   * - top port registers from their mean, SS (bar 47.05 ps)
     - 31.0 ps
     - 19.5 ps
   * - top power, workload at TT
     - 185.9 mW
     - 185.3 mW
   * - top static drop, worst rail
     - 0.97%
     - 0.97%
   * - top cells, synthesized / placed
     - 46,064 / 71,721
     - 45,739 / 67,562
   * - top line and branch coverage
     - 99.3% and 97.0%
     - 99.3% and 97.0%
   * - top mutants, all and control (survivors)
     - 96.7% and 95% (28, 93)
     - 96.7% and 95% (28, 93)
   * - tile power, workload at TT
     - 13.08 mW
     - 13.05 mW
   * - die area, tile and top (goals 12,960 and 228,300 um²)
     - 12,955 and 228,256 um²
     - 12,955 and 228,256 um²

Every tile figure other than power equals clean-signoff-2's: setup +43.2
ps at SS, hold +10.6 ps at FF, static drop 0.27%, clock skew 20.9 ps,
slew 27.8 ps, coverage 99.6% and 98.8%, mutants 96.7% and 90% with
survivors 26, 103 and 110. The tile's power moved because its ``workload``
run now ends with the dense events. The top's survivors 28 and 93 are the
same mutations as before (a bit of the φ sum in merge node 4, and the
reset term of a tile store slot's clock gate), with the reasons given in
the run record *Second whole sign-off runs, both levels*.

Why the top's setup moved
-------------------------

The rebuild with the SRAM leaf buffers and the ingress change gave +30.1
ps at SS. With the register file change as well, sign-off read -5.3 ps on
the inputs of regions 6 and 7 while the flow's own report read +10.9 ps.
The port delays count from the register nearest the mean clock arrival,
and the ECO picked that register before it read the route stage's SPEF,
so its repair and its report judged the region inputs against another
reference than sign-off. With the constraints read after the SPEF the
repair took out spare hold buffers on those inputs (sign-off +1.6 ps), and
a setup aim of 20 ps in place of 10 covers the 9 ps by which sign-off's
extraction reads those inputs slower than the flow's. The worst paths are
now the region inputs of regions 6 and 7, each behind nine to eleven hold
buffers (run record *Worst paths and clock arrivals*).

Figures within 5% of their bar
==============================

Read from the reports of both levels. Slacks, whose bar is 0, are listed
where they are under 5% of the clock period (47 ps).

.. list-table::
   :header-rows: 1

   * - Level
     - Figure
     - Value
     - Bar
   * - both
     - event interval
     - 24 cycles
     - at most 24
   * - both
     - ``die_area_um2``
     - 12,955 and 228,256 um²
     - at most 12,960 and 228,300
   * - tile
     - tile latency
     - 57 cycles
     - at most 60
   * - top
     - block latency
     - 80 cycles
     - at most 84
   * - top
     - bench runs
     - 12
     - at most 12
   * - tile
     - setup slack at SS
     - +43.2 ps
     - not negative
   * - both
     - hold slack at FF (and at SS, TT)
     - +10.6 and +12.2 ps
     - not negative
   * - top
     - setup slack at SS
     - +11.1 ps
     - not negative
   * - top
     - minimum period of the tiles' clock pins at SS
     - +38.6 ps
     - not negative
   * - top
     - output hold at FF (``s_axi_bresp``)
     - +34.8 ps
     - not negative

The interval, the outline and the bench count sit on their bars by
design: the interval is the specification's rate, the outline is the one
reported at RTL freeze, and the sign-off command takes at most 12 runs a
level. The clock slew, which was within 2.4% of its bar, now has 34 ps in
hand. The SRAM clock pin of region 7 sits on a BUFx4, the size of the
register leaf that it was copied from, and reads 78.8 ps of slew at SS in
the worst-path report. The sign-off slew check counts register clock pins
and passed, and the SRAM's own transition limit passed under
``electrical``. A next run would give the SRAM buffers at least BUFx8.

Checks of the project
=====================

``layout-check``, ``check-reset-x``, ``check-reset-random``,
``check-scan``, ``check-flat-timing``, ``check-claim-loop`` and
``check-views`` passed, and ``report-paths`` wrote its report. The
floorplan check's macro orientation item passed on all 16 macros.

.. code-block:: text

   mode   corner  setup_ps   hold_ps  hold_tiles_ps  hold_boundary_ps  unannotated  run_s  memory_mb  verdict
   func   ss           2.8      22.7           27.1              39.4            0     14       2643  pass
   func   ff         227.2      11.1           11.1              21.9            0     14       2649  pass
   shift  ss        1584.7      22.7           27.1              39.4            0     12       2641  pass
   shift  ff        1756.7      11.1           11.1              21.9            0     13       2637  pass
   flat timing: 4 passed, 0 failed

The flat timing script runs in the layout tool, which reads some paths
more pessimistically than sign-off when ``scan_en`` is held by case
analysis (``tools/README.rst``), so its setup of +2.8 ps is lower than
either level's sign-off figure. The scan shift passed through all 16
chains of both levels (666 and 5,470 cycles). The claim arbiter loop has
+165.4 ps at SS (claimed[8] to claimed[13], 11 levels of logic, 24
registers). The timing models agree with the layout within 5.2 ps for
every port group and corner, where the limit there was 12.7 ps.

Release run
===========

``signoff run -j 8 --release`` ran at both levels on the build folder of
clean-signoff-3, in its checkout brought to commit b981700, which adds
only documents and the sign-off record to c696c87 (run release-1). The
release bars judge every check, compare every recorded figure with
``runs/signoff.csv``, and fail on any open item. ``signoff/pending`` is
empty.

.. list-table::
   :header-rows: 1

   * - Level
     - Time
     - Result
   * - tile
     - 14 min
     - SIGNOFF PASS, 28 checks passed, ``record`` 16 of 16 figures equal
   * - top
     - 52 min
     - SIGNOFF PASS, 30 checks passed, ``record`` 16 of 16 figures equal

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3137 s
           note: the deck ran on 460 of the die's 2300 windows; --seed draws others
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS batanghari_tau: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The log lines are in ``excerpts/tau_tile.release-1.txt`` and
``excerpts/batanghari_tau.release-1.txt``. The mutant draws, coverage and
every figure equal those of clean-signoff-3.

What this run leaves open
=========================

DRC is judged on sampled windows, static drop uses ideal supplies at the
M9 straps, the SRAM has typical-only views, and equivalence holds
``scan_en`` at 0. The machine's memory was not logged over the run.
