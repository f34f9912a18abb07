=====================================
Top clock tree and routing, first run
=====================================

The top was taken from the committed placement (setup met, hold -7.6 ps
with ideal clocks) through the clock tree, routing and one ECO round. The
tiles are timed by their views from the tile's ECO stage, written one
corner a session, whose ``clk`` pin is 8 fF and whose insertion delay is
256 to 353 ps at SS (``max_clock_tree_path``). Every stage timed SS and FF
in one session. Figures are in ps.

Clock tree
==========

``clk`` enters a trunk of six BUFx12 in the north band, 95 um apart,
from the west pin to the middle of the strip. The nets between them have
no loads and are held with ``set_dont_touch``. The trees behind the 263
clock gates are built first, and the main tree is then built from the
trunk's end to every register, gate and tile ``clk`` pin, with the tiles'
insertion delay taken from their views. The SRAM clock pins are taken off
for the build and then joined to the leaf net of the nearest register.

``axi_clk`` runs out along the trunk for five of its stages and back to
the west column (11 BUFx12, about 1,000 um of wire), then through its own
small tree, and six BUFx2 at the line's end trim it to the mean of the
693 ``clk`` registers of the register block.

Causes and fixes
================

The earlier draft built the gated branches in the same call as the main
tree, which then took the gates' clock pins as plain sinks. By the timer
the ``clk`` registers lay 397 ps apart (CTS-0928). With the gated trees
built first, the registers' arrivals span 55 ps at SS and 47 ps at FF, and
every register on a port path lies within 25 ps of its clock's mean at
both corners.

A first balance of ``axi_clk`` with a chain of 46 BUFx2 at the pin met
the register block at SS (+48.6 ps) but left ``axi_clk`` 67.8 ps early at
FF, because a chain of small buffers slows by about 2.0 times from FF to
SS and the path of ``clk``, with over 1,100 um of wire, by 1.7 times. Its
hold misses at the ``scan_out`` ports (-72.0 ps) were not repaired. The
line along the trunk follows ``clk`` over the corners:

.. code-block:: text

   clock: axi_clk against clk at the register block, -207.66145945166 and -97.76819090909066 ps
   clock: 6 delay buffers on axi_clk, 1.2114587301593929 and -5.1119636363633845 ps left

Hold into the 16 lockup latches behind ``scan_in`` missed by 160 ps at SS
and 105 ps at FF. The input delay counts from the early arrival at the
reference register (5% below its 1.27 ns latency), the latch from its
late one (5% above), and no common path is credited across a reference
pin. The repair left these ends because the latch's own setup slack is
5 ps, although the latch can borrow up to 376 ps, so a second hold pass
with setup misses allowed pads them. Their hold is met, but the half
cycle from the latch into tile 0 then misses setup by up to 158 ps at SS
at the functional period. The window between the latch's hold and tile
0's setup is about 515 ps at SS, against 518 ps between the input's earliest
and latest arrival, and the padding that FF needs is about 1.9 times
longer at SS. Only these 16 paths miss.

.. code-block:: text

   Startpoint: scan_lockup_tile0_8 (negative level-sensitive latch clocked by clk)
   Endpoint: g_tile[0].u_tile (rising edge-triggered flip-flop clocked by clk)
           -121.93   slack (VIOLATED)

The paths carry data only in shift mode, where ``scan_in`` has 1000 ps at
4 ns. The functional constraints give ``scan_in`` the 380 ps input budget
at 941 ps, and the flow's constraints give ``scan_en`` its shift budget
but not ``scan_in``. Both need the same exception for ``scan_in`` (a
setup multicycle of 4, or a setup false path in ``func``). Without it
sign-off's ``func`` mode reports them too, with 21 endpoints missing at SS
(see the sign-off timing below).

Routing and ECO
===============

