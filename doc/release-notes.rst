=================================
batanghari-tau: release notes
=================================

Release 1.5
===========

Release 1.5 is the hardened block at commit b6ba640, tagged ``v1.5``. It
keeps release 1.4's function, RTL, constraints and tile, and lays the
top's ECO stage out again so that the top's final netlist holds 3,271
hold buffers, under the target of at most 7,163 that release 1.4 missed.
Its layouts, views and figures come from run clean-signoff-12, a ``make
signoff`` in a new checkout with an empty build folder on commit 7cd27ab
(SIGNOFF PASS with 27 checks in the tile and 29 in the top, every check of
the project's own passed), followed by ``signoff run --release`` on that build for
both levels at commit 24253ba (run release-6: SIGNOFF PASS, tile 28 and top 30 checks, nothing open, the record's 16 figures equal at each). The commits
after 7cd27ab change only documents and the sign-off record. CI passed
on the release commit in 930 s (15 steps), from an empty build folder and
an empty home folder.

Changes
-------

- The top's ECO stage takes off, after its hold repair, every hold
  buffer that the worst hold path through it does not need at SS and FF,
  and keeps those on paths between ``clk`` and ``axi_clk``. It now reads
  the route stage's extraction with the cut layers' resistance, as
  sign-off extracts. Hold buffers: 7,348 to 3,271 (run record *Release
  1.5 top hold buffers*).
- ``make check-hold-buffers`` fails when the top's final netlist holds
  more than 7,163 hold buffers; it fails on release 1.4's netlist.
- The top's GDS, netlist, SPEF and timing models are new; its outline,
  pins, LEF abstract, SDCs and layout up to the ECO stage (floorplan,
  placement, clock tree and routing) are release 1.4's. The scan chains are release 1.4's (16 chains of 5,331
  to 5,362 flip-flops).
- The tile is not touched: its nine files are release 1.4's byte for
  byte.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Top 1.5
     - Top 1.4
   * - sign-off (runs clean-signoff-12 and clean-signoff-10)
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - setup slack at SS, 941 ps
     - +83.6 ps
     - +84.4 ps
   * - hold slack at FF
     - +11.9 ps
     - +11.7 ps
   * - hold buffers in the final netlist (target at most 7,163)
     - 3,271
     - 7,348
   * - ``clk`` insertion delay to the port registers, SS, late edge
       (inputs, outputs)
     - 685.9 ps, 688.2 ps
     - 685.9 ps, 688.3 ps
   * - port registers from their clock's mean (bar 47.1 ps)
     - 35.5 ps
     - 35.7 ps
   * - tiles' ``clk`` pins, SS, late edge, max minus min
     - 1.8 ps
     - 1.7 ps
   * - ``axi_clk`` pin against ``clk``, over SS and FF
     - at most 52.1 ps late, 26.6 ps early
     - at most 51.8 ps late, 18.8 ps early
   * - clock slew at register pins, TT (limit 60 ps)
     - 22.9 ps
     - 23.7 ps
   * - cell area
     - 10,331.7 um²
     - 10,661.8 um²
   * - power, workload at TT (clock tree)
     - 183.2 mW (8.3 mW)
     - 183.6 mW (8.3 mW)
   * - static drop, worst rail (limit)
     - 0.97% (2%)
     - 0.97% (2%)
   * - flat timing across the hierarchy, setup and hold
     - +8.0 ps, +7.0 ps
     - +8.0 ps, +11.0 ps
   * - ``scan_en`` in shift at SS: window, spare of 4,000 ps
     - 1,496.9 ps, 2,503.1 ps
     - 1,500.2 ps, 2,499.8 ps
   * - latency (bound), event interval
     - 80 cycles (84), 24 cycles
     - 80 cycles (84), 24 cycles
   * - line and branch coverage; mutants caught, all and control
     - 99.3% and 97.0%; 96.7% and 95%
     - 99.3% and 97.0%; 96.7% and 95%

The tile's figures are those of releases 1.1 to 1.4.

Known limitations
-----------------

The limitations of release 1.4 below still hold, except that the hold
buffers now meet their target. In addition, the ECO stage's removal of
hold buffers times a net that it joins without its routed wire; the
stage's extraction and sign-off time the result as routed.

Release 1.4
===========

Release 1.4 is the hardened block at commit ae8293a, tagged ``v1.4``. It
mends the AXI4-Lite port's behaviour at a core reset and lays the top
out again from that RTL with release 1.3's flow. Its layouts, views and
figures come from run clean-signoff-10, a ``make signoff`` in a new
checkout with an empty build folder on commit db9745c (SIGNOFF PASS with
27 checks in the tile and 29 in the top, every check of the project's
own passed), followed by ``signoff run --release`` on that build for
both levels at commit d9741cb (run release-5: SIGNOFF PASS, tile 28 and
top 30 checks, nothing open, the record's 16 figures equal at each). The
commits after db9745c change only documents and the sign-off record. CI
passed on the release commit in 867 s (15 steps), from an empty build
folder and an empty home folder.

Changes
-------

- The AXI4-Lite slave raises no ready at an ``axi_clk`` edge that
  samples ``rst_n`` low. Release 1.3 took a read or write presented
  around a core reset up to three ``clk`` edges after the first edge that
  samples ``rst_n`` low and answered it SLVERR. A transfer can now be
  taken after that edge only at the next ``axi_clk`` edge when the reset
  edge falls midway between ``axi_clk`` edges, because the ready raised
  before it cannot be withdrawn within its output budget. The register
  file stays out of reset until it has performed that transfer, so
  every response is OKAY and SLVERR is gone (interface specification,
  Resets; design review B6). The top bench checks this at both phases of
  ``axi_clk`` and failed on release 1.3's RTL.
- The top is laid out again: a new netlist, placement, tree, routing,
  GDS, SPEF and timing models. Its outline, pins, floorplan, clock
  structure, LEF abstract and SDCs are release 1.3's.
- The scan chains are stitched anew: 16 chains of 5,331 to 5,362
  flip-flops (integration notes, Scan). A pattern set made for release
  1.3 must be written again from this netlist.
- The integration notes give the largest offset between the ``clk`` and
  ``axi_clk`` pins that the paths between the clocks allow (51.8 ps late
  and 18.8 ps early for ``axi_clk``, set by FF), and ``scan_en``'s window
  in scan shift, which ``make check-views`` now checks at SS and FF.
- The tile is not touched: its nine files are release 1.3's byte for
  byte.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Top 1.4
     - Top 1.3
   * - sign-off (runs clean-signoff-10 and clean-signoff-9)
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - setup slack at SS, 941 ps
     - +84.4 ps
     - +62.3 ps
   * - hold slack at FF
     - +11.7 ps
     - +11.9 ps
   * - ``clk`` insertion delay to the port registers, SS, late edge
       (inputs, outputs)
     - 685.9 ps, 688.3 ps
     - 679.0 ps, 688.4 ps
   * - port registers from their clock's mean (bar 47.1 ps)
     - 35.7 ps
     - 26.4 ps
   * - tiles' ``clk`` pins, SS, late edge, max minus min
     - 1.7 ps
     - 3.3 ps
   * - clock slew at register pins, TT (limit 60 ps)
     - 23.7 ps
     - 21.4 ps
   * - hold buffers in the final netlist (target at most 7,163)
     - 7,348
     - 5,737
   * - cell area
     - 10,661.8 um²
     - 10,517.3 um²
   * - power, workload at TT (clock tree)
     - 183.6 mW (8.3 mW)
     - 183.8 mW (8.6 mW)
   * - static drop, worst rail (limit)
     - 0.97% (2%)
     - 0.97% (2%)
   * - flat timing across the hierarchy, setup and hold
     - +8.0 ps, +11.0 ps
     - +8.0 ps, +8.9 ps
   * - latency (bound), event interval
     - 80 cycles (84), 24 cycles
     - 80 cycles (84), 24 cycles
   * - line and branch coverage; mutants caught, all and control
     - 99.3% and 97.0%; 96.7% and 95%
     - 99.3% and 97.0%; 96.7% and 95%

The tile's figures are those of releases 1.1 to 1.3.

Known limitations
-----------------

The limitations of release 1.3 below still hold. In addition:

- The hold buffers in the top's final netlist exceed the target of
  releases 1.1 to 1.3 (7,348 against at most 7,163). The run record
  *Release 1.4 top layout* compares the layout with release 1.3's RTL
  laid out by the same flow.
- A transfer presented just before a core reset edge that falls midway
  between ``axi_clk`` edges is still taken after that edge, and
  performed, as the interface specification states.

Release 1.3
===========

Release 1.3 is the hardened block at commit 00974a0, tagged ``v1.3``. It has release 1.2's function, now in the RTL, model and
testbench of record, and a top laid out afresh from that RTL with the
flow of main on release 1.1's outline, floorplan and clock structure.
Its layouts, views and figures come from run clean-signoff-9, a ``make
signoff`` in a new checkout with an empty build folder on commit
0954109 (SIGNOFF PASS with 27 checks in the tile and
29 in the top, every check of the project's own passed),
followed by ``signoff run --release`` on that build for both levels at
commit 35086ec (run release-4: SIGNOFF PASS, tile 28 and top 30 checks, nothing open, the record's 16 figures equal at each). The
commits after 0954109 change only documents and the sign-off
record. CI passed on the release commit in 923 s (15 steps), from an empty build
folder and an empty home folder.

Changes
-------

- The event number and ``EVENT_COUNT`` are part of the RTL, model and
  top bench. ``rtl/`` equals release 1.2's patched copy file for file,
  so the function at the ports is release 1.2's. The top's vectors are
  in ``tests/cases/top``; the count bench, its controls and the wrap
  proof run as ``make check-event-count``, ``check-event-count-controls``
  and ``wrap-proof``. ``eco/``, the ECO's sign-off configuration and
  ``make signoff-1.1`` left main; they stay at release 1.2's commit.
- The top is signed off with its own configuration, whose goals file
  holds this release's targets: setup at SS at least +30 ps, hold at FF
  not negative, ``clk`` insertion at most 800 ps, power at most 185.7 mW.
- The top is laid out afresh: a new netlist, placement, tree, routing,
  GDS, SPEF and timing models. Its outline, pins, floorplan and clock
  structure are release 1.1's, with one change below. Every pin of the
  LEF abstract has release 1.2's layer, size and place, since the
  floorplan now places the pins from a table of release 1.2's pins.
- The tiles' ``clk`` pins have a clock tree of their own, a binary tree
  from the trunk's end with equal buffers and wire to every pin, sized on
  an extraction with the kit's via resistances (specification, Tile clock
  tree). The pins now arrive within 3.3 ps of each other at SS
  (late edge), against 30.0 ps in releases 1.1 and 1.2.
- The scan chains are stitched anew: 16 chains of 5,335 to
  5,362 flip-flops (integration notes, Scan). A pattern set made
  for release 1.2 must be written again from this netlist.
- The tile is not touched: its GDS, LEF, timing models, netlist, SPEF
  and SDCs are release 1.2's (and 1.1's), byte for byte.
- The top bench ends a failed run with a non-zero exit.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Top 1.3
     - Top 1.2
   * - sign-off (runs clean-signoff-9 and clean-signoff-7)
     - SIGNOFF PASS, 29 checks, release 1.3's goals among them
     - SIGNOFF PASS, 30 checks, the frozen table and the ECO's goals
       among them
   * - setup slack at SS, 941 ps
     - +62.3 ps
     - +66.8 ps
   * - hold slack at FF
     - +11.9 ps
     - +11.9 ps
   * - ``clk`` insertion delay to the port registers, SS, late edge
       (inputs, outputs)
     - 679.0 ps, 688.4 ps
     - 759.8 ps, 761.9 ps
   * - port registers from their clock's mean (bar 47.1 ps)
     - 26.4 ps
     - 15.0 ps
   * - tiles' ``clk`` pins, SS, late edge, max minus min
     - 3.3 ps
     - 30.0 ps
   * - clock slew at register pins, TT (limit 60 ps)
     - 21.4 ps
     - 41.7 ps
   * - hold buffers in the final netlist
     - 5,737
     - 6,415
   * - power, workload at TT (clock tree)
     - 183.8 mW (8.6 mW)
     - 183.9 mW (8.6 mW)
   * - static drop, worst rail (limit)
     - 0.97% (2%)
     - 0.97% (2%)
   * - flat timing across the hierarchy, setup and hold
     - +8.0 ps, +8.9 ps
     - +8.0 ps, +11.0 ps
   * - latency (bound), event interval
     - 80 cycles (84), 24 cycles
     - 80 cycles (84), 24 cycles
   * - line and branch coverage; mutants caught, all and control
     - 99.3% and 97.0%; 96.7% and 95%
     - 99.3% and 97.0%; 96.7% and 95%

The tile's figures are those of releases 1.1 and 1.2. The run record
*Release 1.3 top layout* has the layout's runs, the clock tree's trials
and a before-and-after table against clean-signoff-7.

Known limitations
-----------------

The limitations of release 1.1 below still hold, except the coupling of
release 1.2's ECO wires onto the ``clk`` trunk and the repair held to
violating nets, which a fresh layout removes. In addition:

- The tiles' clock tree is balanced on an extraction with the kit's via
  resistances, as sign-off extracts; the flow's own extraction reads the
  same pins 8.4 ps apart. Its long nets keep slews up to 83 ps
  at SS, and TT is not balanced on its own.
- Paths between the tiles and the top get less clock reconvergence
  credit than under release 1.2's tree, since the tiles' pins share only
  the trunk with the top's registers.
- ``EVENT_COUNT``'s bits 31:16 are seen set only in the count bench.


Release 1.2
===========

Release 1.2 is the hardened block at commit 91cb8bc, tagged ``v1.2``. It adds
an event number to every tau word and the ``EVENT_COUNT`` register, made
as an ECO on release 1.1's final top database. Its layouts, views and
figures come from run clean-signoff-7, a ``make signoff`` in a new
checkout with an empty build folder on commit 80ea983 (SIGNOFF PASS with
27 checks in the tile and 30 in release 1.2's top, every check of the
project's own passed), followed by ``signoff run --release`` on that
build for the tile and release 1.2's top at commit 11413b6 (run
release-3: SIGNOFF PASS with 28 checks in the tile and 31 in the top,
nothing open, the record's 16 figures equal at each). The commits after 80ea983 change only documents and the
sign-off record. ``rtl/``, ``tb/``, the constraints and the layout
scripts are those of release 1.1; the change is in ``eco/``. CI passed
on the release commit in 1,511 s (15 steps, the ECO's bench, coverage,
mutants, wrap proof and early check among them), from an empty build
folder and an empty home folder.

Changes
-------

- Bits 55:52 of every top-level tau word carry the low four bits of the
  event's number, counted from 0 for the first event after the end of
  the core reset, in all 12 words of an event, empty words included. An
  empty tau is zero in bits 51:0. The tile's tau word is unchanged
  (interface specification, Tau output).
- ``EVENT_COUNT`` (read-only, 0x010) gives the number of events whose
  last word has left since the end of the core reset, and wraps after
  2^32 - 1. The interface specification gives the cycle in which it is
  taken. ``rst_n`` clears the count and the number; ``s_axi_aresetn``
  alone changes neither.
- The ECO copies the patched synthesis's cones of the changed registers
  and ports into release 1.1's routed top: 1,449 cells added, 703
  removed, none of release 1.1's cells moved or resized, 3,236 nets
  routed again. Ports, pins, outline and the clock tree are those of
  release 1.1, as the sign-off configuration's frozen table checks.
- The tile is not touched: its GDS, LEF, timing models, netlist, SPEF
  and SDCs are release 1.1's, byte for byte, and so are the top's LEF
  and SDCs (integration notes, Delivered files).
- Scan chains 11, 12 and 14 are 16, 16 and 32 flip-flops longer (5,361,
  5,357 and 5,375). A tester pattern set made for release 1.1 must be
  written again from release 1.2's netlist.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Top 1.2
     - Top 1.1
   * - sign-off (runs clean-signoff-7 and clean-signoff-4)
     - SIGNOFF PASS, 30 checks, the frozen table and the ECO's goals
       among them
     - SIGNOFF PASS, 29 checks
   * - setup slack at SS, 941 ps
     - +66.8 ps
     - +68.3 ps
   * - hold slack at FF
     - +11.9 ps
     - +11.9 ps
   * - ``clk`` insertion delay to the port registers, SS, late edge
       (inputs, outputs)
     - 759.8 ps, 761.9 ps
     - 756.9 ps, 756.2 ps
   * - port registers from their clock's mean (bar 47.1 ps)
     - 15.0 ps
     - 14.8 ps
   * - clock slew at register pins, TT (limit 60 ps)
     - 41.7 ps (the event counter's flip-flops)
     - 24.1 ps
   * - hold buffers in the final netlist
     - 6,415
     - 6,637
   * - power, workload at TT (clock tree)
     - 183.9 mW (8.6 mW)
     - 184.5 mW (8.6 mW)
   * - static drop, worst rail (limit)
     - 0.97% (2%)
     - 0.97% (2%)
   * - flat timing across the hierarchy, setup and hold
     - +8.0 ps, +11.0 ps
     - +8.0 ps, +11.0 ps
   * - latency (bound), event interval
     - 80 cycles (84), 24 cycles
     - 80 cycles (84), 24 cycles
   * - line and branch coverage; mutants caught, all and control
     - 99.3% and 97.0%; 96.7% and 95%
     - 99.3% and 97.0%; 96.7% and 95%

The tile's figures are those of release 1.1. The run record *ECO of
release 1.2 on release 1.1* has the ECO's stages, its before-and-after
table and the run that missed the cells-added goal first.

Known limitations
-----------------

The limitations of release 1.1 below still hold. In addition:

- The new wires near the ``clk`` trunk add coupling to it, so the
  insertion delay rose by 2.4 to 7.7 ps; no rule keeps ECO wires off
  the trunk.
- ``EVENT_COUNT``'s bits 31:16 are seen set only in the count bench,
  which starts from a count forced near its end and sends events one at
  a time; the wrap is also proved on the counter alone. After the
  release the count bench gained reads through carries with events in
  flight and over both resets with the count high, and the interface
  specification's Resets section now gives the two words that an event
  in progress can still send after ``rst_n`` is sampled low (design
  review E14). Neither changes the design.
- The ECO's design repair acts only on the nets that break a slew, load
  or fanout limit (70 nets, 370 buffers), so that the added cells stay
  within the goal; new nets near their limits are left as routed, and
  sign-off's electrical checks pass on them.

How release 1.2 was built
-------------------------

Release 1.2 was not laid out afresh. The RTL, constraints and flow
scripts of release 1.1 stayed as they were, so make still rebuilt release
1.1's database; the RTL, model and bench changes were patches in ``eco/``
that make applied to copies, and the ECO was a script on release 1.1's
final top database. The tile was not touched. The patches, the scripts
and the ECO's sign-off configuration are in the repository at tag
``v1.2``.

The patched RTL was synthesized with release 1.1's script and settings.
The fan-in cone of each changed endpoint (the event counter and its clock
gate, the register file's response data, the AXI slave's ``read_high``,
and the ports ``tau_data[55:52]`` and ``s_axi_rdata[31:16]``) was copied
from that netlist into the routed database: 1,449 cells added, and 703
cells of release 1.1 that no longer drove anything removed with their
hold buffers. The new cells were legalized into free sites with every
cell of release 1.1 locked, so none moved, and repair could buffer and
size only new cells and nets and the nets that the cones read. The
counter's clock gate, an SLVT ``ICGx5``, was tapped on a net of release
1.1's clock tree and tapped again once the change was extracted. The new
read data registers got leaf buffers copied from their neighbours', since
on a neighbour's own leaf the 16 extra flip-flops had raised the clock
slew to 67 ps at TT, against the limit of 60 ps. The touched nets were
routed again incrementally.

The 64 new flip-flops went into scan chains 11, 12 and 14 behind
registers of release 1.1, which made those chains 16, 16 and 32
flip-flops longer (5,345 to 5,361, 5,341 to 5,357 and 5,343 to 5,375).
Every other chain stayed as it was.

The ECO had its own sign-off configuration with the top's limits. Its
frozen table started from release 1.1's final top database and held the
ports, pin shapes and order, the outline, the placement and the clock
tree, with the removed cells, the fill placed again and the tree's new
sinks and gate listed as exceptions. Its goals were: no cell of release
1.1 moved; cells added at most twice the synthesized cone; setup at SS at
least +30 ps and hold at FF not negative; ``clk`` insertion at the port
registers at most 800 ps (SS, late edge), with the port registers within
the sign-off bar of their mean; and the tile's views and GDS equal by
SHA-256 to release 1.1's. The final netlist was compared with the
synthesized patched RTL and with the patched RTL itself.

Release 1.1
===========

Release 1.1 is the hardened block at commit 9ad4f1f, tagged ``v1.1``.
Its layouts, views and figures come from run clean-signoff-4, a ``make
signoff`` in a new checkout with an empty build folder on commit e81549f,
followed by ``signoff run --release`` on that build at both levels (run
release-2: SIGNOFF PASS with 28 checks in the tile and 30 in the top,
nothing open, the record's 16 figures equal at each). The commits between
e81549f and the release commit change only documents, comments and the
sign-off record. CI passed on commit e81549f in 987 s and on the release
commit 9ad4f1f in 906 s (10 steps), from an empty build folder and an
empty home folder. The RTL and the testbench are those of release 1.0.

Changes
-------

- Both levels' clock trees are SLVT. At the top the first buffer stands
  at the ``clk`` pin, and the trunk runs straight along the channel under
  the tiles in stages of 114 um. The tile's own insertion delay fell from
  about 240 to 175 ps at SS.
- The insertion delay from ``clk`` to the top's port registers fell from
  1,046.8 to 756.9 ps at SS (late edge, on the flow's extraction).
  The integration notes give the new figures at every corner, which the
  chip's tree must match.
- Each SRAM's clock leaf is a ``BUFx8`` tapped on the tree net that
  clocks the SRAM ahead of the registers that write it, and the top's
  scan chains are stitched again by clock leaf once the tree is built.
  The top's final netlist holds 6,637 hold buffers, against
  14,327 in release 1.0.
- The ECO trims ``axi_clk`` on the extracted wires and gives the six
  outputs that also feed logic inside a buffer of their own, which the
  timing models needed to match the layout.
- The top's scan chain order changed, and the shift simulation passes
  on the final netlists. A tester pattern set made for release 1.0 must
  be written again from the new netlist.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile 1.1
     - Top 1.1
     - Top 1.0
   * - sign-off (run clean-signoff-4)
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - setup slack at SS, 941 ps
     - +38.5 ps
     - +68.3 ps
     - +11.1 ps
   * - hold slack at FF
     - +10.9 ps
     - +11.9 ps
     - +12.2 ps
   * - ``clk`` insertion delay to the port registers, SS, late edge
     - 202.3 ps
     - 756.9 ps
     - 1,046.8 ps
   * - hold buffers in the final netlist
     - 2,212 (2,680 in 1.0)
     - 6,637
     - 14,327
   * - power, workload at TT (clock tree)
     - 12.94 mW
     - 184.5 mW (8.6 mW)
     - 185.3 mW (8.1 mW)
   * - clock slew at register pins, TT (limit 60 ps)
     - 30.9 ps
     - 24.1 ps
     - 25.9 ps
   * - latency (bound)
     - 57 cycles (60)
     - 80 cycles (84)
     - 80 cycles
   * - event interval
     - 24 cycles
     - 24 cycles
     - 24 cycles
   * - die
     - 130.0 x 99.6 um, 12,955 um²
     - 1142.4 x 199.8 um, 228,256 um²
     - the same
   * - static drop, worst rail (limit)
     - 0.23% (1%)
     - 0.97% (2%)
     - 0.97%

Known limitations
-----------------

The limitations of release 1.0 below still hold, except that the top's
setup margin is now +68.3 ps. In addition:

- The tree builder leaves tiles 0, 1 and 5 about 17 to 29 ps behind the
  other tiles at SS, so the tiles' registers and the top's spread by
  about 50 ps. Every path meets timing with it.
- The scan chains end 52 to 380 um from their ``scan_out`` pins, which
  sit together at the middle of the west edge.
- The insertion delay figures are those of the flow's extraction, as
  release 1.0's were. Sign-off's extraction gives a mean ``clk`` arrival
  of 730.8 ps at SS midway between the edges, about 767 ps on the late
  edge, a figure derived with the 5% derate rather than measured.

Delivered views
===============

``make handoff`` writes the views into ``build/handoff``, with their sizes
and SHA-256 sums in ``MANIFEST``. The integration notes list them with the
sums of the release run.

.. list-table::
   :header-rows: 1

   * - View
     - Top (``batanghari_tau``)
     - Tile (``tau_tile``)
   * - layout
     - GDS with the tiles merged in
     - GDS
   * - abstract
     - LEF
     - LEF
   * - timing models
     - Liberty at SS, TT and FF, each written with one corner loaded
     - the same
   * - netlist
     - gate netlist of the final stage
     - the same
   * - parasitics
     - SPEF, one extraction corner
     - the same
   * - constraints
     - sign-off SDC of ``func`` and ``shift``
     - the same

Release 1.0
===========

Release 1.0 is the hardened block at commit 1c4e970, tagged ``v1.0``. Its
layouts, views and figures come from run clean-signoff-3, a ``make
signoff`` in a new checkout with an empty build folder on commit c696c87,
followed by ``signoff run --release`` on that build at both levels (run
release-1: SIGNOFF PASS with 28 checks in the tile and 30 in the top,
nothing open). The commits between c696c87 and the release commit change
only documents and the sign-off record. ``make signoff`` rebuilds every
result of the release from the committed files. CI passed on commit
1c4e970 in 963 s, from an empty build folder and an empty home folder.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - sign-off (run clean-signoff-3)
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 29 checks
   * - setup slack at SS, 941 ps
     - +43.2 ps
     - +11.1 ps
   * - hold slack at FF
     - +10.6 ps
     - +12.2 ps
   * - latency (bound)
     - 57 cycles (60)
     - 80 cycles (84)
   * - event interval
     - 24 cycles
     - 24 cycles
   * - die
     - 130.0 x 99.6 um, 12,955 um²
     - 1142.4 x 199.8 um, 228,256 um²
   * - power, workload at TT
     - 13.05 mW
     - 185.3 mW
   * - static drop, worst rail (limit)
     - 0.27% (1%)
     - 0.97% (2%)
   * - clock slew at register pins, TT (limit 60 ps)
     - 27.8 ps
     - 25.9 ps
   * - line and branch coverage
     - 99.6% and 98.8%
     - 99.3% and 97.0%
   * - mutants caught, all and control
     - 96.7% and 90%
     - 96.7% and 95%
   * - claim arbiter loop, routed slack at SS
     - +165.4 ps
     - 

Changes since the first signed-off build
----------------------------------------

- A core reset now clears each ingress's framing, and the regionizer must
  start every stream after ``rst_n`` with the first word of one common
  crossing (case B2 of the design review).
- The register file refuses an AXI4-Lite transfer from the first edge
  that samples ``rst_n`` low, so a transfer taken then is answered SLVERR
  (case B5).
- Each SRAM clock pin hangs on a leaf buffer of its own. The top's clock
  slew fell from 58.6 ps to 25.9 ps against its 60 ps bar.
- The top's ECO reads its constraints after the extracted wires, as
  sign-off does, and aims 20 ps of setup.
- The hand-off set gained the tile's SDCs and a manifest, the timing
  models are checked against the layout, and a report of the worst paths
  and clock arrivals is written with every ``make signoff``.

Known limitations
-----------------

- DRC is judged on sampled windows of the die, as the sign-off command
  draws them (36 of 140 in the tile, 460 of about 2,300 at the top).
- The SRAM is the kit's abstract with typical-only views and an empty
  layout, so its timing, power and the static drop are estimates. The
  block must be timed, powered and checked again with the real macro.
- Static drop is computed with ideal supplies at the M9 straps. The
  chip's bump array adds its own drop.
- Equivalence with the RTL holds ``scan_en`` at 0. The scan chains are
  checked by a shift simulation through every chain.
- The timing models time ``scan_en`` as a single-cycle input, and their
  clock-to-output tables carry no derate (integration notes, section
  Delivered files).
- Mutants 26, 103 and 110 of the tile's default draw and 28 and 93 of the
  top's survive, argued as unable to change an output. Mutants 3 and 105
  of the top's second draw rest on a partial proof, an argument and
  simulation.
- The merge buffer reset check derives the buffer's word count from the
  ports and a fixed merge timing.
- The top's setup margin is 11.1 ps, set by the region inputs.
