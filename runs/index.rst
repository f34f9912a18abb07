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
   * - tile-route-1
     - tile
     - clock tree, route, ECO (extracted, SS and FF)
     - +38.6
     - 0
     - +11.1 (FF)
     - 0
     - 0 router violations
     - 8,361.7
     - ``tile-signoff-1.rst``
   * - tile-signoff-1
     - tile
     - whole sign-off, SIGNOFF PASS (recorded run)
     - +43.2
     - 0
     - +10.6 (FF)
     - 
     - 0 (36 of 140 windows)
     - 8,361.7
     - ``tile-signoff-1.rst``, ``excerpts/tau_tile.signoff.txt``
   * - top-route-1
     - top
     - clock tree, route, ECO, merged GDS (extracted, SS and FF)
     - -121.9 (16 scan-input paths only)
     - -1,469.5
     - +12.0 (FF)
     - 0
     - 0 router violations
     - 
     - ``top-clock-route-1.rst``
   * - top-place-4
     - top, the whole top segment ahead of the tiles
     - placement
     - -505.4 (tile 7 to ``scan_out``)
     - -7,345
     - -6.4
     - 
     - 
     - 
     - ``top-route-2.rst``
   * - top-route-2
     - top, scan order from the west column, decap fill
     - clock tree, route, ECO, merged GDS (extracted, SS and FF)
     - +10.9
     - 0
     - +12.1 (FF)
     - 0
     - 0 router violations
     - 
     - ``top-route-2.rst``
   * - top-route-3
     - top, SRAM clocks on ungated leaves (commit c7d0d8d)
     - clock tree, route, ECO, merged GDS (extracted, SS and FF)
     - +24.1
     - 0
     - +10.4 (FF)
     - 0
     - 0 router violations
     - 
     - ``top-signoff-1.rst``
   * - top-signoff-1
     - top, at top-route-2
     - whole sign-off, SIGNOFF FAIL
     - +1.4
     - 0
     - +11.9 (FF)
     - 
     - 0 (460 of 2,300 windows)
     - 11,629
     - ``top-signoff-1.rst``, ``excerpts/batanghari_tau.signoff-1.txt``
   * - tile-signoff-2
     - tile, stronger bench
     - whole sign-off, SIGNOFF PASS (recorded run)
     - +43.2
     - 0
     - +10.6 (FF)
     - 
     - 0 (36 of 140 windows)
     - 8,361.7
     - ``signoff-2.rst``, ``excerpts/tau_tile.signoff.txt``
   * - top-signoff-2
     - top, at top-route-3, stronger bench
     - whole sign-off, SIGNOFF PASS (recorded run)
     - +15.0
     - 0
     - +10.8 (FF)
     - 
     - 0 (460 of 2,300 windows)
     - 11,603.3
     - ``signoff-2.rst``, ``excerpts/batanghari_tau.signoff-2.txt``
   * - clean-signoff-1
     - tile, rebuilt from a clean checkout
     - ``make signoff``, SIGNOFF PASS
     - +43.2
     - 0
     - +10.6 (FF)
     - 
     - 0 (36 of 140 windows)
     - 8,361.7
     - ``signoff-3.rst``, ``excerpts/tau_tile.signoff-3.txt``
   * - clean-signoff-1
     - top, rebuilt from a clean checkout
     - ``make signoff``, SIGNOFF PASS
     - +15.0
     - 0
     - +10.8 (FF)
     - 
     - 0 (460 of 2,300 windows)
     - 11,603.3
     - ``signoff-3.rst``, ``excerpts/batanghari_tau.signoff-3.txt``
   * - rerun-signoff-1
     - tile, grown bench
     - ``make signoff`` on commit 907ac4d, SIGNOFF PASS
     - +43.2
     - 0
     - +10.6 (FF)
     - 
     - 0 (36 of 140 windows)
     - 8,361.7
     - ``signoff-3.rst``
   * - rerun-signoff-1
     - top
     - ``make signoff`` on commit 907ac4d, SIGNOFF PASS
     - +15.0
     - 0
     - +10.8 (FF)
     - 
     - 0 (460 of 2,300 windows)
     - 11,603.3
     - ``signoff-3.rst``
   * - clean-signoff-2
     - tile, rebuilt from a clean checkout
     - ``make signoff`` on commit 4f6395d, SIGNOFF PASS
     - +43.2
     - 0
     - +10.6 (FF)
     - 
     - 0 (36 of 140 windows)
     - 8,361.7
     - ``signoff-4.rst``, ``excerpts/tau_tile.signoff-4.txt``
   * - clean-signoff-2
     - top, rebuilt from a clean checkout, with the hand-off views
     - ``make signoff`` on commit 4f6395d, SIGNOFF PASS
     - +15.0
     - 0
     - +10.8 (FF)
     - 
     - 0 (460 of 2,300 windows)
     - 11,603.3
     - ``signoff-4.rst``, ``excerpts/batanghari_tau.signoff-4.txt``
   * - review-1
     - tile, at clean-signoff-1
     - DRC draws of seeds 2 to 9, mutant draw of seed 2
     - 
     - 
     - 
     - 
     - 0 in each draw (36 of 140 windows)
     - 
     - ``review-1.rst``
   * - review-1
     - top, at clean-signoff-1
     - DRC draw of seed 2, mutant draw of seed 2
     - 
     - 
     - 
     - 
     - 0 (460 of 2,300 windows)
     - 
     - ``review-1.rst``
   * - top-route-3
     - top, SRAM leaf buffers and clock slew aim, with the B2 ingress
     - clock tree, route, ECO; ``--only slack,clocks,electrical``
     - +30.1
     - 0
     - +12.1 (FF)
     - 0
     - 0 router violations
     - 
     - ``signoff-5.rst`` (clock slew 22.2 ps at TT)
   * - top-route-4
     - top, with the B5 register file
     - clock tree, route, ECO; ``--only slack``
     - -5.3 (rgn6, rgn7 inputs)
     - 
     - +12.2 (FF)
     - 0
     - 0 router violations
     - 
     - ``signoff-5.rst``
   * - top-route-5
     - top, ECO reads its constraints after the SPEF
     - ECO; ``--only slack``
     - +1.6
     - 0
     - +12.2 (FF)
     - 0
     - 0 router violations
     - 
     - ``signoff-5.rst``
   * - top-route-6
     - top, ECO setup aim 20 ps
     - ECO; ``--only slack``
     - +11.1
     - 0
     - +12.2 (FF)
     - 0
     - 0 router violations
     - 
     - ``signoff-5.rst``
   * - clean-signoff-3
     - tile, rebuilt from a clean checkout
     - ``make signoff`` on commit c696c87, SIGNOFF PASS
     - +43.2
     - 0
     - +10.6 (FF)
     - 
     - 0 (36 of 140 windows)
     - 8,361.7
     - ``signoff-5.rst``, ``excerpts/tau_tile.signoff-5.txt``
   * - clean-signoff-3
     - top, rebuilt from a clean checkout
     - ``make signoff`` on commit c696c87, SIGNOFF PASS
     - +11.1
     - 0
     - +12.2 (FF)
     - 
     - 0 (460 of 2,300 windows)
     - 11,226.3
     - ``signoff-5.rst``, ``excerpts/batanghari_tau.signoff-5.txt``
   * - release-1
     - tile and top, on the build of clean-signoff-3
     - ``signoff run --release`` at commit b981700, SIGNOFF PASS
     - +43.2 and +11.1
     - 0
     - +10.6 and +12.2 (FF)
     - 
     - 0 (36 and 460 windows)
     - 
     - ``signoff-5.rst``, ``excerpts/*.release-1.txt``
   * - clock-1
     - top, SLVT trees, trunk at the pin, scan by clock leaf
     - ECO, routed
     - +80.7 (flow)
     - 0
     - +13.0 (FF, flow)
     - 0
     - 0
     - 
     - ``clock-1.rst``
   * - clock-2
     - top, SRAM clocks ahead of their writers
     - ECO, routed
     - +84.8 (flow)
     - 0
     - +12.5 (FF, flow)
     - 0
     - 0
     - 
     - ``clock-1.rst``
   * - tile-clock-1
     - tile, SLVT tree
     - ECO, routed
     - +29.3 (flow)
     - 0
     - +11.0 (FF, flow)
     - 0
     - 0
     - 
     - ``clock-1.rst``
   * - clock-3
     - top on the new tile views
     - ECO, routed; sign-off timing and power only
     - +69.8 (flow), +57.3 (sign-off)
     - 0
     - +12.6 (FF, sign-off)
     - 0
     - 0
     - 
     - ``clock-1.rst``
   * - clock-4
     - top, trunk on a wide rule
     - ECO, routed
     - +42.7 (flow)
     - 0
     - +12.3 (FF, flow)
     - 0
     - 0
     - 
     - ``clock-1.rst``, dropped
   * - clock-5
     - top, axi_clk trimmed in the ECO
     - ECO, routed
     - +65.6 (flow)
     - 0
     - +12.3 (FF, flow)
     - 0
     - 0
     - 
     - ``clock-1.rst``
   * - clock-6
     - top, clock-5 without the wide rule
     - ECO, routed
     - +40.5 (flow)
     - 0
     - +12.3 (FF, flow)
     - 0
     - 0
     - 
     - ``clock-1.rst``
   * - clock-7
     - top, trunk stages of 190 um
     - ECO, routed
     - +48.5 (flow)
     - 0
     - +12.6 (FF, flow)
     - 0
     - 0
     - 
     - ``clock-1.rst``, dropped
   * - clock-8
     - top, trunk stages of 114 um
     - ECO, routed
     - +67.1 (flow)
     - 0
     - +12.3 (FF, flow)
     - 0
     - 0
     - 
     - ``clock-1.rst``
   * - clock-9
     - top, shared outputs buffered
     - ECO, routed
     - +67.1 (flow)
     - 0
     - +12.3 (FF, flow)
     - 0
     - 0
     - 
     - ``clock-1.rst``
   * - clean-signoff-4
     - tile, rebuilt from a clean checkout
     - ``make signoff`` on commit e81549f, SIGNOFF PASS
     - +38.5
     - 0
     - +10.9 (FF)
     - 
     - 0 (36 of 140 windows)
     - 8,292.0
     - ``clock-1.rst``, ``excerpts/tau_tile.signoff-6.txt``
   * - clean-signoff-4
     - top, rebuilt from a clean checkout
     - ``make signoff`` on commit e81549f, SIGNOFF PASS
     - +68.3
     - 0
     - +11.9 (FF)
     - 
     - 0 (460 of 2,300 windows)
     - 10,683.2
     - ``clock-1.rst``, ``excerpts/batanghari_tau.signoff-6.txt``
   * - release-2
     - tile and top, on the build of clean-signoff-4
     - ``signoff run --release`` at commit 7ae3954, SIGNOFF PASS
     - +38.5 and +68.3
     - 0
     - +10.9 and +11.9 (FF)
     - 
     - 
     - 
     - ``clock-1.rst``, ``excerpts/*.release-2.txt``
   * - eco-trial-1
     - top, release 1.1 copied over itself
     - ECO routed and extracted
     - +61.4 (flow)
     - 0
     - +12.3 (flow, FF)
     - 
     - 0
     - 
     - ``eco-1.rst``
   * - eco-change-1
     - top, release 1.2 ECO
     - ECO routed and extracted
     - -110.8 (flow)
     - -1,531
     - +12.3 (flow, FF)
     - 
     - 0
     - 
     - ``eco-1.rst``
   * - eco-change-2
     - top, release 1.2 ECO
     - detailed route, 74 shorts; extraction refused
     - 
     - 
     - 
     - 
     - 74
     - 
     - ``eco-1.rst``
   * - eco-change-3
     - top, release 1.2 ECO
     - ECO routed and extracted
     - +16.0 (flow)
     - 0
     - +12.3 (flow, FF)
     - 
     - 0
     - 
     - ``eco-1.rst``
   * - eco-change-4
     - top, release 1.2 ECO
     - ECO routed and extracted
     - +32.2 (flow)
     - 0
     - +12.3 (flow, FF)
     - 
     - 0
     - 
     - ``eco-1.rst``
   * - eco-repair-2
     - top, release 1.2 ECO
     - repair on extracted wires, routed
     - +45.3 (flow)
     - 0
     - +12.3 (flow, FF)
     - 
     - 0
     - 
     - ``eco-1.rst``
   * - eco-signoff-1
     - top, eco-repair-2
     - partial sign-off, equivalence failed on 4 outputs, clock slew 67.1 ps at TT
     - +55.7
     - 0
     - +11.9 (FF)
     - 
     - 
     - 10,807.0
     - ``eco-1.rst``
   * - clean-signoff-5
     - tile and top ECO, commit 0b51806
     - ``make signoff``, tile SIGNOFF PASS; top clock slew 92.0 ps at TT, stopped before DRC
     - 
     - 
     - 
     - 
     - 
     - 
     - ``eco-1.rst``
   * - clean-signoff-6
     - tile, commit 644ef71
     - ``make signoff`` from a clean checkout, SIGNOFF PASS
     - +38.5
     - 0
     - +10.9 (FF)
     - 
     - 0 (36 of 140 windows)
     - 8,292.0
     - ``eco-1.rst``, ``excerpts/tau_tile.signoff-7.txt``
   * - clean-signoff-6
     - top ECO, commit 644ef71
     - ``make signoff`` from a clean checkout, SIGNOFF FAIL on the goal cells_added (1,915, at most 1,456)
     - +60.7
     - 0
     - +11.9 (FF)
     - 
     - 0 (460 of 2,300 windows)
     - 10,812.0
     - ``eco-1.rst``, ``excerpts/batanghari_tau_eco.signoff-1.txt``
   * - eco-repair-5
     - top, release 1.2 ECO, commit bfb9c25
     - repair on violators only, routed and extracted; 1,449 cells added
     - +61.2 (flow)
     - 0
     - +12.3 (flow, FF)
     - 
     - 0
     - 
     - ``eco-1.rst``
   * - eco-signoff-4
     - top ECO, commit bfb9c25, development build
     - whole sign-off, 30 checks passed, record not written (no ``--record``)
     - +66.8
     - 0
     - +11.9 (FF)
     - 
     - 0 (460 of 2,300 windows)
     - 10,783.0
     - ``eco-1.rst``
   * - clean-signoff-7
     - tile, commit 80ea983
     - ``make signoff`` from a clean checkout, SIGNOFF PASS
     - +38.5
     - 0
     - +10.9 (FF)
     - 
     - 0 (36 of 140 windows)
     - 8,292.0
     - ``eco-1.rst``, ``excerpts/tau_tile.signoff-8.txt``
   * - clean-signoff-7
     - top, release 1.2 ECO, commit 80ea983
     - ``make signoff`` from a clean checkout, SIGNOFF PASS with the frozen table and goals (1,449 cells added, 0 moved)
     - +66.8
     - 0
     - +11.9 (FF)
     - 
     - 0 (460 of 2,300 windows)
     - 10,782.9
     - ``eco-1.rst``, ``excerpts/batanghari_tau_eco.signoff-2.txt``
   * - release-3
     - tile and release 1.2's top, on the build of clean-signoff-7
     - ``signoff run --release`` at commit 11413b6, SIGNOFF PASS
     - +38.5 and +66.8
     - 0
     - +10.9 and +11.9 (FF)
     - 
     - 
     - 
     - ``eco-1.rst``, ``excerpts/*.release-3.txt``
   * - layout-13d to layout-13k
     - top, folded RTL, development build
     - clock, route and ECO stages of the tiles' own clock tree and its
       sizing (eight trials)
     - +22.1 to +63.6 (flow)
     - 0
     - +12.0 to +12.6 (flow, FF)
     - 
     - 0
     - 
     - ``top-layout-13.rst``
   * - dev13
     - top, commit 3a209e6, development build
     - whole sign-off, SIGNOFF PASS; tiles' pins 16.1 ps apart on its
       extraction
     - +58.5
     - 0
     - +12.0 (FF)
     - 
     - 0
     - 10,755
     - ``top-layout-13.rst``
   * - clean-signoff-8
     - tile and top, commit d5b7cfb
     - ``make signoff`` from a clean checkout, stopped after the top
       failed electrical (five outputs with no buffer)
     - 
     - 
     - 
     - 
     - 
     - 
     - ``top-layout-13.rst``
   * - clean-signoff-9
     - tile, commit 0954109
     - ``make signoff`` from a clean checkout, SIGNOFF PASS
     - +38.5
     - 0
     - +10.9 (FF)
     - 
     - 0
     - 8,292.0
     - ``top-layout-13.rst``, ``excerpts/tau_tile.signoff-9.txt``
   * - clean-signoff-9
     - top, release 1.3, commit 0954109
     - ``make signoff`` from a clean checkout, SIGNOFF PASS with release
       1.3's goals
     - +62.3
     - 0
     - +11.9 (FF)
     - 
     - 0
     - 10,517.3
     - ``top-layout-13.rst``, ``excerpts/batanghari_tau.signoff-7.txt``
   * - release-4
     - tile and release 1.3's top, on the build of clean-signoff-9
     - ``signoff run --release`` at commit 35086ec, SIGNOFF PASS
     - +38.5 and +62.3
     - 0
     - +10.9 and +11.9 (FF)
     - 
     - 
     - 
     - ``top-layout-13.rst``, ``excerpts/*.release-4.txt``
   * - tile-account-1
     - tile, release 1.2's synthesis and sign-off power run
     - cells, area, registers and workload power by unit; nothing built
     - 
     - 
     - 
     - 
     - 
     - 7,213.7 (synthesis)
     - ``tile-account-1.rst``
   * - layout-14a
     - top, release 1.4's RTL, working checkout
     - development layout to the ECO stage; sign-off's timing alone
     - +84.4 (sign-off), +70.6 (flow)
     - 0
     - +11.7 (FF)
     - 
     - 0
     - 
     - ``top-layout-14.rst``
   * - clean-signoff-10
     - tile, commit db9745c
     - ``make signoff`` from a clean checkout, SIGNOFF PASS
     - +38.5
     - 0
     - +10.9 (FF)
     - 
     - 0
     - 8,292.0
     - ``top-layout-14.rst``, ``excerpts/tau_tile.signoff-10.txt``
   * - clean-signoff-10
     - top, release 1.4, commit db9745c
     - ``make signoff`` from a clean checkout, SIGNOFF PASS with release
       1.3's goals
     - +84.4
     - 0
     - +11.7 (FF)
     - 
     - 0
     - 10,661.8
     - ``top-layout-14.rst``, ``excerpts/batanghari_tau.signoff-8.txt``
   * - release-5
     - tile and release 1.4's top, on the build of clean-signoff-10
     - ``signoff run --release`` at commit d9741cb, SIGNOFF PASS, tile 28 and top 30 checks, nothing open, the record's 16 figures equal at each
     - +38.5 and +84.4
     - 0
     - +10.9 and +11.7 (FF)
     - 
     - 
     - 
     - ``top-layout-14.rst``, ``excerpts/*.release-5.txt``
   * - rebuild-13
     - top, tag ``v1.3``, new checkout, 4 threads
     - layout to the ECO stage, to count hold buffers
     - +62.3 (sign-off's extraction)
     - 
     - +11.9 (FF)
     - 
     - 
     - 
     - ``top-layout-14.rst``
   * - development
     - top, release 1.4's RTL, ECO stage with the removal of surplus hold
       buffers, commits ebd13b3 and 7cd27ab
     - ECO stage; sign-off's timing alone
     - +93.8 and +83.6 (sign-off)
     - 0
     - +11.8 and +11.9 (FF)
     - 
     - 
     - 
     - ``top-layout-15.rst``
   * - clean-signoff-11
     - tile and top, commit ebd13b3
     - ``make signoff`` from a clean checkout, SIGNOFF PASS at both
       levels; its release run stopped (pin offset between the clocks)
     - +38.5 and +93.8
     - 0
     - +10.9 and +11.8 (FF)
     - 
     - 0
     - 8,292.0 and 10,297.4
     - ``top-layout-15.rst``, ``excerpts/*.signoff-11.txt``
   * - clean-signoff-12
     - tile and top, release 1.5, commit 7cd27ab
     - ``make signoff`` from a clean checkout, SIGNOFF PASS at both
       levels, every own check passed
     - +38.5 and +83.6
     - 0
     - +10.9 and +11.9 (FF)
     - 
     - 0
     - 8,292.0 and 10,331.7
     - ``top-layout-15.rst``, ``excerpts/*.signoff-12.txt``
   * - release-6
     - tile and release 1.5's top, on the build of clean-signoff-12
     - ``signoff run --release`` at commit 24253ba, SIGNOFF PASS, tile 28 and top 30 checks, nothing open, the record's 16 figures equal at each
     - +38.5 and +83.6
     - 0
     - +10.9 and +11.9 (FF)
     - 
     - 
     - 
     - ``top-layout-15.rst``, ``excerpts/*.release-6.txt``

The project's own checks were run on the same state: the scan shift
simulation passes through all 16 chains of the tile (666 cycles) and of
the top (5,471 cycles) on their placed netlists, the four-state reset
simulation passes at both levels (no control output unknown after
reset), and the random-start reset runs pass on four seeds at each level.
CI (``.ci/run``) passed with 8 steps in 1,623 s, and again on commit
56285a8 in 1,579 s.

A partial sign-off run of the routed top passed size, placement, grid,
macros, routing and levels, and failed structure on bits that the
specification leaves unused (``top-signoff-partial-1.rst``).
