=============================================
Tile clock tree, routing and first sign-off
=============================================

The tile was taken from the committed placement (53,965 instances, 64.8%
of the core, setup -41.6 ps and hold -10.8 ps with ideal clocks) through
the clock tree, routing and ECO stages, streamed to GDS and signed off
once at stage ``5_eco``. The flow times SS and FF in one session and
keeps 20 ps of setup and 10 ps of hold in hand for flat timing at the
top. Figures are in ps.

Clock tree
==========

The tree has 490 buffers for 8,606 sinks, six levels and 18.0 mm of
wire. The builder gives a latency of 279.8 to 301.2 ps (21.4 ps of skew)
and a largest register slew of 40.0 ps. ``report_clock_skew`` reads about
200 ps because it pairs the clock gate ``u_seed_list.u_list_gate.u_icg``,
which the tree reaches 167 ps before its last register (CTS-0927), with a
register. On the routed and extracted tile the clock reaches the registers
at 274.5 to 297.4 ps at SS and at 124.3 to 137.9 ps at FF.

Causes and fixes
================

The first run used the committed stage scripts. Its clock tree stage met
both margins, and its route and ECO summaries showed setup met and hold
at 9.8 and 9.5 ps. Two faults lay behind those figures.

``extract_parasitics`` alone hands nothing to the timer, which takes the
extraction only from a SPEF. The route stage's summary was therefore read
on its global-route estimates, and the ECO repaired and reported on
placement estimates. Read from the extracted SPEF once for each corner,
the committed route stage had 9.3 ps of hold at FF. The route and ECO
stages now write the stage's SPEF and read it for each corner
(``flow/tau_tile/report.tcl``), the ECO repairs on ``4_route.spef``, and
the views of a routed stage read that stage's SPEF.

The route stage fills every free site with filler cells, and the ECO
repaired without removing them, so hold repair found no site for a buffer
and left FF hold under the 10 ps margin:

.. code-block:: text

   [WARNING EST-0328] no estimated parasitics. They are estimated from the placement now.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [WARNING RSZ-9913] No room was found in the rows for more hold cells.
   [WARNING DPL-0037] Use remove_fillers before detailed placement.

The ECO now removes the fillers before the repair and places them again
after detailed routing. It added 677 hold buffers and resized 41 cells,
and the router went from 42 violations to none in three iterations.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, first run
     - Hold, first run
     - Setup SS
     - TNS SS
     - Hold SS
     - Setup FF
     - Hold FF
     - Router violations
   * - clock tree (placement estimate)
     - 27.1
     - 10.0
     - 27.1
     - 0
     - 15.7
     - 213.1
     - 10.0
     - 
   * - route (extracted)
     - 34.1
     - 9.8
     - 38.6
     - 0
     - 20.8
     - 233.1
     - 9.3
     - 0
   * - ECO (extracted)
     - 35.6
     - 9.5
     - 38.6
     - 0
     - 27.1
     - 232.8
     - 11.1
     - 0
   * - sign-off, ``func``
     - 
     - 
     - 43.2
     - 0
     - 26.1
     - 339.3
     - 10.6
     - 0

The first run's figures are the worst over both corners, as its summary
gave them. The worst hold ends are scan-in pins of the mass units
(``u_pair_terms.g_unit[2].u_mass.pt_term[5]`` at FF), and the worst setup
path runs from ``u_seed_table.stream_pt[10]`` into
``u_pair_terms.g_unit[2].u_mass.pt_high_step[19]``.

GDS
===

``make tile-gds`` runs ``flow/stream_gds.py`` in KLayout's batch mode on
``5_eco.def``. It reads the DEF with the platform's ``asap7.lyt``, so pins
land on datatype 251 and their labels on datatype 2, as the decks read
them. The LEFs are named with full paths, and LEFs that lie beside the DEF
are not read, because the tile's own abstract there names the top cell.
Each cell's LEF drawing is replaced by the kit's GDS cell and kept as an
instance, and kit cells that no instance calls are dropped. The fill is
the flow's own, 145,850 filler cells placed by the ECO. The file is
written without time stamps, so the same DEF gives the same bytes, and
the stamp beside it follows the DEF, the script and the kit's files. The
tile streams to 88 MB with 232 cells in about 90 s.

Sign-off
========

``signoff run signoff/tau_tile.toml -D stage=5_eco --out
build/signoff/tau_tile`` took 46 minutes. It passed 27 checks, and six
were not applicable (frozen, macros, antenna, rebuilt, levels and faults).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - setup, ``func`` SS
     - 43.2
     - 0
   * - hold, ``func`` FF
     - 10.6
     - 0
   * - clock skew
     - 20.9
     - 
   * - port registers from the mean, SS
     - 8.9
     - 47.05
   * - clock-pin slew, TT
     - 27.8
     - 60
   * - static drop, VSS
     - 0.27 %
     - 1 %
   * - power
     - 13.08 mW
     - 
   * - router violations
     - 0
     - 0
   * - wire length
     - 294,675 um
     - 
   * - DRC markers judged
     - 0
     - 0
   * - mutants killed
     - 90 %
     - 

The run fails on ``record`` alone:

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for tau_tile: run once with --record, and commit it
   SIGNOFF FAIL tau_tile (not signed off): 27 passed; failed: record

The configuration had never been run with ``--record``, so the check has
no earlier figures to compare. This run was made without it.

Not checked
===========

The deck ran on 36 of the die's 140 windows of 10 um. Its 19,238 markers
there lie in 11 rules that stock blocks also break. In the margins around
the windows, which are not judged, it also marked ``GCUT.AUX.1``,
``M2.A.1``, ``M4.W.5`` and ``M5.W.5``. Most sit on a margin's edge, where
shapes are cut. The ``M4.W.5`` marker at (110.84, 39.52) is a router patch
of 32 by 24 nm beside a VIA34 of ``net1039``, and it is already present
after routing. Whether such patches occur in the unjudged windows was not
checked (``--seed`` draws other windows).

The ``rtl`` check rests 1,412 of its 25,871 compare points on 20,000
random cycles, and equivalence was compared with ``scan_en`` at 0 only.
Sign-off does not trace the scan chains. The kit has no antenna rules, and
``check_antennas`` found nothing on the routed tile. The drop is static,
with ideal supplies at the 23 M6 pin shapes of each net, and the power
leaves out glitches. The flow does not time the TT corner.
