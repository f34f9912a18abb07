=================================
batanghari-tau: release notes
=================================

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

Figures
=======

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
========================================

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
=================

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
