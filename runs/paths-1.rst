=====================================
Worst paths and clock arrivals, run 1
=====================================

This run lists the worst setup and hold paths of both levels' final
stage (``5_eco``) with the units they join, breaks the top's ``clk``
arrivals down by register group, and ranks the top's clock nets by slew.
It changes no layout. ``make report-paths`` ran on commit c8eff93 with the
DEF and SPEF files of the last whole sign-off's layouts, and wrote its
reports to ``build/paths/<level>/<mode>-<corner>.rpt`` with the full path
reports beside them (``.max.rpt`` and ``.min.rpt``).

Conditions
==========

Each session times one mode at one corner, as sign-off does. The top is
timed with the tile's Liberty view of the same corner and the SRAM's
single view, from the flow's extracted SPEF and the mode's SDC with its
5% derates, propagated clocks and recovery, removal and clock gating
checks on. Setup is read at SS and hold at FF. Shift setup was not run,
because sign-off gives it more than 1.5 ns of slack at every corner on
both levels. Shift hold was run at FF on both levels.

OpenROAD times the sessions. The layout tool's timer, given the same tile
files and the ``func`` SDC, reported a worst setup slack of 11.7 ps on a
path from ``u_strip_builder.strip_pt[2]`` that OpenROAD times at 53.4 ps
and sign-off at 60.5 ps. With ``scan_en`` left free the layout tool gives
38.6 ps, so the fault follows the case analysis on ``scan_en``.

Worst slack against sign-off
============================

Figures are in ps.

.. list-table::
   :header-rows: 1

   * - Level
     - Check
     - Sign-off
     - This run
     - Worst path the same
   * - tile
     - setup, func, SS
     - +43.2
     - +38.8
     - yes
   * - tile
     - hold, func, FF
     - +10.6
     - +11.1
     - yes
   * - top
     - setup, func, SS
     - +15.0
     - +21.1
     - yes
   * - top
     - hold, func, FF
     - +10.8
     - +10.4
     - no, the same register bank
   * - tile
     - hold, shift, FF
     - +10.6
     - +11.1
     - yes
   * - top
     - hold, shift, FF
     - +10.8
     - +12.4
     - no
   * - top
     - hold, func, SS
     - +25.0
     - +25.1
     - not compared

The differences come from the parasitics. Sign-off extracts its own SPEF
from the DEF after it gives the cut layers a resistance (17.2 ohm on V1
to V3, less above), while the kit's technology LEF gives them none, and
the flow's SPEF is extracted with that LEF. Every via of the clock tree
and of the data paths is therefore free in this run. The top's ``clk``
arrivals come out about 47 ps earlier than in sign-off (mean 1,047.1 ps
against 1,093.6 ps), which shifts slack both ways
depending on how much of a path's two clock branches and data path lies
in vias. This was not confirmed by a re-extraction with those
resistances, and the 6.1 ps at the top's setup is more than the few ps
that the other checks differ by.

Top setup at SS
===============

Levels count every cell on the data path, and buffers count buffers and
inverters among them. Data is the path's delay after its start pin. Clock
columns give the midway ``clk`` or ``axi_clk`` arrival of the start and
end register. A path from a port has no start register.

