=======================================
Timing models against the routed layout
=======================================

``make check-views`` was run on commit 484f8c8 against the routed
layouts, netlists, SPEF files and views of the working build folder,
copied unchanged into this checkout's build folder. It times each level's
final layout with its SPEF and each of its timing models under the same
constraints, one corner a session, and compares every input's setup and
hold requirement and every output's clock-to-output by port group. Both
levels were compared at SS, TT and FF. No group came near its limit, so
the generation of the views was left as it is. The run took 68 s.

Method
======

Each session reads the SDC that the views are written from (the
functional constraints with ``scan_en`` left free) without its input
driving cells. The layout is timed from the final netlist and SPEF, the
top flat with each tile's own SPEF. The model is timed as an instance in
a wrapper with the design's ports. Both sides then get the same
conditions, which are a table point of the model:

.. list-table::
   :header-rows: 1

   * - Condition
     - Value
   * - clock slew at ``clk`` and ``axi_clk``
     - 80 ps
   * - data slew at every input
     - 40 ps
   * - output load
     - the table point nearest 10 fF, less the pin's own capacitance,
       which the model's tables and the layout's SPEF both count
   * - port delays
     - 0 ps at each clock in turn, in place of the SDC's
   * - clock uncertainty
     - none, because the models leave it out
   * - multicycle paths
     - left out, because the models time every port in a single cycle

A setup requirement is the period less the setup slack, a hold
requirement the negative hold slack, and a clock-to-output the arrival at
the port. Only paths launched and captured by the same clock count, and
each data edge is kept apart. A group fails when one of its figures
differs from the layout's by more than 5 ps or 2% of the layout's figure,
whichever is larger. A port found on one side only, a session that
leaves no rows, and a row that cannot be read also fail.

The models' clock-to-output tables carry no derate, while their setup and
hold tables hold the derated clock and data paths. The model session
therefore applies the SDC's derates (late 1.05, early 0.95) to the model's
arcs, as a chip timer with the same derates would. For ``tau_last`` of the
tile at SS, 80 ps and 2.88 fF the table gives 396.5 ps late and 376.1 ps early,
the layout gives 416.7 ps and 357.9 ps with the derates and 396.9 ps and
376.7 ps without. A timer that reads these tables without the block's
derates gets clock-to-output about 5% short on the late side and 5% long
on the early side. The integration notes do not say this yet.

Results
=======

Largest difference, model less layout, in ps:

.. list-table::
   :header-rows: 1

   * - Level
     - Group
     - SS
     - TT
     - FF
     - Figures
   * - tile
     - lane own (``cand_own``, ``cand_start``)
     - -1.8
     - -1.8
     - -1.8
     - 468
   * - tile
     - lane west
     - -1.5
     - -1.5
     - -1.5
     - 456
   * - tile
     - lane east
     - -1.6
     - -1.6
     - -1.6
     - 456
   * - tile
     - config
     - -1.2
     - -1.2
     - -1.2
     - 276
   * - tile
     - taus
     - +0.5
     - +0.4
     - +0.2
     - 636
   * - tile
     - scan
     - -0.6
     - -0.6
     - -0.7
     - 396
   * - tile
     - reset
     - -3.9
     - -4.0
     - -4.0
     - 12
   * - top
     - region streams 0 to 7
     - -0.4 to -0.8
     - -0.4 to -0.8
     - -0.4 to -0.8
     - 480 each
   * - top
     - resets
     - +5.6
     - +2.2
     - +1.1
     - 24
   * - top
     - AXI write address
     - +9.5
     - +4.2
     - +3.1
     - 144
   * - top
     - AXI write data
     - -2.8
     - -2.8
     - -2.8
     - 240
   * - top
     - AXI write response
     - +2.6
     - +1.5
     - +0.7
     - 36
   * - top
     - AXI read address
     - +9.5
     - +4.2
     - +3.1
     - 144
   * - top
     - AXI read data
     - +5.6
     - +2.2
     - +1.1
     - 288
   * - top
     - taus
     - +2.2
     - +1.6
     - +1.2
     - 648
   * - top
     - scan
     - -2.5
     - -2.5
     - -2.6
     - 408

