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

The files of release 1.0, as run clean-signoff-3 on commit c696c87 wrote them:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``batanghari_tau.func.sdc``
     - 2,041
     - ``4984e3e6e49f415f01daf06a6f59465d2cb14d8104218e325e2569d631dfdef3``
   * - ``batanghari_tau.gds``
     - 232,526,948
     - ``b4e4d301f8f4446ff40c1f052e30df340d281d5203dc1fb77758493e1952dbde``
   * - ``batanghari_tau.lef``
     - 118,321
     - ``39a11fc5b76fdf6580c891c5c63334e3f79fbff263e0991c3e018141dc30f429``
   * - ``batanghari_tau.shift.sdc``
     - 1,640
     - ``1842697fc12b3e831e2b3e05196c6fcc0923c594596cdc137a6bb8e49342396e``
   * - ``batanghari_tau.spef``
     - 89,750,968
     - ``00c4f63807e61b2073d5377f48b316bc368aadda26308f36e118ac8e39011686``
   * - ``batanghari_tau.v``
     - 14,242,382
     - ``15a09c09f6c80ffb03c73f88bdb99fbee4093630abff95e0352e51751fc88751``
   * - ``batanghari_tau_ff.lib``
     - 1,417,818
     - ``c7f605d3f218d65613a2a6c76025d75c99de74db166ed4fac9964515b55e8bbf``
   * - ``batanghari_tau_ss.lib``
     - 1,432,019
     - ``b9681f5c6e805efc76afb01e3fe4f37a2cd4f7f96dff9c290270758e52f91f63``
   * - ``batanghari_tau_tt.lib``
     - 1,439,785
     - ``43df145a67ca9e1a258a221a795969950a4a0bfdd96dd09f324584e81c712eaf``
   * - ``tau_tile.func.sdc``
     - 1,449
     - ``697f0d042de03405b5ec3838537302a42a91cbc69d3f92fab61b978c178c48cf``
   * - ``tau_tile.gds``
     - 87,885,274
     - ``427088cc2dc8bd3001da7977688c0b6daa0b1bc8d5eac63bb904c347454c2a2b``
   * - ``tau_tile.lef``
     - 37,055
     - ``eab93645082cc7b9b03b3d50e970309d37e970e9dd71d257188bcd59d3bbd04c``
   * - ``tau_tile.shift.sdc``
     - 784
     - ``d4b9360b9572d98244775d554b07c0d603e85a58ebb5e482b9fbd5f6264d68df``
   * - ``tau_tile.spef``
     - 62,415,019
     - ``de520fbbd0c57d781462ebef5a0428bd07c2e6de7b266b3e02591eed01072237``
   * - ``tau_tile.v``
     - 13,685,497
     - ``b8ae541f82572986a162fedca91e0b3babf2942aaa3cf426e49bac6f5373903f``
   * - ``tau_tile_ff.lib``
     - 631,666
     - ``6dbc0702e05be5426d8a8f0e72f92ebc2423ec4085bf9dd02f2d8d368c102d49``
   * - ``tau_tile_ss.lib``
     - 618,233
     - ``c005dd05cac611fb7c7c9514ec3777ad0b6ab762b6696977951cb5979d440fa2``
   * - ``tau_tile_tt.lib``
     - 627,732
     - ``060135d9d220db22d868eb2a57fdeec58598004c13fb1c8a5b5c16acea8e2d3a``

Each timing model is written with only its own corner loaded, from the
functional constraints with ``scan_en`` left free and without input
driving cells, so it holds the shift paths too. The layout has one
extraction corner, so one SPEF serves every corner. The models were
checked against the timer on the routed layout with its SPEF (``make
check-views``): every input's setup and hold and every output's
clock-to-output, at SS, TT and FF, agree within 5.2 ps for every
port group (run record *Timing models against the routed layout*).

The clock-to-output tables of the models carry no timing derate, while
their setup and hold tables do. A chip timer that applies the block's
derates (late 1.05, early 0.95) to the model's arcs reproduces the
layout. Read raw, a clock-to-output is about 5% short at each corner.

The models time ``scan_en`` as a single-cycle input. With the clock
uncertainty, ``scan_en`` needs a window of about 1,490 ps around a
``clk`` edge at SS and 910 ps at FF, which functional timing at 941 ps
cannot give at SS, so a chip timer that leaves ``scan_en`` free in
functional timing reports it failing. The chip must hold ``scan_en`` constant in
functional timing, or copy the block's multicycle paths for it (setup 4
and hold 3 to ``clk``, setup 2 and hold 1 to ``axi_clk``). At the 4.0 ns
shift period the input has more than 2.3 ns to spare at SS.

