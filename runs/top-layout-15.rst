=============================
Release 1.5 top hold buffers
=============================

Release 1.4's top held 7,348 hold buffers in its final netlist, above the
target of at most 7,163 (half of release 1.0's 14,327) that releases 1.1
to 1.3 met. Release 1.5 keeps release 1.4's RTL, constraints, tile and
the top's stages up to routing, and changes the top's ECO stage. This
record gives the cause, the change, the runs and the figures before and
after.

The check
=========

``make check-hold-buffers`` (``tests/hold_buffers.py``) counts the cell
instances named ``hold<N>``, as the layout's hold repair names them, in
the top's final netlist, and fails above 7,163, on a missing or
unreadable netlist and on a netlist with no cell instance. It is one of
the own checks that ``make signoff`` runs. On release 1.4's final
netlist (the build of run release-5) it fails::

    HOLD BUFFERS FAIL: 7,348 hold buffers among 61,244 cell instances in .../rel14-build/layout/batanghari_tau/5_eco.v, limit 7,163

Cause
=====

The figures in this section come from one-corner timer sessions at FF,
where hold binds, on the final top of release 1.4 (run clean-signoff-10)
and of release 1.3 rebuilt (run rebuild-13), with the flow's SDC and the
SPEF that ``flow/extract.tcl`` writes with the kit's via resistances, as
sign-off extracts. For every end with a hold buffer on its worst hold
path, the session gives the path's slack and its launch and capture clock
arrivals. The scripts were scratch scripts in the build folder and are
not kept.

What the buffers balance
------------------------

The last column estimates the hold delay that a path needs as the delay
of its hold buffers less the slack that it keeps above the 10 ps margin,
averaged over the ends of the group in release 1.4's layout.

.. list-table::
   :header-rows: 1

   * - Ends
     - Clock arrivals at FF
     - Buffers' delay, slack, delay needed (mean)
   * - 319 region input ports into the ingress units' port registers
     - input delay 0 from the early arrival of the reference register
       (for ``rgn1_data[29]``: 439.1 ps); the capture register on its
       late edge (510.0 ps), each with its 5% derate
     - 110.5 ps, 41.9 ps, 78.6 ps
   * - 100 tile outputs into the merge's capture registers
     - capture registers 101.9 ps after the tiles' ``clk`` pins
     - 48.5 ps, 59.0 ps, none
   * - 372 top registers into the tiles' lane and configuration inputs
       (``cand_own``, ``cand_west``, ``cand_east``, ``cfg_*``)
     - launched 80.1 ps after the tiles' pins, captured inside the tile
       with the insertion delay that its view gives
     - 25.6 ps, 54.7 ps, none
   * - 727 paths inside the ingress units
     - launch and capture 1.4 ps apart
     - 27.9 ps, 50.0 ps, none

Hold slack of the ends behind hold buffers, at FF, against the repair's
margin of 10 ps:

.. list-table::
   :header-rows: 1

   * - Layout
     - Ends
     - under 20 ps
     - 20 to 30 ps
     - 30 to 50 ps
     - 50 to 70 ps
     - 70 ps and more
   * - release 1.3 (rebuild-13)
     - 1,335
     - 0
     - 184
     - 527
     - 532
     - 92
   * - release 1.4 (clean-signoff-10)
     - 2,185
     - 3
     - 198
     - 709
     - 1,180
     - 95
   * - release 1.5 (development layout of commit 7cd27ab, whose files
       equal clean-signoff-12's)
     - 1,036
     - 257
     - 433
     - 169
     - 87
     - 90

Almost every buffered end of releases 1.3 and 1.4 kept 20 to 70 ps of
hold slack against the margin of 10 ps; on average only the region input
ports need hold delay on extracted wires. Release 1.4's layout buffered
850 more ends than release 1.3's, 648 of them left with 50 to 70 ps.

Why the repair put them in
--------------------------

- The repair adds buffers at ends that already meet the hold margin
  narrowly, as well as at ends that miss it. At release 1.4's ECO stage,
  on extracted wires, 28 ends were under the margin and the repair
  inserted 762 buffers. In a development run in which hold buffers had
  been taken off first, the same 28 ends took 2,005, and four ends
  probed before and after the call went from 12 to 20 ps to 32 to 64 ps.
- The clock and route stages repair on estimated wires, and the
  estimates move clock arrivals by different amounts. Release 1.4's
  final layout, estimated again from global routes, gave the 109 ends at
  the tiles' ``cand_own`` inputs a required time 35.7 ps later than on
  extraction (the tiles' ``clk`` pins with the views' hold checks) and
  an arrival only 18.7 ps later (the top's launching registers and the
  data), so they read 17 ps less hold slack (38.5 against 55.5 ps,
  mean). The route stage repaired on such estimates.
- At release 1.4's ECO stage, which reads an extraction without the cut
  layers' resistance, no hold buffer was taken off: its step for that
  takes buffers only off paths with less than 60 ps of setup at SS, and
  found none (release 1.3: 422).

The count rose from release 1.3 to 1.4 with the new layout's clock
arrivals: at FF the top's registers spread over 58.0 ps instead of 44.2
ps and its register groups came 3 to 6 ps later (run record *Release 1.4
top layout*), and 850 more ends were buffered; which estimate moved each
of them was not traced. In both releases most of the count is padding
that the extracted wires do not need.

The change
==========

The changes are in the top's ECO stage (``flow/batanghari_tau/eco.tcl``
and ``hold_recovery.tcl``); no other stage and no other file of the
layout changed.

- After the stage's repair, each run of hold buffers in series gives up,
  from its load end, as many buffers as the worst hold path through it
  leaves room for at SS and at FF, less the 10 ps margin and a 2 ps
  guard. Runs nearer the loads go first, and timing is updated after
  each run.
- The stage reads the route stage's extraction with the cut layers'
  resistance, as sign-off extracts (``4_route.rcx.spef``), in place of
  the flow's own. On the flow's own, the first development layout left
  an ingress-to-register-file scan path with 11 ps at the stage and
  0.9 ps at sign-off.
- A run through which any hold path between ``clk`` and ``axi_clk``
  passes keeps all its buffers. The hold slack of those paths is the
  offset between the two clock pins that the chip may leave (integration
  notes, Clocks). Run clean-signoff-11, without this rule, signed off
  with 2,845 hold buffers, but ``axi_clk`` could then be at most 12.8 ps
  late and 16.4 ps early at FF, against 51.8 and 18.8 ps in release 1.4.

Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Outcome
   * - development, step before the repair
     - the new step between the stage's buffer refit and its repair, on
       the flow's own extraction, release 1.4's routed top
     - 3,955 buffers off, 2,005 put back by the repair (28 ends under
       the margin); 4,636 hold buffers
   * - development, step after the repair
     - the step after the repair, flow's own extraction
     - 4,646 off, 2,702 hold buffers; sign-off timing alone (``--only
       parasitics,slack,clocks,electrical``): setup +93.8 ps at SS, hold
       +0.9 ps at FF, all four checks passed
   * - development, step after the repair, sign-off's extraction
     - commit ebd13b3
     - 4,542 off, 2,845 hold buffers; sign-off timing alone (``--only
       parasitics,slack``): setup +93.8 ps, hold +11.8 ps at FF. Own
       checks on it: flat timing, views, scan, hold buffers and
       ``report-paths`` passed
   * - clean-signoff-11
     - ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, new checkout,
       empty build folder, commit ebd13b3, 5,387 s
     - tile SIGNOFF PASS (27), top SIGNOFF PASS (29), every own check
       passed; 2,845 hold buffers, setup +93.8 ps, hold +11.8 ps, 183.2
       mW; ``axi_clk`` may be 12.8 ps late and 16.4 ps early at FF. Its
       release run was stopped when that was read.
   * - development, paths between the clocks kept
     - commit 7cd27ab
     - 4,116 off, 525 kept on paths between the clocks, 3,271 hold
       buffers; sign-off timing alone: setup +83.6 ps, hold +11.9 ps;
       ``axi_clk`` may be 52.1 ps late and 26.6 ps early at FF
   * - clean-signoff-12
     - ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, new checkout,
       empty build folder, commit 7cd27ab, 5,582 s
     - tile SIGNOFF PASS (27), top SIGNOFF PASS (29), every own check
       passed (``check-hold-buffers``: 3,271); setup +83.6 ps, hold
       +11.9 ps, 183.2 mW
   * - release-6
     - ``signoff run --release`` for both levels on that build at commit
       24253ba
     - SIGNOFF PASS, tile 28 and top 30 checks, nothing open, the record's 16 figures equal at each

CI (``.ci/run``) passed on the release commit b6ba640 in a new checkout
with an empty build folder and an empty home folder: 15 steps in 930 s.

The development layouts were made in the working checkout from release
1.4's routed top (the stages before the ECO stage are unchanged), at 8
threads; clean-signoff-12 gives the same layout as the last of them
(the handoff files are byte-equal).

Before and after
================

Hold buffers by the first pin that each chain reaches which is not
another hold buffer (final netlists):

.. list-table::
   :header-rows: 1

   * - Ending at
     - 1.4 (clean-signoff-10)
     - 1.5 (development layout of commit 7cd27ab)
   * - ingress registers' data inputs (2,202 at the port registers in
       1.5)
     - 3,115
     - 2,202
   * - other ingress inputs
     - 1,031
     - 198
   * - merge capture registers
     - 771
     - 106
   * - tiles' inputs
     - 650
     - 0
   * - rest of the merge
     - 550
     - 131
   * - register file
     - 374
     - 332
   * - AXI slave
     - 195
     - 177
   * - scan lockup latches
     - 157
     - 36
   * - elsewhere
     - 505
     - 89
   * - all
     - 7,348
     - 3,271