The largest difference, +9.5 ps on ``s_axi_awaddr[9]`` and
``s_axi_araddr[9]`` at SS, is the setup requirement at
``request_address[7]``, whose clock comes through the request clock gate.
Its limit there is 12.2 ps (2% of 609.8 ps), and its hold requirement
agrees to 0.1 ps. At SS the top's model gives a late clock-to-output
0.6 to 2.5 ps longer than the layout and an early one up to 2.7 ps
shorter, so it errs on the safe side for both checks. From the summary::

   tau_tile ss: 900 model and 900 layout figures, unannotated drivers 28 0
   batanghari_tau ss: 1924 model and 1924 layout figures, unannotated drivers 653 0
   batanghari_tau  axi write address        +9.5      +4.2      +3.1      144  setup axi_clk s_axi_awaddr[9] rise at ss, limit 12.2
   batanghari_tau  taus                     +2.2      +1.6      +1.2      648  output_max clk tau_data[43] rise at ss, limit 24.4
   VIEW CHECK PASS

``views.tcl`` of both levels was also run again at SS into a scratch
folder from the same layouts. Both models came out equal, byte for byte,
to those compared here.

A bad input
-----------

In a scratch copy of the tile's three models, the SS setup entry of
``cand_start`` for a rising input at 80 ps and 40 ps was changed from
-116.49 ps to -96.49 ps. ``make check-views`` with
``VIEW_MODEL_DIR.tau_tile`` set to that copy ended with exit code 2::

   tau_tile        lane own                +19.9      -1.8      -1.8      468  setup clk cand_start rise at ss, limit 5.0
   tau_tile lane own ss: setup clk cand_start rise differs by +19.9 ps, limit 5.0 ps
   VIEW CHECK FAIL: 1 findings

With the TT model left out of the copy the check failed as well (``no
build/checks/views/tau_tile-tt/model.txt``), and so did a comparison
with a layout table cut short (``has no done line: the session did not
finish``).

Clock insertion at the port registers
=====================================

The port registers are the first register behind each input and the last
before each output. Clock gates are not counted, nor is ``scan_en``,
which reaches every scan flop. The figures are the clock's late arrival
at each register's clock pin, from the layout sessions of the top, one
corner each:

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
     - ``clk``
     - inputs
     - 321
     - 1079.7
     - 1066.8
     - 1107.2
     - 40.4
   * - SS
     - ``clk``
     - outputs
     - 70
     - 1075.5
     - 1070.0
     - 1113.9
     - 43.9
   * - SS
     - ``axi_clk``
     - inputs
     - 54
     - 1102.0
     - 1085.4
     - 1114.5
     - 29.1
   * - SS
     - ``axi_clk``
     - outputs
     - 23
     - 1109.4
     - 1105.5
     - 1114.5
     - 9.0
   * - TT
     - ``clk``
     - inputs
     - 321
     - 798.2
     - 786.3
     - 812.9
     - 26.6
   * - TT
     - ``clk``
     - outputs
     - 70
     - 796.7
     - 792.7
     - 821.6
     - 28.9
   * - TT
     - ``axi_clk``
     - inputs
     - 54
     - 817.8
     - 809.9
     - 822.1
     - 12.2
   * - TT
     - ``axi_clk``
     - outputs
     - 23
     - 818.1
     - 810.9
     - 822.1
     - 11.2
   * - FF
     - ``clk``
     - inputs
     - 321
     - 628.8
     - 617.1
     - 641.3
     - 24.2
   * - FF
     - ``clk``
     - outputs
     - 70
     - 629.2
     - 625.2
     - 646.2
     - 21.0
   * - FF
     - ``axi_clk``
     - inputs
     - 54
     - 649.1
     - 631.4
     - 656.7
     - 25.3
   * - FF
     - ``axi_clk``
     - outputs
     - 23
     - 644.9
     - 631.4
     - 651.2
     - 19.8

The early arrival is lower by about 120 ps at SS, 90 ps at TT and 72 ps
at FF (for ``clk`` inputs 956.9, 706.8 and 556.6 ps). The models'
clock-to-output includes this insertion delay. At SS ``tau_valid`` has
1240.9 ps late in the model, of which the mean insertion at the output
registers is 1075.5 ps. The setup requirements are negative by about the
same amount (-640 ps to -680 ps on ``rgn0_data[1]``). The models' clock
tree arcs give a narrower and earlier range at SS, 959.7 to 1060.9 ps for
``clk`` and 1014.7 to 1061.4 ps for ``axi_clk``, so an integrator who
balances the chip's tree should take the port registers' mean above and
not those arcs.