Clocks
======

``clk`` (941 ps) and ``axi_clk`` (1882 ps) both enter on the west edge.
``axi_clk`` must be divided from ``clk`` and synchronous to it, with its
rising edges on every second rising edge of ``clk``. The block times every
path between the two as a single-cycle path and has no synchronizer
between them. Inside the block, ``clk`` runs unloaded to the middle of
the strip and is balanced from there to every column, so the insertion
delay seen at the pin is the same for every region.

The insertion delay from each clock pin to the port registers (the first
register behind an input, the last ahead of an output), as the timer
gives it on the routed layout one corner at a time:

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Mean (ps)
     - Min (ps)
     - Max (ps)
     - Spread (ps)
   * - SS
     - ``clk``
     - 1,046.8
     - 1,027.5
     - 1,063.3
     - 35.8
   * - SS
     - ``axi_clk``
     - 1,066.2
     - 1,055.2
     - 1,073.5
     - 18.3
   * - TT
     - ``clk``
     - 774.6
     - 758.8
     - 789.8
     - 31.0
   * - TT
     - ``axi_clk``
     - 790.3
     - 780.0
     - 797.0
     - 17.0
   * - FF
     - ``clk``
     - 610.9
     - 594.3
     - 624.8
     - 30.5
   * - FF
     - ``axi_clk``
     - 626.0
     - 609.3
     - 636.3
     - 27.0

The models' clock-to-output includes this delay: ``tau_valid`` leaves
1,225 ps after the rising ``clk`` edge at SS, of which about
1,046 ps is insertion. The chip's tree must balance the
regionizer's and the global trigger's registers against it.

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
     - tile bench ``+test=latency``, clean-signoff-3
   * - block latency, last region word in to last tau out
     - 84 cycles
     - 80 cycles
     - top bench ``+test=latency``, clean-signoff-3
   * - sustained event interval
     - 24 cycles
     - 24 cycles
     - ``+test=workload`` at both levels, clean-signoff-3
   * - claim arbiter loop, routed slack at SS with no timing exception
     - not negative
     - +165.4 ps, ``claimed[8]`` to ``claimed[13]`` of ``u_classifier.u_claim_arbiter``, 11 levels of logic
     - ``make check-claim-loop``, clean-signoff-3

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

An AXI4-Lite transfer that the register file has not performed by the
first ``clk`` edge that samples ``rst_n`` low completes once, with
SLVERR and read data 0, and changes no register.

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
     - 185.3 mW
   * - current in ``VDD`` and in ``VSS`` (the same)
     - 265 mA
   * - tiles and SRAMs
     - 160.5 mW, each tile at the 13.05 mW of its own workload run, each
       SRAM at its Liberty view and the 4 mW assumed
   * - the top's own logic
     - 24.8 mW, of which 8.1 mW in its clock tree
   * - leakage of the top's own logic at TT (the tiles' is in their figure)
     - 1.21 mW
   * - static drop, worst rail
     - 0.97% of the supply in the top (limit 2%), 0.27% in a tile (limit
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
     - 5,332
     - 4,296
     - 9
   * - 1
     - 5,341
     - 4,304
     - 9
   * - 2
     - 5,342
     - 4,304
     - 9
   * - 3
     - 5,341
     - 4,304
     - 9
   * - 4
     - 5,341
     - 4,304
     - 9
   * - 5
     - 5,341
     - 4,304
     - 9
   * - 6
     - 5,342
     - 4,304
     - 9
   * - 7
     - 5,341
     - 4,304
     - 9
   * - 8
     - 5,332
     - 4,296
     - 9
   * - 9
     - 5,342
     - 4,304
     - 9
   * - 10
     - 5,341
     - 4,304
     - 9
   * - 11
     - 5,342
     - 4,304
     - 9
   * - 12
     - 5,340
     - 4,304
     - 9
   * - 13
     - 5,342
     - 4,304
     - 9
   * - 14
     - 5,341
     - 4,304
     - 9
   * - 15
     - 5,342
     - 4,304
     - 9

Chains are stitched by placement, so their order is given only by the
netlist that is delivered.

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