Signals are routed on M2 to M7 (M1 carries only the cells' pins), clocks
on M4 to M7, and M8 and M9 carry only the supply mesh. At global route one
M2 gcell edge stood one track over the adjusted capacity with free tracks
left, and the worst functional setup slack was -5.1 ps, so detailed
routing went ahead. It converged to no violations in 49 s. The kit's LEF
has no antenna rules, and check_antennas found nothing before or after
detailed routing.

The ECO round on the extracted wires added 5,212 hold buffers, most of
them to lift ends that met hold by 5 to 10 ps to the 10 ps margin, and was
routed again to no violations.

Results
=======

Setup and hold are the worst slack at each corner. Port registers are the
worst distance of a register on a port path from its clock's mean
arrival.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS SS
     - TNS SS
     - WNS FF
     - Hold SS
     - Hold FF
     - clk latency SS
     - clk latency FF
     - Port registers SS / FF
     - Router violations
   * - placement (ideal clocks)
     - 0.0
     - 0
     - 0.0
     - -7.6
     - -7.6
     - 
     - 
     - 
     - 
   * - earlier draft (placed views)
     - -830.5
     - -4,314,855
     - 
     - -782.2 (either corner)
     - 
     - 625 to 696 (tree only)
     - 
     - 
     - 
   * - clock tree, 46 BUFx2 on ``axi_clk``
     - -6.8
     - -20.1
     - 0.0
     - -33.1
     - -72.0
     - 1196.2 to 1237.8
     - 702.8 to 740.2
     - 13.4 / 22.7 (AXI inputs not read)
     - 
   * - clock tree
     - -158.1
     - -2,177.5
     - 0.0
     - 23.2
     - 10.0
     - 1247.8 to 1302.5
     - 732.4 to 779.1
     - 24.0 / 24.1
     - 
   * - global route, before repair
     - -119.7
     - -1,466.0
     - 0.0
     - 5.6
     - -19.4
     - 
     - 
     - 
     - 
   * - global route, repaired
     - -155.4 (functional -5.1)
     - -1,990.4
     - 0.0
     - -0.6
     - 1.1
     - 
     - 
     - 
     - 
   * - detailed route, extracted
     - -121.9
     - -1,469.6
     - 0.0
     - 13.2
     - 5.0
     - 1046.9 to 1120.7
     - 596.4 to 650.9
     - 19.1 / 16.3
     - 0
   * - ECO, extracted
     - -121.9
     - -1,469.5
     - 0.0
     - 23.7
     - 12.0
     - 1046.9 to 1120.7
     - 596.4 to 650.9
     - 19.0 / 16.3
     - 0

From the clock stage on, every setup miss is one of the 16 paths from the
lockup latches behind ``scan_in`` into tile 0. The placement estimate
(``set_wire_rc -clock`` on M5) put the latency about 190 ps above the
extracted value at SS.

The port registers by group, after the ECO:

.. list-table::
   :header-rows: 1

   * - Ports
     - Registers
     - SS
     - FF
   * - ``rgn*`` inputs
     - 320
     - -9.2 to 15.9
     - -13.5 to 12.0
   * - ``tau_*`` outputs
     - 54
     - -1.8 to 19.0
     - -8.5 to 8.4
   * - ``s_axi_*`` inputs
     - 54
     - 11.1 at most
     - 16.3 at most
   * - ``scan_in``, ``scan_out``, ``rst_n``
     - 33
     - 11.1 at most
     - 15.7 at most

After routing, report_clock_skew gives 440 ps at SS and 239 ps at FF for
``clk``, and 209 and 128 ps with the tiles' internal latency counted, in
each case between a lockup latch's falling edge and a tile's ``clk`` pin.
For ``axi_clk`` it gives 201 and 119 ps, between a register and its clock
gate's clock pin, which is early by the gated branch. Between registers
the arrivals span 74 ps at SS and 55 ps at FF.

Sign-off timing
===============

sign-off's slack, electrical and clocks checks were run on the ECO's DEF
(``--out build/signoff-top-timing``). Its worst slacks, which agree with
the flow's within 15 ps at SS and 6 ps at FF:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - ``func``
     - SS
     - -130.9 (the ``scan_in`` lockup paths)
     - 42.7
   * - ``func``
     - FF
     - 276.8
     - 17.6
   * - ``shift``
     - SS
     - 1648.5
     - 42.7
   * - ``shift``
     - FF
     - 1806.3
     - 17.6

The worst ``func`` path at SS is the flow's, and the electrical check
found inputs that meet logic directly:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 3288 s
           fail port_buffers: 23 ports meet logic with no buffer or pad between: s_axi_araddr[10], s_axi_araddr[11], s_axi_araddr[2], s_axi_araddr[3], s_axi_araddr[4] and 18 more
   FAIL  slack        35 of 36 items passed, 3290 s
           fail setup/func/SS: -0.13086 ns (at least 0), scan_lockup_tile0_8/Q to g_tile[0].u_tile/scan_in[8]; 21 of 35557 endpoints miss, by 1.639 ns in all

The placement buffers no ports, so the ECO stage now puts a BUFx2 next to
the pin of each input that reaches a cell other than a buffer (25 ports).
The ECO was run again with them. Its slacks, latencies and port registers
came out as in the table above, and the router left no violations. The
sign-off check was not run again on that layout.

GDS
===

The final DEF is streamed by ``flow/stream_gds.py`` through the make
target ``top-gds``, with the kit's cell GDS and the tile's GDS merged in.
A block's GDS holds the kit's cells again, so those are skipped when it is
read and only the block's own cell is filled. The kit has no layout for
fakeram_256x128, which stays an empty cell, as the platform's own flow
allows. The tile's DEF streams with the changed script to the same bytes
as before.

.. code-block:: text

   stream: build/layout/batanghari_tau/batanghari_tau.gds, 233 cells from 4 GDS files, dbu 0.00025 um
   stream: tau_tile from /work/main/build/layout/tau_tile/tau_tile.gds
   stream: fakeram_256x128 left empty

Not run
=======

- sign-off's drc and lvs on the merged GDS, the full sign-off, and the
  timing checks on the ECO with the port buffers.
- a typical corner in the flow, so the clock slew limit at TT (60 ps) was
  not checked here. The largest slew at a register in the tree builder's
  report is 32.9 ps.
- the placement again with the tile's final views. The committed placement
  was made with the tile's placed views, and the tree and later stages
  use the final ones.