``scan_en``
===========

The top's models time ``scan_en`` as a single-cycle input, because the
generation leaves out the multicycle paths that the flow's constraints
give it. They are not written into the models. The requirement itself is
right: the layout gives the same figures under the views' constraints
and in the shift mode with ``scan_en`` timed (worst edge, ps):

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Check
     - Model
     - Layout
     - Layout, shift mode
   * - SS
     - ``clk``
     - setup
     - 726.4
     - 728.2
     - 728.2
   * - SS
     - ``clk``
     - hold
     - 855.4
     - 855.4
     - 855.4
   * - SS
     - ``axi_clk``
     - setup
     - 180.8
     - 181.6
     - 181.6
   * - SS
     - ``axi_clk``
     - hold
     - 648.1
     - 648.1
     - 648.1
   * - FF
     - ``clk``
     - setup
     - 414.1
     - 415.8
     - 415.8
   * - FF
     - ``clk``
     - hold
     - 511.5
     - 511.5
     - 511.5
   * - FF
     - ``axi_clk``
     - setup
     - 29.7
     - 30.5
     - 30.5
   * - FF
     - ``axi_clk``
     - hold
     - 409.1
     - 409.1
     - 409.1

What differs is the cycle that the requirement is checked in. With the
uncertainties (28 ps and 8 ps) the window that ``scan_en`` must keep
around a ``clk`` edge is 1617.8 ps at SS and 961.6 ps at FF, from the
model's figures. At the
941 ps period of the models no input timing meets it, so a chip timer
that reads the models with ``scan_en`` free reports ``scan_en`` as failing
at both corners. At the 4.0 ns shift period the same window leaves
2382 ps at SS for the chip's own ``scan_en`` path. The chip must
therefore hold ``scan_en`` constant in functional timing, or give it the
multicycle paths of the block's flow constraints (setup 4 and hold 3 to
``clk``, setup 2 and hold 1 to ``axi_clk``).

On the release build
====================

``make check-views`` ran again at the end of run clean-signoff-3 on
commit c696c87, whose top was laid out again with the SRAM leaf buffers,
the new ECO and the ingress and register file changes. It passed. The
largest difference of any group was 5.2 ps (``axi read data`` at SS, where
the limit was 12.7 ps). The region streams agreed within 1.8 ps, the taus
within 2.0 ps and the scan ports within 4.2 ps. The tile's figures equal
those above, since the tile did not change.

.. list-table:: Clock insertion at the top's port registers, late edge, release build
   :header-rows: 1

   * - Corner
     - Clock
     - Inputs: mean, min to max (ps)
     - Outputs: mean, min to max (ps)
   * - SS
     - ``clk``
     - 1,047.0, 1,027.5 to 1,063.3
     - 1,045.7, 1,033.9 to 1,056.5
   * - SS
     - ``axi_clk``
     - 1,065.6, 1,055.2 to 1,073.5
     - 1,067.6, 1,064.6 to 1,068.8
   * - TT
     - ``clk``
     - 774.6, 758.8 to 789.8
     - 774.9, 767.5 to 780.2
   * - TT
     - ``axi_clk``
     - 791.0, 780.0 to 797.0
     - 788.8, 780.0 to 792.1
   * - FF
     - ``clk``
     - 610.6, 594.3 to 624.8
     - 612.0, 606.4 to 622.6
   * - FF
     - ``axi_clk``
     - 627.5, 609.3 to 636.3
     - 622.6, 609.3 to 627.4

For ``scan_en`` the model and the layout give, at SS, a setup of 843.8
and 847.8 ps and a hold of 612.7 ps to ``clk``. With the clock
uncertainty (28 ps for setup, 8 ps for hold) that is a window of about
1,490 ps at SS and 910 ps at FF around a ``clk`` edge.

What was not checked
====================

One table point was compared (80 ps clock slew, 40 ps data slew, the load
nearest 10 fF), on the rising clock edge only. The models' pin
capacitances, transition limits, minimum period and pulse width, output
slews and clock tree arcs were read for the figures above but not
compared with the layout. The unannotated drivers (28 in the tile, 653 in
the flat top) are counted here and not sorted into loaded and unloaded
ones, which ``make check-flat-timing`` does on the same SPEF files.
``signoff`` was not run, because no view was changed.
