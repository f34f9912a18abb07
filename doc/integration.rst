==================================
batanghari-tau: integration notes
==================================

batanghari-tau is delivered as a hardened block: one GDS with the eight
tile instances merged in, its LEF abstract, Liberty timing models at the
slow, typical and fast corners, the gate netlist, SPEF and the sign-off
SDC for each mode. The tile's GDS, LEF, timing models, netlist and SPEF
come with it for timing the block flat. ``make handoff`` collects these
files in ``build/handoff``. This note lists what the chip must provide
around it.

Each timing model is written with only its own corner loaded, from the
functional constraints with ``scan_en`` left free and without input
driving cells, so it holds the shift paths too. The multicycle paths of
``scan_en`` are left out of the models, which time it as a single-cycle
input and are pessimistic there. The layout has one extraction corner,
so one SPEF serves every corner.

Clocks
======

``clk`` (941 ps) and ``axi_clk`` (1882 ps) both enter on the west edge.
``axi_clk`` must be divided from ``clk`` and synchronous to it, with its
rising edges on every second rising edge of ``clk``; the block times every
path between the two as a single-cycle path and has no synchronizer
between them. Inside the block, ``clk`` runs unloaded to the middle of
the strip and is balanced from there to every column, so the insertion
delay seen at the pin is the same for every region.

In scan shift both clocks run at 4.0 ns with ``scan_en`` high.

Resets
======

Both resets are synchronous and active low. ``rst_n`` must be held for
at least 16 ``clk`` cycles and ``s_axi_aresetn`` for at least 4
``axi_clk`` cycles; the interface specification gives what each does.

A reset clears the framing of every region stream, and words sent during
``rst_n`` are dropped. After ``rst_n`` the regionizer must start all
eight streams with the first word of one common crossing, since the
streams carry no event number, and must not finish an event that the
reset cut short.

Ports and pin sides
===================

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

Input budgets are 380 ps on the region streams and 1000 ps on AXI4-Lite;
output budgets are 400 ps on the taus and 1000 ps on AXI4-Lite, all from
the mean clock arrival at the block's port registers. The block
presents a ``BUFx4_ASAP7_75t_R`` drive and expects at most 10 fF of load.

The region streams and the tau output have no back-pressure. The
regionizer must send at most 24 words a region-event on average to
sustain one event every 24 cycles, and may run at most 16 events ahead
in any region before events are cut.

Power
=====

Signals use M1 to M7. M8 and M9 carry only the supplies ``VDD`` and
``VSS``; the chip's bumps land on the M9 straps. The static IR-drop limit
of 3% is shared: 1% within a tile and 2% at the top. The top's share is
computed with 4 mW for each SRAM and with the supplies fed at a bump
array on M9 at a pitch of 50 um for each rail; a sparser array must be
checked again.

Scan
====

The block has 16 scan chains. Top chain ``k`` runs from ``scan_in[k]``
through the top's ``axi_clk`` flip-flops of its band, then through chain
``k`` of tiles 0 to 7 in order, and back west through the top's ``clk``
flip-flops to ``scan_out[k]``. A lockup latch is placed at each tile
hand-off and after tile 7. ``scan_in`` and ``scan_out`` are on
the west edge. Chains are stitched by placement, so their lengths and
order are given in the netlist that is delivered.
