=======================================
Clock insertion delay, release 1.1
=======================================

Release 1.0 reached the top's port registers 1,046.8 ps after the ``clk``
pin at SS (late edge, ``make check-views``), more than a period, and the
top's final netlist held 14,327 hold buffers. This record covers the
layout runs that changed the clock structure for release 1.1, failed
ones included, and compares the release run with run clean-signoff-3.
Each run rebuilt the top's clock, route and ECO stages (and the tile's,
where said) in a few minutes. Figures marked *flow* come from the
flow's own extraction and stage summaries, midway between the early and
late edges, and figures marked *late* from ``make check-views``.

Where the delay went
====================

``make report-paths`` splits the ``clk`` path of every port register
and tile clock pin into the placed trunk, the tree's distribution from
the middle, clock gates with their own trees, and the leaf buffer. On
release 1.0 at SS (flow, midway):

.. list-table::
   :header-rows: 1

   * - Sinks
     - Trunk
     - Distribution
     - Gate
     - Leaf
     - Total
     - Levels
   * - ``clk`` port registers (390)
     - 413.9
     - 555.8
     - 0.8
     - 44.1
     - 1,014.6
     - 18.6
   * - tile ``clk`` pins (8)
     - 413.9
     - 323.7
     - 0
     - 47.4
     - 785.0
     - 12.9

The trunk ran from the pin up to the north band, east to the middle and
down to the root, with its first buffer 190 um from the pin: 414 ps, of
which the first stage took 123 ps. Each RVT ``BUFx12`` stage of 95 um
took 58 ps (48 ps of cell). The tiles' own tree added about 240 ps, so
the top's registers were balanced to the tile pins plus that, and the
distribution to them carries some ten levels of padding.

Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - ``clk`` mean, SS, flow
     - Late, SS
     - Hold buffers
     - Result
   * - clean-signoff-3
     - release 1.0
     - 1,014.7
     - 1,046.8
     - 14,327
     - 
   * - clock-1
     - SLVT trees, trunk from a buffer at the pin straight along the
       channel under the tiles, scan re-stitched by clock leaf
     - 772.0
     - 821.2
     - 9,612
     - kept; hold buffers at scan inputs fell from about 8,000 to 800
   * - clock-2
     - SRAM leaves tapped 7% ahead of their writing registers
     - 767.0
     - 
     - 6,069
     - kept; SRAM input hold buffers fell by about 3,500
   * - clock-3
     - tile's tree in SLVT (tile insertion from about 240 to 175 ps), top
       laid out again on the new views
     - 728.8
     - 780.4
     - 5,787
     - kept; ``make check-views`` failed on 3 AXI setup figures
   * - clock-4
     - trunk and ``axi_clk`` line on a rule of double width and spacing
     - 733.4
     - 
     - 6,419
     - dropped; 5 ps slower, and ``axi_clk`` 66 ps late once routed
   * - clock-5
     - ECO removes ``axi_clk`` delay cells on the extracted wires
     - 733.4
     - 
     - 6,366
     - kept; offset from +65.7 to -2.4 ps at SS
   * - clock-6
     - clock-5 without the wide rule
     - 729.1
     - 
     - 5,836
     - baseline for the trunk spacing
   * - clock-7
     - trunk and line stages of 190 um
     - 713.2
     - 
     - 8,050
     - dropped; ``axi_clk`` 38 ps late at SS and 29 ps early at FF after
       the ECO, and 2,200 more hold buffers
   * - clock-8
     - trunk and line stages of 114 um
     - 706.3
     - 756.9
     - 6,637
     - kept; ``make check-views`` failed on 4 AXI setup figures
   * - clock-9
     - ECO buffers the six outputs that also feed logic inside
     - 706.3
     - 756.9
     - 6,637
     - kept; ``make check-views`` passes

Run clock-1 kept the tile as it was. Its scan re-stitch took the hops
between clock leaves from 11,190 to 1,107; a hop inside one leaf took 9
hold buffers in 5,263 on release 1.0. The SRAM input paths then carried
most of what was left: on the nearest register leaf an SRAM was clocked
up to 77 ps after its writing queue registers at FF, against its 50 ps
of hold. Run clock-2 moved each SRAM to a tree net ahead of them.

In run clock-3 the views check failed at SS on ``s_axi_awaddr[9]``,
``s_axi_araddr[9]`` and ``s_axi_rready``, the view asking up to 7.2 ps
more setup than the layout (limit 5.6 ps). The model writer times the
inner paths with every output at the largest load of its tables, and
``s_axi_awready`` also drives the AO32 that ``s_axi_awaddr[9]`` enters,
whose output slew then rose from 23 to 40 ps. Timing the layout with 169
fF on ``s_axi_awready`` gave the model's figure within 0.02 ps. Run
clock-9 gives the six such outputs a buffer of their own, and every
group then agrees within 2.1 ps.

