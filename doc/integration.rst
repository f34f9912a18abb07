==================================
batanghari-tau: integration notes
==================================

batanghari-tau is delivered as a hardened block: one GDS with the eight
tile instances merged in, its LEF abstract, Liberty timing models at the
slow, typical and fast corners, the gate netlist, SPEF and the sign-off
SDC for each mode. The tile's GDS, LEF, timing models, netlist, SPEF and
SDCs come with it for timing the block flat. ``make handoff`` collects
these files in ``build/handoff`` and writes their sizes and SHA-256 sums to
``MANIFEST`` there. This note gives what the chip must provide around the
block and what was and was not checked.

Delivered files
===============

The files of release 1.5, as run clean-signoff-12 on commit 7cd27ab wrote
them (``make handoff``, ``build/handoff/MANIFEST``):

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``batanghari_tau.func.sdc``
     - 2,041
     - ``4984e3e6e49f415f01daf06a6f59465d2cb14d8104218e325e2569d631dfdef3``
   * - ``batanghari_tau.gds``
     - 235,135,726
     - ``13001286d9673ee980b445cc591cc70ab7e88ce83bd08a6fc568e797b84ecec9``
   * - ``batanghari_tau.lef``
     - 118,321
     - ``39a11fc5b76fdf6580c891c5c63334e3f79fbff263e0991c3e018141dc30f429``
   * - ``batanghari_tau.shift.sdc``
     - 1,640
     - ``1842697fc12b3e831e2b3e05196c6fcc0923c594596cdc137a6bb8e49342396e``
   * - ``batanghari_tau.spef``
     - 91,245,832
     - ``8f8870d31ab60a2ba0da25990cf8c4410795b9e7dac137f50fe0d2b2192b6ce5``
   * - ``batanghari_tau.v``
     - 13,460,088
     - ``95c1a08964ee292f31b659c03bb02f7baf2ef40e5628213d5ca9b524fb73e991``
   * - ``batanghari_tau_ff.lib``
     - 1,483,046
     - ``308258384a9da41736614d851c12615107d87265223ff7298034cc2417a82366``
   * - ``batanghari_tau_ss.lib``
     - 1,491,439
     - ``78a5d072fa22753a3a6a54c31c766546b43ff5cf63d9b5a42366b0ed988f81f2``
   * - ``batanghari_tau_tt.lib``
     - 1,484,072
     - ``8fb611fe2a16e6dae03c491a2472f87d6a512bcca2039db24d1d741d89a4c860``
   * - ``tau_tile.func.sdc``
     - 1,449
     - ``697f0d042de03405b5ec3838537302a42a91cbc69d3f92fab61b978c178c48cf``
   * - ``tau_tile.gds``
     - 88,547,926
     - ``16da46ac9fcc8d3b9b577cefbea78264615b270104b0547a7c29176523c327e2``
   * - ``tau_tile.lef``
     - 37,055
     - ``eab93645082cc7b9b03b3d50e970309d37e970e9dd71d257188bcd59d3bbd04c``
   * - ``tau_tile.shift.sdc``
     - 784
     - ``d4b9360b9572d98244775d554b07c0d603e85a58ebb5e482b9fbd5f6264d68df``
   * - ``tau_tile.spef``
     - 62,355,407
     - ``79fcb6482ee3b045803e892ef6d648f344442a8d5c29eb83c8844a87bf587359``
   * - ``tau_tile.v``
     - 13,629,150
     - ``53466a6309a6340ccf558dcfe8fe84ba11373fe1881b6c0f8f6166e6b93783b4``
   * - ``tau_tile_ff.lib``
     - 617,793
     - ``ad4bb50e2156cb90ff9586562f4c2784713bba676cbce56dd3dc31dce0aebae4``
   * - ``tau_tile_ss.lib``
     - 599,187
     - ``70130ee184d1567901279ad4d85b46294584033031db221b1121f561bf6a1c31``
   * - ``tau_tile_tt.lib``
     - 610,714
     - ``040a17594a436fb6688916e71a77e28142d6abf28d08211a8c9f9fa1afe2e21f``

