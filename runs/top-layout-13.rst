=========================
Release 1.3 top layout
=========================

Release 1.3 lays the top out afresh from the RTL that carries the event
number and ``EVENT_COUNT``, with the flow of main on release 1.1's
outline, floorplan and clock structure, and balances the tiles' ``clk``
pins. The tile is not touched.

Fold
====

The RTL, model and bench patches of release 1.2 were applied to
``rtl/``, ``model/`` and ``tb/`` (commit e8a2d81). ``rtl/`` was then
compared with release 1.2's patched copy, made from tag ``v1.2`` by
applying its three patches to a clean export::

    $ diff -r <release 1.2 patched copy>/rtl rtl && echo RTL-EQUAL
    RTL-EQUAL

The model writes the top's vectors into ``tests/cases/top``. Every file
there equals the former ``tests/cases/top_eco`` file below its first
line, the generator's header, which no longer names a patch. The tile's
vectors did not change. The model's unit tests pass (13 tests).

Cause of the tiles' spread
==========================

On release 1.1's routed top (the layout of releases 1.1 and 1.2) the
tiles' ``clk`` pins arrive at SS, late edge, flow extraction:

.. list-table::
   :header-rows: 1

   * - Tile
     - Arrival (ps)
     - Last tree buffers and wire to the pin
   * - 0, 1
     - 580.9, 582.6
     - one ``BUFx8`` at x = 160 um drives both pins (tile 0's at 71 um,
       tile 1's at 214 um); 42 ps from its output to tile 0's pin
   * - 5
     - 573.7
     - its last buffer stands at the north edge (y = 193 um), about 100
       um from the pin on the tile's south edge; 43 ps of wire
   * - 2, 3, 4, 6, 7
     - 552.5 to 555.4
     - buffers within a few um of the pins

The tree builder takes the tile pins as sinks of the register tree with
the tiles' insertion delay from their views, and the last wire to a
pin, estimated at the clock stage, routes slower than estimated where it
is long. ``make report-paths`` with the 15 ps check below fails on this
layout:

::

    Error: paths.tcl, 493 paths: the tiles' clk pins spread over 30.0 ps, more than 15 ps

Runs
====

Every run below is a clock, route and ECO stage from the same placement
(commit e8a2d81's RTL, 8 threads), judged on the flow's own extraction
unless stated. A run of the three stages takes about two minutes.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Tile pins, SS late (ps)
     - Flow setup, hold (ps)
     - Outcome
   * - clock-13a
     - release 1.1's clock script on the folded RTL
     - 258 to 279 at the clock stage (tiles 4, 6 and 7 one level
       higher)
     - +47.3, +9.3 (clock stage)
     - the same cause: sinks at different depths
   * - clock-13b
     - a leaf buffer beside each pin, tapped on the tree net within 60
       um nearest the tiles' median
     - 533.6 to 565.5 at the clock stage; taps missed by up to 17.5 ps
     - 
     - dropped: the nets near a pin are about 20 ps a level apart
   * - layout-13d
     - the tiles' own binary tree from the trunk's end
     - 529.3 to 530.9 at the clock stage, 524.3 to 551.3 routed
     - +32.3, +12.6
     - the east half's wires picked up more coupling (the repeater net
       26.6 against 18.9 fF); tiles 4 and 5 late
   * - layout-13e
     - the ECO stage sizes the tree below the root
     - 543.7 to 550.8
     - +22.1, +12.6
     - all tiles later; the tiles' scan outputs into the lockup latches
       carried six to eight hold buffers each and became the worst
       paths
   * - layout-13f
     - sizing holds the latest pin
     - 542.7 to 548.0
     - +22.8, +12.6
     - lockup paths still worst
   * - layout-13g
     - hold buffers taken off paths with less than 60 ps of setup (260),
       the repair puts back what the extracted wires need
     - 543.1 to 549.2
     - +61.0, +12.6
     - 6,317 hold buffers
   * - layout-13h
     - the tree's nets take the trunk's double-spacing rule
     - 10.8 before sizing, 512.4 to 515.7 after (3.3)
     - +62.2, +12.0
     - development sign-off dev13: SIGNOFF PASS, setup +58.5 ps, hold
       +12.0 ps, 183.7 mW; on sign-off's extraction the pins spread
       542.5 to 558.6 ps (16.1)
   * - layout-13i
     - sizing in an OpenROAD session on an extraction with the kit's via
       resistances, applied by the ECO stage
     - 554.4 to 556.8 on that extraction (2.4), 513.7 to 524.8 on the
       flow's (11.1)
     - +63.6, +12.0
     - 6,172 hold buffers; its abstract had 459 of 739 pin shapes
       elsewhere than release 1.2's, since the pin placer ran on the new
       netlist
   * - layout-13j
     - pins placed from a table of release 1.2's pins
     - 536.1 to 539.4 in the worst-path report (3.3)
     - +60.0, +12.4
     - every pin equal to release 1.2's; 5,737 hold buffers (422 taken
       off and put back as needed); every own check passes
   * - clean-signoff-8
     - ``make signoff`` in a new checkout on commit d5b7cfb
     - 
     - 
     - stopped: the tile passed, the top failed electrical
       (``port_buffers``: ``s_axi_rdata`` 16, 22, 26, 28 and 30 leave a
       ``NAND2`` with no buffer, which the pin placer's places had hidden)
   * - layout-13k
     - the ECO stage buffers outputs that a gate other than a buffer,
       inverter or register drives (11 outputs)
     - 536.1 to 539.4 (3.3)
     - +60.0, +12.4
     - partial sign-off passes electrical, slack and clocks; the release
       layout

The flow's extraction takes vias as shorts. Extracted again in OpenROAD
from the same DEF, the layout of run layout-13h gave 523.0 to 541.3 ps
without via resistances and 542.5 to 558.6 ps with them, equal to the
sign-off run's figures, so the laypnr extraction and OpenROAD's differ
on these branches beyond the vias.

Review
======

The clock stage's change was read before its sign-off by an engineer
who had no part in it (design review C9). Its findings and what became
of them:

- The tree's nets had no non-default rule while every other clock net
  had one. Fixed in run layout-13h.
- The long nets reached 81 to 101 ps of slew at SS. With the rule they
  are 55 to 83 ps, within the cells' limits; the nets were not split.
- The target was not checked again on extracted wires. The sizing now
  holds the latest pin on the sign-off-like extraction; the tiles'
  offset against the top's registers is what the sign-off's setup and
  hold include.
- The tree was not ``dont_touch``. It is, outside the sizing.

Not done
========

- The tree's internal nets keep slews up to 83 ps at SS, which makes the
  branch delays depend on the extraction; the pins are balanced on the
  sign-off-like extraction, not at TT.
- The tiles' pins share only the trunk with the top's registers, so the
  paths between them get less clock reconvergence credit than under the
  tree builder.

Release runs
============

Run clean-signoff-9 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
in a new checkout with an empty build folder on commit 0954109 (85.6
minutes, nothing else running). It synthesized and laid out both
levels, wrote the views, and gave SIGNOFF PASS for the tile (27 checks)
and the top (29 checks, release 1.3's goals among them); every own
check passed. The tile's nine files have the SHA-256 of release 1.2's.
Its top lines::

    SIGNOFF PASS tau_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS batanghari_tau: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    tile clk pins, late edge: 539.0 539.4 537.0 538.2 536.3 536.1 536.8 537.7 ps, spread 3.3 ps

On the flow's own extraction the same pins lie 496.8 to 505.2 ps apart
(8.4 ps).

Run release-4 is ``signoff run --release`` for both levels on that build
at commit 35086ec, the build commit with the record: SIGNOFF PASS, tile
28 and top 30 checks, nothing open, the record's 16 figures equal at
each.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure (top)
     - Release 1.2, clean-signoff-7
     - Release 1.3, clean-signoff-9
   * - sign-off
     - SIGNOFF PASS, ECO configuration with its frozen table
     - SIGNOFF PASS, the top's own configuration with its goals
   * - setup at SS, hold at FF
     - +66.8, +11.9 ps
     - +62.3, +11.9 ps
   * - ``clk`` insertion at the port registers, SS, late edge (inputs,
       outputs)
     - 759.8, 761.9 ps
     - 679.0, 688.4 ps
   * - port registers from their clock's mean (bar 47.1 ps)
     - 15.0 ps
     - 26.4 ps
   * - clock skew, clock slew at TT
     - 102.9 ps, 41.7 ps
     - 94.4 ps, 21.4 ps
   * - tiles' ``clk`` pins, SS late, max minus min
     - 30.0 ps
     - 3.3 ps
   * - hold buffers in the final netlist
     - 6,415
     - 5,737
   * - power at TT, clock tree
     - 183.9 mW, 8.6 mW
     - 183.8 mW, 8.6 mW
   * - static drop
     - 0.97%
     - 0.97%
   * - flat timing, setup and hold
     - +8.0, +11.0 ps
     - +8.0, +8.9 ps
   * - cell area of the top's own cells
     - 10,782.9 um²
     - 10,517.3 um²
   * - scan chains
     - 5,326 to 5,375 flip-flops
     - 5,335 to 5,362 flip-flops
   * - pins of the abstract
     - release 1.1's
     - release 1.2's (= 1.1's)

The port registers lie further from their clock's mean than in release
1.2 (26.4 against 15.0 ps), within the sign-off bar; the fresh tree was
not trimmed for them. Flat hold fell to +8.9 ps at the top level,
inside the tiles it stays +11.0 ps.

CI
==

``.ci/run`` on release commit 00974a0, in a new checkout with an empty
build folder and an empty home folder: 15 steps passed in 923 s (four
lanes; the longest, the top bench with its mutants).
