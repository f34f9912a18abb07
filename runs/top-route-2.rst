===================================
Top scan order and fill, second run
===================================

The first routed top (``top-clock-route-1.rst``) missed setup at SS in
``func`` on the 16 paths from ``scan_in`` through a lockup latch into
tile 0, and carried about 3.1 million fill instances, which made every
sign-off check that reads the layout take tens of minutes. This run
changed the scan stitch order and the fill cells and took the top again
from the floorplan to the merged GDS (commit 6409251, 5 min 41 s at four
threads).

Scan order
==========

Two orders were placed. The first followed the plan literally: the top's
whole segment ahead of the tiles, ending at the west edge, then tiles 0
to 7. Tile 7's last flip-flop then drives ``scan_out[k]`` over about
1,100 um, and that wire is a functional path with the 400 ps output
budget (run top-place-4, stopped after placement):

.. code-block:: text

   Startpoint: g_tile[7].u_tile (rising edge-triggered flip-flop clocked by clk)
   Endpoint: scan_out[4] (output port clocked by clk)
        1  2.8  23.7  435.4  179.8 v g_tile[7].u_tile/scan_out[4] (tau_tile)
        1 10.3  19.4   24.4  204.2 v load_slew8457/Y (BUFx6f_ASAP7_75t_SL)
        ... 22 more BUFx6f, about 36 ps each ...
                          -505.4   slack (VIOLATED)

The order that was kept starts each chain at the ``axi_clk`` flip-flops of
its band in the west column, runs through tiles 0 to 7 and returns west
through the top's ``clk`` flip-flops. The hold padding that ``scan_in``
needs at FF now lies on a flip-flop's scan input, which ``func`` does not
time, and the way back from tile 7 is a string of short scan hops. The
floorplan check traces all 16 chains, 1,037 to 1,039 flip-flops each, with
a top flip-flop ahead of tile 0 and a lockup latch ahead of each tile and
after tile 7. The extra hold pass with setup misses allowed, which the
latch behind ``scan_in`` had needed, was taken out of the flow.

Fill
====

The narrow fillers alone (0.108 and 0.054 um wide) took about 3 million
instances. Fill now starts with the kit's decap cells, widest first
(DECAPx10 is 1.188 um), and is placed before detailed routing, so that the
router sees the decap cells' M1. The final stage holds 577,265 instances,
of which 272,421 are decap cells.

Results
=======

Figures are in ps, from the flow's own timing (SS and FF in one session,
extracted parasitics from the routing stage on).

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS SS
     - TNS SS
     - WNS FF
     - Hold SS
     - Hold FF
     - Instances
   * - placement (ideal clocks)
     - 0.0
     - 0
     - 
     - 
     - -6.2
     - 71,750
   * - clock tree
     - +10.1
     - 0
     - +187.0
     - +14.8
     - +10.0
     - 79,713
   * - global route
     - -5.2
     - -9.7
     - +196.8
     - +8.6
     - -11.8
     - 79,713
   * - global route, repaired
     - -0.7
     - -0.7
     - +200.3
     - +15.1
     - +6.4
     - 86,875
   * - detailed route, extracted
     - +11.1
     - 0
     - +188.3
     - +16.0
     - +7.5
     - 578,147
   * - ECO
     - +10.9
     - 0
     - +188.1
     - +24.2
     - +12.1
     - 577,265
   * - first run, ECO (``top-clock-route-1``)
     - -121.9
     - -1,469.5
     - 0.0
     - +23.7
     - +12.0
     - 3,099,488

The ECO stage added 4,643 hold buffers and buffered 26 input ports. Its
detailed route converged to no violations (245, 30, 1, then 0). The
``clk`` registers arrive from 1,019.4 to 1,080.8 ps at SS and 584.4 to
628.1 ps at FF; ``axi_clk`` arrives within 23 ps of the ``clk`` mean at
both corners.