.. list-table::
   :header-rows: 1

   * - Slack
     - Levels
     - Buffers
     - Data
     - Wire
     - Start clock
     - End clock
     - Start
     - End
   * - 21.1
     - 11
     - 11
     - 391.1
     - 32.7
     - 
     - 1,073.8
     - ``scan_in[8]``
     - ``u_regs.u_axi_slave.s_axi_rdata[12]`` SI
   * - 21.9
     - 12
     - 12
     - 391.3
     - 25.8
     - 
     - 1,071.6
     - ``scan_in[9]``
     - ``u_regs.u_axi_slave.s_axi_rdata[2]`` SI
   * - 22.3
     - 10
     - 10
     - 374.5
     - 23.5
     - 
     - 1,055.9
     - ``scan_in[7]``
     - ``u_regs.u_axi_slave.request_strobe[1]`` SI
   * - 24.0
     - 12
     - 12
     - 383.1
     - 33.4
     - 
     - 1,063.9
     - ``scan_in[2]``
     - ``u_regs.u_axi_slave.request_data[4]`` SI
   * - 26.8
     - 11
     - 11
     - 365.6
     - 33.3
     - 
     - 1,053.2
     - ``scan_in[1]``
     - ``u_regs.u_axi_slave.request_address[9]`` SI
   * - 27.3
     - 9
     - 9
     - 355.8
     - 6.0
     - 
     - 1,039.0
     - ``rgn7_data[12]``
     - ``g_region[7].u_ingress.port_data[12]`` D
   * - 27.3
     - 9
     - 9
     - 353.0
     - 6.4
     - 
     - 1,036.4
     - ``rgn4_data[36]``
     - ``g_region[4].u_ingress.port_data[36]`` D
   * - 28.5
     - 11
     - 11
     - 386.5
     - 15.4
     - 
     - 1,072.5
     - ``scan_in[4]``
     - ``u_regs.u_axi_slave.read_id`` SI
   * - 29.0
     - 14
     - 14
     - 386.4
     - 22.4
     - 
     - 1,077.6
     - ``scan_in[14]``
     - ``u_regs.axi_reset_n_q`` SI
   * - 30.9
     - 18
     - 6
     - 683.1
     - 10.5
     - 1,069.2
     - 1,049.7
     - ``u_merge.capture_data[268]``
     - ``u_merge.g_tile[5].u_buffer.head_pt[8]`` D

.. list-table::
   :header-rows: 1

   * - Start unit
     - End unit
     - Paths
     - Worst slack
   * - port
     - ``u_regs.u_axi_slave``
     - 6
     - 21.1
   * - port
     - ``g_region[7].u_ingress``
     - 1
     - 27.3
   * - port
     - ``g_region[4].u_ingress``
     - 1
     - 27.3
   * - port
     - ``u_regs``
     - 1
     - 29.0
   * - ``u_merge``
     - ``u_merge.g_tile[5].u_buffer``
     - 1
     - 30.9

Top hold at FF
==============

.. list-table::
   :header-rows: 1

   * - Slack
     - Levels
     - Data
     - Start clock
     - End clock
     - Start
     - End (SI)
   * - 10.4
     - 1
     - 16.2
     - 608.1
     - 605.6
     - ``g_entry[2].data[9]``
     - ``g_entry[0].data[3]``
   * - 10.5
     - 1
     - 21.9
     - 598.8
     - 605.6
     - ``g_entry[3].data[4]``
     - ``g_entry[0].data[9]``
   * - 11.0
     - 0
     - 0.1
     - 616.9
     - 620.9
     - ``g_entry[0].data[22]``
     - ``g_entry[1].data[22]``
   * - 11.1
     - 2
     - 27.6
     - 601.6
     - 610.0
     - ``g_entry[3].data[45]``
     - ``g_entry[0].data[41]``
   * - 11.2
     - 0
     - 0.1
     - 616.6
     - 620.7
     - ``g_entry[2].data[42]``
     - ``g_entry[1].data[42]``