The nine ``tau_tile`` files are those of releases 1.1 to 1.4, byte for
byte: the tile is not touched. The top's SDCs and LEF abstract are those
of releases 1.3 and 1.4, byte for byte. The top's GDS, netlist, SPEF and
timing models are new, since its ECO stage changed.

The top's files of release 1.4, as run clean-signoff-10 on commit db9745c
wrote them (its tile files are those above):

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``batanghari_tau.func.sdc``
     - 2,041
     - ``4984e3e6e49f415f01daf06a6f59465d2cb14d8104218e325e2569d631dfdef3``
   * - ``batanghari_tau.gds``
     - 236,573,328
     - ``7d3d4376ebc21938e7c0ea8d6d1cc0810b382cbdd784903e233464395565a26d``
   * - ``batanghari_tau.lef``
     - 118,321
     - ``39a11fc5b76fdf6580c891c5c63334e3f79fbff263e0991c3e018141dc30f429``
   * - ``batanghari_tau.shift.sdc``
     - 1,640
     - ``1842697fc12b3e831e2b3e05196c6fcc0923c594596cdc137a6bb8e49342396e``
   * - ``batanghari_tau.spef``
     - 92,477,131
     - ``e7e343cf53eb701d96f0c86e4b48e858ca0ba0aaae32fcbf2a651672b43cb172``
   * - ``batanghari_tau.v``
     - 13,780,289
     - ``d16269833fbe04c176458fe525c93b87b9cfaad482194e9b47e6c34e770ee0cd``
   * - ``batanghari_tau_ff.lib``
     - 1,461,755
     - ``a24d4c73f00dad59cf38e7f33346cb58db490e9142105edceb99db12c15ec57e``
   * - ``batanghari_tau_ss.lib``
     - 1,476,291
     - ``cc185dd3551b82b2034bc323b4891728edcd2124d483edeadba1a8bccf4f9b51``
   * - ``batanghari_tau_tt.lib``
     - 1,463,091
     - ``a2940cc2f73f4ee46bfb7e46d8dcccfb7bbabf6dec4fb1f37f012645b295f400``

Each timing model is written with only its own corner loaded, from the
functional constraints with ``scan_en`` left free and without input
driving cells, so it holds the shift paths too. The layout has one
extraction corner, so one SPEF serves every corner. The models were
checked against the timer on the routed layout with its SPEF (``make
check-views``): every input's setup and hold and every output's
clock-to-output, at SS, TT and FF, agree within 4.0 ps for every
port group (``make check-views`` on release 1.5's top, run
clean-signoff-12; 4.0 ps in release 1.4's run clean-signoff-10).

The clock-to-output tables of the models carry no timing derate, while
their setup and hold tables do. A chip timer that applies the block's
derates (late 1.05, early 0.95) to the model's arcs reproduces the
layout. Read raw, a clock-to-output is about 5% short at each corner.

The models time ``scan_en`` as a single-cycle input, so a chip timer
that leaves ``scan_en`` free in functional timing reports it failing at
SS. The chip must hold ``scan_en`` constant in functional timing, or copy
the block's multicycle paths for it (setup 4 and hold 3 to ``clk``, setup
2 and hold 1 to ``axi_clk``).

In scan shift ``scan_en`` is timed by ``make check-views``, which fails
if it misses setup or hold at SS or FF with the shift constraints'
input delays (1,000 ps late, 0 ps early, from the mean clock arrival).
The window that ``scan_en`` needs at the block's pin around a clock edge
(setup plus hold, with the clock uncertainty), from run
clean-signoff-12:

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Setup (ps)
     - Hold (ps)
     - Window (ps)
     - Spare of 4,000 ps (ps)
     - Setup slack (ps)
     - Hold slack (ps)
   * - SS
     - ``clk``
     - 1,065.5
     - 431.3
     - 1,496.9
     - 2,503.1
     - 1,241.5
     - 182.1
   * - SS
     - ``axi_clk``
     - 471.2
     - 311.5
     - 782.8
     - 3,217.2
     - 1,835.8
     - 301.9
   * - FF
     - ``clk``
     - 558.0
     - 349.1
     - 907.0
     - 3,092.9
     - 1,965.2
     - 74.1
   * - FF
     - ``axi_clk``
     - 138.0
     - 284.8
     - 422.8
     - 3,577.2
     - 2,385.2
     - 138.4