The ``axi_clk`` trim in the clock stage rests on placement estimates.
Once routed, the tree came out faster than its global routes foretold
(by up to 89 ps at the register block) and the ``axi_clk`` line less so,
which left ``axi_clk`` 46 to 66 ps late at SS. The ECO now removes delay
cells by the extracted offsets, two in the release layout, which left
+8.9 ps at SS and -6.2 ps at FF (flow).

Release 1.1
===========

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on commit e81549f
in a new checkout with an empty build folder (run clean-signoff-4, 94
minutes, exit 0). Its layouts are bit for bit those of run clock-9. It
gave SIGNOFF PASS on the tile (27 checks) and the top (29), and every
check of the project's own passed: floorplan and SLVT, four-state and
random resets, the scan shift through 16 chains a level, flat timing,
the claim loop and the models against the layout. ``signoff run
--release`` then ran at both levels on that build with the record of
commit 7ae3954 (run release-2): SIGNOFF PASS with 28 checks in the tile
and 30 in the top, nothing open, and the record's 16 figures equal at
each level.

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-signoff-3 (1.0)
     - clean-signoff-4 (1.1)
   * - ``clk`` insertion to the port registers, SS, late, mean (flow)
     - 1,046.8 ps
     - 756.9 ps (outputs 756.2)
   * - the same at TT and FF, with spread (flow)
     - 774.6 (31.0) and 610.9 (30.5) ps
     - 598.2 (22.8) and 510.5 (20.2) ps
   * - mean ``clk`` arrival of the registers, SS, TT, FF, midway (sign-off)
     - 
     - 730.8, 581.0 and 498.6 ps
   * - setup slack at SS, top (sign-off)
     - +11.1 ps
     - +68.3 ps
   * - hold slack at FF, top (sign-off)
     - +12.2 ps
     - +11.9 ps
   * - hold buffers in the top's final netlist
     - 14,327
     - 6,637
   * - hold buffers in the tile's final netlist
     - 2,680
     - 2,212
   * - top power, workload at TT (top's clock tree)
     - 185.3 mW (8.1 mW)
     - 184.5 mW (8.6 mW)
   * - tile power (its clock tree)
     - 13.05 mW (2.74 mW)
     - 12.94 mW (2.68 mW)
   * - clock skew, top (sign-off)
     - 121.8 ps
     - 102.2 ps
   * - port registers from their clock's mean, worst (sign-off)
     - 19.5 ps
     - 14.8 ps
   * - clock slew at register pins, TT, top and tile (sign-off)
     - 25.9 and 27.8 ps
     - 24.1 and 30.9 ps
   * - SRAM clock pin slew, worst, SS (flow)
     - 78.8 ps
     - 33.0 ps
   * - tile setup and hold (sign-off)
     - +43.2 and +10.6 ps
     - +38.5 and +10.9 ps
   * - flat timing, setup and hold (layout tool)
     - +2.8 and +11.1 ps
     - +8.0 and +11.0 ps
   * - claim arbiter loop, routed slack at SS
     - +165.4 ps
     - +139.3 ps
   * - SLVT share, tile and top
     - 14.9% and 6.9%
     - 14.4% and 8.6%
   * - static drop, tile and top
     - 0.27% and 0.97%
     - 0.23% and 0.97%

Hold buffers are the instances that hold repair names ``hold*``, counted
in the final DEF; the stage summaries now count them. On release 1.0
the clock stage added 5,728, the route stage 4,483 and the ECO 4,116.

The top's worst setup paths run from ``scan_in`` to the first scan
flip-flop of each chain (+68.3 ps at SS), ahead of the region inputs. The
flat timing's worst path, ``u_strip_builder.strip_pt[2]`` to
``u_classifier.u_hypotheses.g_strip[0].u_seed_strip.u_mass.pt_low_step[14]``
inside every tile, has +8.0 ps in the layout tool's timer and +41.9 ps in
OpenROAD's on the tile alone with the same SPEF (a session of
``report_checks`` on the tile's final DEF and SPEF with the ``func`` SDC
at SS). The tile's sign-off gives its worst setup +38.5 ps. A flat
session in OpenROAD, with the flat-timing script, was stopped after 30
minutes in 13 GB to leave memory to the release run; it had read the
tile boundaries with 1,256 drivers only partly annotated.

Not run: a flat OpenROAD timing to completion, and sign-off's own late
edge at the port registers, which it does not report (the late figure
of 767 ps at SS is the midway mean with the 5% derate).

