=============================
Top sign-off, first whole run
=============================

The routed top of ``top-route-2.rst`` (commit 6409251, stage ``5_eco``,
with the tile's final views and GDS) was judged by a whole run of the
sign-off command, ``signoff run -j 8 signoff/batanghari_tau.toml``. It
took 84 minutes, most of it in ``drc`` on 460 of the die's 2,300 windows.
The log's lines are in ``excerpts/batanghari_tau.signoff-1.txt``.

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 803 s
           fail macros: 130 of 2368 macro inputs differ from the synthesised netlist:
           g_region[1].u_ingress.u_sram.u_ram/clk, g_region[0].u_ingress.u_sram.u_ram/clk,
           g_tile[7].u_tile/scan_in[0], ...
   ERROR power        0 of 1 items passed, 1076 s
           error run: the workload test=workload fails on the final netlist
   FAIL  gatesim      0 of 22 items passed, 1307 s
           fail synth/test=latency: fails from seed1, seed3, ones: %Error: tau_tile.sv:182:
           Assertion failed in batanghari_tau_tb.dut.u_g_tile[1].u_tile.strip_timing
   PASS  drc          3 of 3 items passed, 5062 s
   SIGNOFF FAIL batanghari_tau (not signed off): 22 passed; failed: gatesim, equiv,
   rtl, power, ir, slack, electrical, record

Misses by class
===============

.. list-table::
   :header-rows: 1

   * - Check
     - Miss
     - Cause
     - Fix
   * - equiv, rtl (macros)
     - clock pins of the SRAMs of regions 0 and 1
     - After the tree was built, each SRAM clock pin was joined to the leaf
       net of the nearest register, and for these two that register was
       behind a clock gate.
     - A leaf serves only if it runs back to the ``clk`` port through
       buffers alone (commit c7d0d8d).
   * - equiv, rtl (macros)
     - the tiles' 128 ``scan_in`` pins
     - The RTL ties them low, and the chains are stitched into them after
       placement.
     - Listed as stitched after synthesis under ``[[inserted]]``.
   * - rtl (registers)
     - 9 of 16,605 next states undecided, with differences elsewhere
     - Registers of the merge tree downstream of the two SRAMs.
     - Expected to follow from the SRAM fix; judged again below.
   * - gatesim (final), power, ir
     - wrong tau words from seed 1 on the final netlist; the workload for
       the activity failed, so power and IR did not run
     - the gated SRAM clocks
     - the SRAM fix
   * - gatesim (synth and final)
     - the tile's strip timing assertion at the first cycle, from seeds 1
       and 3 and from all ones
     - The tiles' reset arrives through the top's reset pipeline a few
       cycles after ``rst_n``, and a tile runs from its power-up state
       until then.
     - The top bench turns the design's assertions on after the first
       reset (commit 5b11f9e). The synthesized netlist's latency and
       workload runs then passed from seeds 1 and 3 and from all ones.
   * - slack, electrical
     - only the pending rows of the first routed top, which no longer
       failed
     - closed by the new scan order and the ECO's port buffers
     - rows removed
   * - record
     - no row in ``runs/signoff.csv``
     - the top had no recorded run
     - needs a whole run with ``--record``

Every other check passed: lock, size, structure, design, crossings,
bench, coverage, mutants (86.7% of all, 75.0% of control), placement,
grid, macros, routing, lvs, corners, parasitics, clocks, sdc,
constrained, exceptions, drc (no marker beyond the 225,195 of the 14
rules that stock blocks break), levels and goals. The run read setup
slack of +1.4 ps at SS and hold slack of +11.9 ps at FF in both modes,
a clock skew of 112.8 ps and port registers within 25.3 ps of their
mean. Mutants that survived are listed in the excerpt; none of them has
a better test yet.