All five are scan hops inside one merge buffer, three in
``u_merge.g_tile[5].u_buffer`` and one each in ``g_tile[3]`` and
``g_tile[2]``. Sign-off's worst hold endpoint is the fifth. The shift
session at FF gives other paths, from +12.4 ps
(``u_regs.u_apply_control.applying`` to ``u_scheduler.high_seen[1]``,
sign-off's worst hold path at SS and TT) to +13.9 ps, all direct scan
hops. Sign-off gives the same +10.8 ps in both modes, and why this run's
shift session misses the merge buffer hops was not found.

Tile setup at SS and hold at FF
===============================

.. list-table::
   :header-rows: 1

   * - Start unit
     - End unit
     - Paths
     - Worst slack
   * - ``u_classifier.u_seed_table``
     - ``u_classifier.u_pair_terms.g_unit[2].u_mass``
     - 1
     - 38.8
   * - ``u_classifier.u_rank``
     - ``u_classifier.u_rank``
     - 2
     - 40.2
   * - ``u_classifier.u_pair_terms.g_unit[4].u_mass``
     - ``u_classifier.u_pair_terms.g_unit[4].u_mass``
     - 1
     - 41.4
   * - ``u_classifier.u_seed_table``
     - ``u_classifier.u_pair_terms.g_unit[4].u_mass``
     - 3
     - 43.2
   * - ``u_classifier.u_hypotheses.g_strip[3].u_seed_strip.u_mass``
     - the same
     - 1
     - 45.5
   * - ``u_classifier.u_pair_terms.g_unit[2].u_mass``
     - the same
     - 1
     - 46.5
   * - ``u_classifier.u_hypotheses.g_strip[1].u_seed_strip.u_mass``
     - ``u_classifier.u_hypotheses.g_strip[1].u_seed_strip``
     - 1
     - 47.2

The tile's setup paths are logic, 16 to 26 cells deep with under 12 ps of
wire, and its clock skew between start and end is under 7 ps on all ten.
The worst leaves ``stream_pt[10]`` of the seed table through an INVx6
with a fanout of 60 into the mass units' adder chains. The five worst
hold paths (+11.1 to +11.5 ps) are direct scan hops inside the mass units
of ``u_pair_terms`` and of strip 3, the same in ``func`` and ``shift``.

Top clock arrivals by register group
====================================

Arrivals are in ps at SS in ``func``, midway between early and late on
the rising edge of ``clk``. Port registers take an input port or drive an
output port, grouped by the die edge of the port, and also count in their
own unit's group. No ``clk`` port register sits on the east edge.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Mean
     - Min
     - Max
     - Note
   * - port registers, north edge
     - 54
     - 1,038.1
     - 1,037.0
     - 1,040.1
     - 
   * - port registers, south edge
     - 320
     - 1,044.9
     - 1,033.1
     - 1,060.8
     - 
   * - port registers, west edge
     - 17
     - 1,055.1
     - 1,041.4
     - 1,078.0
     - shares the max
   * - ingress
     - 1,744
     - 1,046.7
     - 1,029.2
     - 1,074.2
     - 
   * - count tables
     - 2,024
     - 1,046.6
     - 1,019.3
     - 1,073.2
     - 
   * - write queues
     - 6,288
     - 1,044.7
     - 1,027.6
     - 1,061.4
     - 
   * - feeders
     - 1,408
     - 1,047.0
     - 1,023.7
     - 1,072.3
     - 
   * - scheduler
     - 30
     - 1,048.5
     - 1,037.4
     - 1,060.2
     - 
   * - merge
     - 3,049
     - 1,051.8
     - 1,018.2
     - 1,073.5
     - 
   * - register file (``u_regs``)
     - 693
     - 1,056.2
     - 1,040.2
     - 1,078.0
     - sets the max
   * - top module's own registers
     - 1,312
     - 1,049.1
     - 1,018.1
     - 1,072.2
     - lowest flip-flop
   * - lockup latches
     - 144
     - 1,007.6
     - 995.1
     - 1,022.4
     - sets the min
   * - tiles' clock pins
     - 8
     - 796.5
     - 782.4
     - 815.6
     - macro pins
   * - SRAM clock pins
     - 8
     - 1,066.0
     - 1,048.0
     - 1,077.8
     - macro pins

The 16,692 standard-cell clock pins are the set that sign-off's skew
covers, and they span 82.9 ps here, from ``scan_lockup_tile7_3``
(995.1 ps) to ``u_regs.u_register_file.done_toggle`` (1,078.0 ps).
Without the lockup latches they span 59.9 ps, from the top module's own
registers and the merge (1,018.1 ps) to the register file and the west
port registers (1,078.0 ps). Sign-off gives 111.7 ps, from a count table
register of region 5 (1,058.2 ps) to ``scan_lockup_tile1_15``
(1,169.9 ps), with a mean of 1,093.6 ps against 1,047.1 ps here. Its
maximum is a lockup latch read on the latch's own active edge, which
this run does not reproduce. The tiles' clock pins are about 250 ps
early, by the insertion delay inside the tile, and are outside the
sign-off's skew.

What limits the top's setup
===========================

Nine of the ten worst setup paths start at a port. Seven run from
``scan_in`` to the scan input of an ``axi_clk`` flip-flop of the register
block, where each chain starts. These paths hold 10 to 14 cells, every one
a buffer: the hold padding that ``scan_in`` needs at FF lies on this scan
input, and the ``func`` SDC still times it, since holding ``scan_en`` at 0
does not switch off the scan input's setup check. Each BUFx2 adds about
28 ps at SS, and the buffers take 355 to 391 ps of the 941 ps cycle after
the 380 ps input budget. The wire share is under 35 ps. The capture clock is ``axi_clk`` at the west
edge, late at 1,056 to 1,078 ps, which helps these paths. Two more paths
are region inputs into the ingress port registers, nine buffers deep.
The first register-to-register path, in the merge, has 30.9 ps.

The next run would gain margin on the ``scan_in`` paths by taking the hold
padding off them. The padding could sit after the first flip-flop of each
chain instead of ahead of it, or be made of fewer cells with more delay
each. A lockup latch at the start of each chain, as at each tile's entry,
would give that hold check half a cycle. The ingress port registers would
gain from placing them nearer their ``rgn*`` pins. No run is made for margin alone.

Clock slew at the top
=====================

Sign-off measures clock slew at register clock pins at TT (58.6 ps at
``u_regs.u_register_file.done_toggle``, bar 60 ps). At SS the same pins
reach 83.8 ps, so the SS figures below rank the nets but are not read
against the bar. The five nets below are ranked by the worst slew at their
register clock pins at SS. All are leaf nets of the ``clk`` tree
(``clock_spine_net_5``) in the middle rows of the die, which is 1,142 by
200 um.

.. list-table::
   :header-rows: 1

   * - Net
     - Slew (ps)
     - Loads
     - Wire (um)
     - Driver (um)
     - Pins x, y (um)
     - Worst load
   * - ``clknet_leaf_154_clock_spine_net_5``
     - 86.1
     - 21
     - 27
     - BUFx8 at 469, 81
     - 463 to 472, 79 to 85
     - ``g_region[3].u_ingress.u_table.next_done``
   * - ``clknet_leaf_278_clock_spine_net_5``
     - 84.1
     - 21
     - 26
     - BUFx8 at 746, 85
     - 743 to 748, 79 to 88
     - ``g_region[5].u_ingress.read_first``
   * - ``clknet_leaf_326_clock_spine_net_5``
     - 83.8
     - 11
     - 39
     - BUFx8 at 45, 76
     - 32 to 50, 72 to 88
     - ``u_regs.u_register_file.done_toggle``
   * - ``clknet_leaf_214_clock_spine_net_5``
     - 83.2
     - 20
     - 29
     - BUFx8 at 887, 84
     - 883 to 890, 77 to 86
     - ``g_region[6].u_feeder.lane_west[37]``
   * - ``clknet_leaf_317_clock_spine_net_5``
     - 73.7
     - 21
     - 48
     - BUFx12 at 332, 83
     - 319 to 339, 74 to 88
     - ``g_region[0].u_feeder.lane_west[25]``

The first four are driven by BUFx8 leaf buffers with 11 to 21 loads on
short wires (26 to 39 um), so the load, not the wire, sets their slew. The
third holds the pin that sets the sign-off figure at TT. Tracing the
leaves showed that each of the slowest ones also drives an SRAM's clock
pin (25 fF, as much as 40 register pins), which the clock script joined
to the nearest register leaf after the tree was built. The clock script
now gives each SRAM a leaf buffer of its own (section *On the release
build*).

Ranked over every load, the worst three are the top nets of the two
trees: ``axi_clk_line_net_10`` (142.4 ps, driven by a BUFx2 of the delay
chain at 4, 193 um and spanning 129 um of wire to ``clkbuf_0`` near the
west edge), the ``axi_clk`` port net (137.4 ps, 206 um) and the ``clk``
port net (121.9 ps, 193 um). None of these reaches a register directly.

On the release build
====================

``make report-paths`` ran again at the end of run clean-signoff-3 on
commit c696c87, after the ingress and register file changes, the SRAM
leaf buffers and the new ECO. Its worst figures against sign-off's:

.. list-table::
   :header-rows: 1

   * - Check
     - Sign-off
     - This report
   * - tile setup, func, SS
     - +43.2
     - +38.8
   * - tile hold, func, FF
     - +10.6
     - +11.1
   * - top setup, func, SS
     - +11.1
     - +16.3
   * - top hold, func, FF
     - +12.2
     - +12.6

The tile's paths are those of the first run, since the tile did not
change. At the top, all ten worst setup paths at SS now run from a region
input to its ingress port register (regions 7, 0 and 6), with 9 to 11
hold buffers and 363 to 387 ps of data delay after the 380 ps input
budget. The ``scan_in`` paths of the first run no longer lead. The five
worst hold paths at FF are scan-input links between neighbouring
flip-flops of the feeders of regions 0 and 7 and one from the
configuration bus into the merge, with no cell between them (+12.6 to
+13.8 ps).

.. list-table:: Setup at SS by unit, ten worst endpoints
   :header-rows: 1

   * - Start -> end
     - Paths
     - Worst (ps)
   * - port -> ``g_region[7].u_ingress``
     - 2
     - 16.3
   * - port -> ``g_region[0].u_ingress``
     - 3
     - 16.9
   * - port -> ``g_region[6].u_ingress``
     - 5
     - 17.2

The clock of ``clk`` by register group at SS, as the report reads it:

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Mean (ps)
     - Min (ps)
     - Max (ps)
   * - port registers, north, south and west
     - 391
     - 1,009.0 to 1,014.9
     - 997.0
     - 1,030.7
   * - ingress, count tables, write queues, feeders
     - 11,456
     - 1,011.7 to 1,018.0
     - 990.2
     - 1,038.2
   * - merge and register file
     - 3,742
     - 1,018.5 to 1,018.6
     - 1,001.4
     - 1,040.8
   * - lockup latches (rising edge)
     - 144
     - 1,000.4
     - 985.8
     - 1,020.1
   * - tiles' clock pins
     - 8
     - 785.0
     - 769.3
     - 806.1
   * - SRAM clock pins
     - 8
     - 1,036.5
     - 1,023.6
     - 1,072.8

The standard-cell registers span 55.0 ps, from a lockup latch of tile 6's
hand-off to a register of the top's own logic. Sign-off's skew of 121.8
ps again takes its largest arrival from a lockup latch on its active edge,
which this report does not read.

The top's +11.1 ps is set by the region inputs: the 380 ps budget, the
hold padding that the 0 ps minimum input delay needs at FF, and the
on-chip variation of about 1 ns of clock tree between the reference
register and the port register. A next run that had to gain margin would
clock the ingress port registers a little later than the mean (useful
skew of about 20 ps on those 320 registers), which both lengthens their
setup window and shortens the hold padding, and would give the SRAM leaf
buffers at least BUFx8: the SRAM of region 7 sits on a BUFx4 copied from
its register leaf and reads 78.8 ps of slew at SS, where the sign-off slew
check (register pins, TT) reads 25.9 ps for the whole tree.

Not run or not checked
======================

Setup in ``shift`` at SS was not run, and TT was not timed, so the
sign-off slew figure itself was not reproduced. The lockup latches'
arrivals are read on the rising edge of ``clk``. Sign-off reads each
register's active edge, which for the latches is not the same, and its
largest arrival (``scan_lockup_tile1_15`` at 1,169.9 ps) is not matched
here. The cause of the 47 ps offset in clock arrivals was not confirmed
by a new extraction. 437 drivers at the top and 28 in the tile have no
parasitics, and these were not traced to unloaded outputs.