Figures of the top, runs clean-signoff-10 and clean-signoff-12:

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-signoff-10 (1.4)
     - clean-signoff-12 (1.5)
   * - hold buffers
     - 7,348
     - 3,271
   * - setup at SS, hold at FF (sign-off)
     - +84.4 ps, +11.7 ps
     - +83.6 ps, +11.9 ps
   * - ``clk`` to port registers, SS late, inputs and outputs
     - 685.9 ps, 688.3 ps
     - 685.9 ps, 688.2 ps
   * - port registers from the mean, clock skew
     - 35.7 ps, 102.8 ps
     - 35.5 ps, 102.5 ps
   * - tiles' ``clk`` pins, SS late
     - 1.7 ps
     - 1.8 ps
   * - cell area, power (clock tree)
     - 10,661.8 um², 183.6 mW (8.3 mW)
     - 10,331.7 um², 183.2 mW (8.3 mW)
   * - flat timing, setup and hold
     - +8.0 ps, +11.0 ps
     - +8.0 ps, +7.0 ps
   * - paths between ``clk`` and ``axi_clk``, worst setup and hold, SS
     - +84.4 and +135.8 ps into ``axi_clk``, +142.1 and +50.0 ps into
       ``clk``
     - +83.6 and +120.8 ps into ``axi_clk``, +87.1 and +71.1 ps into
       ``clk``
   * - the same at FF
     - +296.8 and +51.8 ps into ``axi_clk``, +284.5 and +18.8 ps into
       ``clk``
     - +296.5 and +52.1 ps into ``axi_clk``, +257.3 and +26.6 ps into
       ``clk``
   * - ``axi_clk`` pin against ``clk``, over SS and FF
     - 51.8 ps late, 18.8 ps early
     - 52.1 ps late, 26.6 ps early
   * - ``scan_en`` in shift: window at SS, hold slack at FF
     - 1,500.2 ps, +57.6 ps
     - 1,496.9 ps, +74.1 ps

The tile's nine files and the top's SDCs and LEF abstract are release
1.4's byte for byte, and the scan chains are release 1.4's.

Not checked
===========

- The removal times a net that it joins without its routed wire; the
  stage's extraction and sign-off time the result as routed, and no
  separate check compares the two.
- The clock and route stages still pad ends that meet hold; those
  buffers take space and wire until the ECO stage takes them off.
- The hold delay that each group needs is estimated from the buffers'
  delay and the slack above the margin; it assumes that the slack falls
  by each buffer's own delay when it comes off.