Clocks
======

``clk`` (941 ps) and ``axi_clk`` (1882 ps) both enter on the west edge.
``axi_clk`` must be divided from ``clk`` and synchronous to it, with its
rising edges on every second rising edge of ``clk``. The block times every
path between the two as a single-cycle path and has no synchronizer
between them. Inside the block, ``clk`` runs unloaded from a buffer at
its pin to the middle of the strip and is balanced from there to every
column, so the insertion delay seen at the pin is the same for every
region. The eight tiles' ``clk`` pins have a tree of their own from the
trunk's end and arrive within 1.8 ps of each other at SS, late edge
(``make report-paths``, run clean-signoff-12). ``axi_clk`` runs beside
the trunk out and back in buffers of its own and is trimmed to ``clk`` at
the register block, within 9 ps at SS and FF on the flow's extraction.
Both levels' clock trees are SLVT.

The request toggle into the register file, the toggle back and the
response data are among the paths between ``clk`` and ``axi_clk``. With
no synchronizer, they set how far apart the rising edges at the two pins
may be. The timing models hold only port arcs, so a chip timer does not
see these paths, and the chip's clock divider and tree must keep the
offset within the following bounds. They are the worst setup and hold
slack of the paths each way, on sign-off's extraction with both clocks
at their pins at zero offset (``make report-paths``, run
clean-signoff-12). A later ``axi_clk`` adds to the setup of paths into
``axi_clk`` and takes from their hold, and the other way round for paths
into ``clk``.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` to ``axi_clk``, setup, hold (ps)
     - ``axi_clk`` to ``clk``, setup, hold (ps)
     - ``axi_clk`` may be later than ``clk`` by (ps)
     - ``axi_clk`` may be earlier than ``clk`` by (ps)
   * - SS
     - +83.6, +120.8
     - +87.1, +71.1
     - 87.1
     - 71.1
   * - FF
     - +296.5, +52.1
     - +257.3, +26.6
     - 52.1
     - 26.6

Over both corners, the ``axi_clk`` pin's rising edge must therefore come
at most 52.1 ps after and at most 26.6 ps before that of ``clk``. Beyond
that, the block can drop a write that it answers OKAY or return the
previous read's data.

The insertion delay from each clock pin to the port registers (the first
register behind an input, the last ahead of an output), as the timer
gives it on release 1.5's routed layout with the flow's extraction, one
corner at a time, on the late edge (``make check-views``, run
clean-signoff-12):

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Side
     - Registers
     - Mean (ps)
     - Min (ps)
     - Max (ps)
     - Spread (ps)
   * - SS
     - ``axi_clk``
     - inputs
     - 69
     - 702.0
     - 690.3
     - 707.0
     - 16.8
   * - SS
     - ``axi_clk``
     - outputs
     - 21
     - 704.5
     - 703.2
     - 707.0
     - 3.9
   * - SS
     - ``clk``
     - inputs
     - 321
     - 685.9
     - 667.6
     - 702.2
     - 34.6
   * - SS
     - ``clk``
     - outputs
     - 74
     - 688.2
     - 675.4
     - 714.5
     - 39.1
   * - TT
     - ``axi_clk``
     - inputs
     - 69
     - 556.1
     - 548.8
     - 558.9
     - 10.1
   * - TT
     - ``axi_clk``
     - outputs
     - 21
     - 556.1
     - 554.7
     - 558.4
     - 3.7
   * - TT
     - ``clk``
     - inputs
     - 321
     - 546.5
     - 529.5
     - 558.2
     - 28.7
   * - TT
     - ``clk``
     - outputs
     - 74
     - 548.5
     - 538.2
     - 575.9
     - 37.7
   * - FF
     - ``axi_clk``
     - inputs
     - 69
     - 475.7
     - 469.9
     - 478.3
     - 8.3
   * - FF
     - ``axi_clk``
     - outputs
     - 21
     - 474.3
     - 470.4
     - 476.8
     - 6.4
   * - FF
     - ``clk``
     - inputs
     - 321
     - 469.3
     - 452.8
     - 482.0
     - 29.2
   * - FF
     - ``clk``
     - outputs
     - 74
     - 471.2
     - 462.0
     - 500.1
     - 38.1

Release 1.4 gave 685.9 ps (``clk`` inputs) and 688.3 ps (``clk``
outputs) at SS in run clean-signoff-10, and release 1.2 759.8 ps and
761.9 ps in run clean-signoff-7.

Sign-off's own extraction reads the clock paths a few per cent slower.
Its mean arrival at the ``clk`` registers, midway between the edges, is
672.6, 540.1 and 467.2 ps at SS, TT and FF in release 1.5 (run
clean-signoff-12; 672.4, 539.9 and 467.0 ps in release 1.4). Release 1.0
gave 1,046.8 ps at SS on the flow's extraction, so a chip tree balanced
for release 1.0 must be balanced again. The models' clock-to-output
includes this delay, and the chip's tree must balance the regionizer's
and the global trigger's registers against it.

In scan shift both clocks run at 4.0 ns (250 MHz) with ``scan_en``
high.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - south
     - ``rgn0_*`` to ``rgn7_*``, each under its own region column, west to
       east
   * - north
     - ``tau_valid``, ``tau_last``, ``tau_data``, at the middle
   * - west
     - ``clk``, ``axi_clk``, ``rst_n``, ``s_axi_aresetn``, ``s_axi_*``,
       ``scan_en``, ``scan_in``, ``scan_out``

The port budgets of the specification count from the mean clock arrival
at the block's own registers. The block was signed off with every input
driven by a ``BUFx4_ASAP7_75t_R`` and every output loaded with 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input budget (``func``)
     - Output budget (``func``)
   * - region streams ``rgn*``
     - 380 ps
     - 
   * - taus ``tau_*``
     - 
     - 400 ps
   * - AXI4-Lite ``s_axi_*``
     - 1,000 ps (``axi_clk``)
     - 1,000 ps (``axi_clk``)
   * - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 380 ps
     - 400 ps

In ``shift`` every input and output has 1,000 ps.

The region streams and the tau output have no back-pressure. The
regionizer must send at most 24 words a region-event on average to
sustain one event every 24 cycles, and may run at most 16 events ahead
in any region before events are cut.

Measured at the ports
=====================

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Measured
     - Run
   * - tile latency, first candidate in to last tau out
     - 60 cycles
     - 57 cycles
     - tile bench ``+test=latency``, clean-signoff-12
   * - block latency, last region word in to last tau out
     - 84 cycles
     - 80 cycles
     - top bench ``+test=latency``, clean-signoff-12
   * - sustained event interval
     - 24 cycles
     - 24 cycles
     - ``+test=workload`` at both levels, clean-signoff-12
   * - claim arbiter loop, routed slack at SS with no timing exception
     - not negative
     - +139.3 ps, ``claimed[6]`` to ``claimed[12]`` of ``u_classifier.u_claim_arbiter``, 11 levels of logic
     - ``make check-claim-loop``, clean-signoff-12

Resets
======

Both resets are synchronous and active low. ``rst_n`` must be held for
at least 16 ``clk`` cycles and ``s_axi_aresetn`` for at least 4
``axi_clk`` cycles. The interface specification gives what each does.

A reset clears the framing of every region stream, and words sent during
``rst_n`` are dropped. After ``rst_n`` the regionizer must start all
eight streams with the first word of one common crossing, since the
streams carry no event number, and must not finish an event that the
reset cut short.

The AXI4-Lite port takes no transfer at an ``axi_clk`` edge after the
first ``clk`` edge that samples ``rst_n`` low, except one at the next
``axi_clk`` edge when that ``clk`` edge falls midway between two
``axi_clk`` edges. Every transfer taken is performed and answered OKAY,
and the reset then returns the registers to their reset values. A
master that holds a transfer valid across the reset has it taken after
the reset.

Power
=====

Signals use M1 to M7. M8 and M9 carry only the supplies ``VDD`` and
``VSS`` at 0.7 V, and the chip's bumps land on the M9 straps, which run
north to south every 21.6 um for each rail.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - total power, workload activity at TT, 941 ps
     - 183.6 mW
   * - current in ``VDD`` and in ``VSS`` (the same)
     - 262 mA
   * - tiles and SRAMs
     - 159.6 mW, each tile at the 12.94 mW of its own workload run, each
       SRAM at its Liberty view and the 4 mW assumed
   * - the top's own logic
     - 24.0 mW, of which 8.3 mW in its clock tree
   * - leakage of the top's own logic at TT (the tiles' is in their figure)
     - 1.23 mW
   * - static drop, worst rail
     - 0.97% of the supply in the top (limit 2%), 0.23% in a tile (limit
       1%)

The activity is that of the top bench's ``workload`` run, one event every
24 cycles. The static drop is computed with every M9 strap held at the
supply as an ideal source, and on top of the tile's own share. A bump
array on the M9 straps adds its own drop, so the chip's bump pitch must be
checked against the 3% that the specification allows in all.

Scan
====

The block has 16 scan chains. Top chain ``k`` runs from ``scan_in[k]``
through the top's ``axi_clk`` flip-flops of its band, then through chain
``k`` of tiles 0 to 7 in order, and back west through the top's ``clk``
flip-flops to ``scan_out[k]``. A lockup latch is placed at each tile
hand-off and after tile 7, nine a chain. Shift runs at 4.0 ns on both
clocks with ``scan_en`` high, ``scan_en`` must settle within 1,000 ps of
the mean clock arrival, and the chains must be flushed for at least as
many cycles as the longest chain holds flip-flops.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flip-flops
     - of which in the tiles
     - Lockup latches
   * - 0
     - 5,359
     - 4,296
     - 9
   * - 1
     - 5,331
     - 4,304
     - 9
   * - 2
     - 5,344
     - 4,304
     - 9
   * - 3
     - 5,345
     - 4,304
     - 9
   * - 4
     - 5,346
     - 4,304
     - 9
   * - 5
     - 5,348
     - 4,304
     - 9
   * - 6
     - 5,338
     - 4,304
     - 9
   * - 7
     - 5,341
     - 4,304
     - 9
   * - 8
     - 5,339
     - 4,296
     - 9
   * - 9
     - 5,362
     - 4,304
     - 9
   * - 10
     - 5,345
     - 4,304
     - 9
   * - 11
     - 5,335
     - 4,304
     - 9
   * - 12
     - 5,344
     - 4,304
     - 9
   * - 13
     - 5,345
     - 4,304
     - 9
   * - 14
     - 5,351
     - 4,304
     - 9
   * - 15
     - 5,332
     - 4,304
     - 9

Chains are stitched by placement and, at the top, again by clock leaf
once the tree is built, so their order is given only by the netlist
that is delivered. The order differs from release 1.3's, since release
1.4 is laid out afresh; chain 9 is the longest with 5,362 flip-flops.

SRAM
====

Each region's SRAM is the kit's 256 x 128 abstract (``fakeram_256x128``),
which has typical-only timing and power views and an empty layout. Every
figure that touches it is an estimate: its paths are timed with the
typical view derated by 10% instead of 5%, its power is taken as 4 mW,
and the GDS holds only its outline. When the real macro arrives, the
block must be timed again at SS and FF with its views (read paths from
the SRAM to the feeders, writes from the write queues, hold into its pins
at FF), its power and drop computed again, its supply pins joined to the
M6 straps over it, and the GDS merged with its layout and checked for DRC
and LVS.

What was not checked
====================

- DRC runs on sampled windows of the die, as the sign-off command draws
  them (460 of about 2,300 at the top, 36 of 140 in the tile), not on the
  whole die.
- Static drop assumes ideal supplies at the M9 straps, and the SRAMs'
  power is assumed.
- Equivalence of the netlists with the RTL is proven with ``scan_en`` at 0
  and the scan outputs left out. The chains are checked by a shift
  simulation through every chain of the stitched netlists instead.
- The sign-off command's register comparison of the tile's netlist with
  its RTL rests 1,412 of 25,871 compare points of the calibration unit on
  20,000 random cycles.
- LVS traces the GDS's metal and vias to the cells' pins. The kit has no
  LVS deck, so no device was extracted.
- The timing models were compared with the layout at one table point of
  each, on the rising clock edge. Pin capacitances, transition limits and
  output slews were not compared.
