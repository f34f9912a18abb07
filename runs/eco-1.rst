=================================
ECO of release 1.2 on release 1.1
=================================

Release 1.2 adds the event number and ``EVENT_COUNT`` to release 1.1's
final top database (build of run clean-signoff-4, commit e81549f) by the
script in ``eco/``: the patched RTL is synthesized, the fan-in cones of
the changed registers and ports are copied in, dead cells are swept, the
new cells are legalized around locked cells of release 1.1, and the
touched nets are routed again. The stages are ``6_change`` (edit, place,
route) and ``7_repair`` (gate tap and repair on the extracted wires). The
figures below are the flow's own, on its extraction, unless a sign-off
run is named.

Trials
======

eco-trial-1 copied release 1.1's own synthesized netlist over itself,
with the read data registers and ``s_axi_rdata[31:16]`` as the changed
endpoints: 500 cells in and 703 out, routed with no violation, setup
+61.4 ps and hold +12.3 ps. The repair then moved 13 cells of release 1.1
by one to three sites, although they were marked ``dont_touch``
(``tools/README.rst``, Functional ECO). From then on every cell of release
1.1 stays locked through the repairs.

eco-change-1 was the first run of the patched RTL. Each new cell started
at the mean of all the pins that it joins. The read multiplexer bits that
take the count then drifted between the counter in the north band and the
register block at (255, 83) um, and so did ``response_data[31:16]``. The
read path crossed the strip three times::

    request_address[3] -> ... eco12_569 (570, 196) -> 7 buffers -> eco12_570
    -> ... eco12_580 (252, 84) -> response_data[10]/D     -110.83 slack (VIOLATED)

The counter's gate had been tapped on the nearest tree net, which was the
gated clock of a merge node, so the counter sat behind two gates. Setup
was -110.8 ps, and the ``clk`` mean rose from 706.3 to 736.8 ps at SS
because the new wires ran beside the trunk under the tiles. The trunk's
wiring was unchanged, but its stages took 1.6 to 7.1 fF more coupling
(``clock_spine_net_2`` 14.4 to 21.5 fF).

eco-change-2 started every cell of the register block at one register.
Legalized into the nearest sites, 570 cells formed a cluster that the
router left with 74 shorts, and extraction stopped (RCX-0577). Failed.

eco-change-3 kept the counter at the root's ``out_last`` register and
took every other new cell's place from release 1.1's pins and from new
cells of its own module only, and tapped the gate on nets that reach the
``clk`` pin through buffers alone. Setup came to +16.0 ps, and the trunk
took 0.2 to 1.7 fF more (the ``clk`` mean 715.1 ps). The counter's flops
were 157.5 ps late, because the ``ICGx1`` of the RTL wrapper drove 32
flops with no tree.

eco-change-4 sized the gate to ``ICGx5`` (SLVT). The counter was 45.3 ps
late at SS and 22.8 ps at FF, with the tap still chosen from the gate's
delay in the merge's gates. Setup +32.2 ps.

eco-repair-1 chose the tap again on the extracted wires, from the branch
below the gate as measured: ``clknet_14_7__f_clock_spine_net_5``,
expected 8.4 ps from the mean, and the tau port registers then lay within
9.4 ps of the mean at SS and 7.5 ps at FF. The repair's setup margin of
20 ps left the read paths at +32.2 ps, and the write paths of the register
block, whose address flops now also drive the new multiplexer, at +33.4.

eco-repair-2 raised the setup margin to 45 ps: +45.3 ps setup and +12.3 ps
hold (FF), with 7 hold buffers and 21 new cells resized. No cell of
release 1.1 moved or changed size.

Sign-off of the first ECO layout
================================

A partial sign-off run (eco-signoff-1, without the bench and the layout's
decks) found ``s_axi_rdata[16]``, ``[22]``, ``[26]`` and ``[28]`` unequal
to the synthesized patched netlist::

    fail outputs: 4 of 107 outputs differ from the synthesised netlist:
    s_axi_rdata[16], s_axi_rdata[22], s_axi_rdata[26], s_axi_rdata[28]

In release 1.1 the five bits that are 1 in ``ID``'s upper half came from
one buffer after ``read_id``, ahead of each port's own buffer. The script
walked back from each port through every buffer, so all five ports met at
that shared buffer, and the last cone connected won. The walk now stops at
a net that feeds more than the port's own chain, and each port keeps its
buffer. The same run passed setup at SS with +55.7 ps and hold at FF with
+11.9 ps, and port skew with every port register within 14.2 ps of its
clock's mean (the bar is 47.1 ps). It failed the clock slew at TT::

    fail slew/func/TT: 67.148 ps (at most 60),
    u_regs.u_register_file.response_data[25]$_DFFE_PP_/CLK; 16 of 16803 pins over

The 16 new bits of ``response_data`` had been put on the leaf of the
register file's gated clock that already drove 16 flops. Each new group
(``response_data[31:16]`` and ``read_high``) now gets a leaf buffer of its
own, a copy of its neighbour's on the same parent net (eco-repair-3). The
partial run eco-signoff-2 on the corrected port walk passed equivalence
with the synthesized patched netlist (16,659 registers), the register
comparison with the patched RTL and the frozen table.

eco-repair-3: 730 cells added and 703 of release 1.1 removed, none moved
or resized, setup +45.7 ps, hold +12.3 ps, the tau port registers within
8.9 ps of the mean at SS.

Run clean-signoff-5 (``make signoff`` in a new checkout on commit
0b51806) gave SIGNOFF PASS for the tile, whose GDS, LEF and Liberty views
came out byte for byte as release 1.1's. The ECO's top passed 27 checks,
among them equivalence, the register comparison with the patched RTL,
the frozen table, the bench, coverage, mutants, gate simulation, LVS,
power and drop, and setup and hold in both modes. It failed clocks::

    fail slew/func/TT: 92.036 ps (at most 60),
    u_regs.u_register_file.response_data[25]$_DFFE_PP_/CLK; 16 of 16803 pins over

The run was stopped before DRC and the project's own checks. Placed by the
mean of their pins, ``response_data[31:16]`` had drifted to about x = 357
um, 110 um east of the register block, while their new leaf buffer stood
beside ``response_data[13]``. The new bits of ``response_data`` and
``read_high`` now start beside their old bits and each new leaf buffer in
the middle of its flops (eco-repair-4). The flow's timer, which read 84.4
ps on the failing layout, reads 13.3 ps there, and 40.6 ps at worst on the
counter's flops behind ``ICGx5``.

eco-repair-4, the layout that the release runs rebuild: 730 cells added,
703 of release 1.1 removed, none moved or resized, setup +46.4 ps and hold
+12.3 ps, the tau port registers within 9.7 ps of the mean at SS, 6,583
hold buffers in the top (6,637 in release 1.1), and the ``clk`` mean at SS
709.8 ps (706.3 in release 1.1).

The ``clk`` tree of release 1.1 is unchanged in cells, places and wires,
but new wires near the trunk add coupling. On the flow's extraction the
trunk's stages 1 to 3 carry 0.7 to 1.6 fF more (``clock_spine_net_3``
15.8 to 17.4 fF) and the ``clk`` mean at SS rose from 706.3 to 713.8 ps.
No rule keeps new wires off the trunk; the insertion target (at most
800 ps) leaves room for it, and the release run gives the figure.

Sign-off from a clean checkout
==============================

Run clean-signoff-6 (``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in
a new checkout with an empty build folder, commit 644ef71, 83 min)
rebuilt release 1.1's levels, applied the ECO and signed off the tile and
the ECO's top. The tile gave SIGNOFF PASS (27 checks), and its GDS, LEF
and Liberty views came out byte for byte as release 1.1's. The ECO's top
passed 29 checks, the frozen table, DRC on 460 windows and LVS among them,
and failed one goal::

    FAIL  goals        7 of 8 items passed, 0 s
            fail cells_added: 1915 (at most 1456)
    SIGNOFF FAIL batanghari_tau_eco (not signed off): 29 passed; failed: goals

Every check of the project's own passed on that build: the floorplan and
SLVT check, the four-state and random-start reset runs on the patched RTL,
the scan shift through all 16 chains of the ECO's netlist (5,503 cycles,
chains 11, 12 and 14 at 5,361, 5,357 and 5,375 flip-flops), flat timing
(setup +8.0 ps, hold +11.0 ps), the claim loop, the timing views against
the layout, the wrap proof with its failing control, and the count bench
through the wrap.

Of the 1,915 added cells, 663 are the copied cones, 65 the new registers
and gate, 2 the new leaf buffers, and 904 buffers of ``repair_design``,
266 hold buffers and 15 others. ``repair_design`` buffered 740 nets, while
only 70 broke a slew, load or fanout limit (the decode nets of the read
multiplexer, which synthesis leaves to the layout, and the count bus).
The rest came from its own rules for wires over the tiles (RSZ-9972, 467
nets) and for nets near their limits (RSZ-9914, 251 nets). The first
attempt at the goal holds every other net from ``repair_design``
(eco-repair-5, commit bfb9c25): 1,449 cells added, 370 of them its
buffers, 251 from ``repair_timing`` and 98 hold buffers, with setup +61.2
ps and hold +12.3 ps on the flow's extraction and the clock pin slew at
TT at most 43.8 ps (the counter's flops).

.. list-table:: Release 1.1 (clean-signoff-4) against release 1.2 (clean-signoff-7)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - cells of release 1.1 moved, resized, removed
     - 
     - 0, 0, 703
   * - cells added, nets rerouted
     - 
     - 1,449, 3,236 (clean-signoff-6: 1,915, 3,724)
   * - setup at SS, hold at FF (sign-off)
     - +68.3 ps, +11.9 ps
     - +66.8 ps, +11.9 ps
   * - ``clk`` insertion at the port registers, SS, late (inputs, outputs)
     - 756.9 ps, 756.2 ps
     - 759.8 ps, 761.9 ps
   * - sign-off's mean ``clk`` arrival at SS, midway between the edges
     - 730.8 ps
     - 738.1 ps
   * - port registers from their clock's mean, worst corner (bar 47.1 ps)
     - 14.8 ps
     - 15.0 ps
   * - clock skew, clock slew at TT
     - 102.2 ps, 24.1 ps
     - 102.9 ps, 41.7 ps
   * - top power, ``workload`` at TT (clock tree)
     - 184.5 mW (8.6 mW)
     - 183.9 mW (8.6 mW), with the patched bench's activity
   * - static drop, worst rail
     - 0.97%
     - 0.97%
   * - hold buffers in the top's final netlist
     - 6,637
     - 6,415
   * - cell area of the top's own cells, wire length
     - 10,683.2 um², 691,489 um
     - 10,782.9 um², 722,965 um
   * - coverage, mutants
     - 99.3%, 97.0%; 96.7%, 95%
     - 99.3%, 97.0%; 96.7%, 95%
   * - latency, interval
     - 80, 24 cycles
     - 80, 24 cycles

eco-signoff-4 ran the whole sign-off of the ECO's top on that layout, in
the development build rather than a new checkout and without
``--record``. It passed 30 checks, the goals among them::

    PASS  goals        8 of 8 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for batanghari_tau_eco: run once with --record, and commit it

with 1,449 cells added, 703 removed, none moved or resized, 3,236 nets
rerouted, setup +66.8 ps at SS, hold +11.9 ps at FF, port registers within
15.0 ps of their clock's mean, clock slew 41.7 ps at TT, and 183.9 mW. The
bench patch gained the case of design review E4 while this run was going,
so its bench and gate simulation may have read either version; both
passed.

Release runs
============

Run clean-signoff-7 (``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in
a new checkout with an empty build folder, commit 80ea983, 80 min) built
the same layout as eco-signoff-4: every figure of its report equals that
run's. The tile gave SIGNOFF PASS (27 checks) with its hand-off files
byte for byte as release 1.1's, and release 1.2's top gave SIGNOFF PASS
(30 checks; the record was written, not compared)::

    PASS  frozen       7 of 7 items passed, 286 s
            note: placement: frozen.except allows 703 changes
            note: clock_tree: frozen.except allows 67 changes
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS batanghari_tau_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Every check of the project's own passed on that build: the floorplan and
SLVT check, the reset runs, the scan shift through all 16 chains of the
ECO's netlist (5,503 cycles), flat timing (setup +8.0 ps, hold +11.0 ps),
the claim loop (+139.3 ps), the timing views against the layout (within
4.0 ps), the wrap proof with its failing control, and the count bench
(24 events, 16 reads with bits 31:16 at 0xFFFF and 9 at 0x0000). The
figures were committed in 11413b6.

Run release-3 (``signoff run -j 8 --release`` on that build at commit
11413b6, 83 min) gave SIGNOFF PASS for the tile (28 checks) and for
release 1.2's top (31 checks), with nothing open and the record's 16
figures equal at each::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS batanghari_tau_eco: 31 passed; not applicable: antenna, rebuilt, faults

After the release
=================

The count bench gained three phases on commits 9cf1129 and 0a1535d: two
trains of events at the 24-cycle interval from counts of 0x7FFFFFFA and
0x8000FFFA, with reads placed from one cycle before to two after the
edge that samples each event's last word, ``s_axi_aresetn`` with events
in flight, and ``rst_n`` in mid-event with the count at 0x8001000B.
``make eco-count-high`` on the development build::

    COUNT HIGH PASS: wrap 24 events and 25 reads (16 at 0xFFFF, 9 at 0x0000 in bits 31:16); carry 24 events and 52 reads (offsets -1 to 2 hit 6, 6, 6, 6 times); AXI reset 4 events and 6 reads; core reset 2 events out and 10 reads (8 at 0)

Each control fails in the phase that it targets:

.. list-table::
   :header-rows: 1

   * - ``ECO_COUNT_CONTROL``
     - Bad copy
     - First failure
   * - 1
     - saturating counter
     - wrap phase, ``EVENT_COUNT`` after event 15: expected 00000000, got ffffffff
   * - 2
     - reset clears bits 15:0 only
     - core reset phase, first read after ``rst_n``: expected 00000000, got 80010000
   * - 3
     - event counted a ``clk`` cycle late
     - carry phase, read taken in the cycle that samples a last word: expected 8000fffb, got 8000fffa
   * - 4
     - ``s_axi_aresetn`` also resets the merge
     - AXI reset phase, event 49: expected 12 words, got 3

The core reset phase showed that an event that is leaving when ``rst_n``
comes gives up to two more words after the first edge that samples it
low, since the merge takes ``rst_n`` through two registers. The interface
specification had said that ``tau_valid`` is low while ``rst_n`` is low;
it now gives the two words (design review E14). The locked top bench
allows eight cycles there, so it did not show the difference.

``make eco-count-controls`` runs the four controls and fails unless each
stops in its phase; it was seen failing with control 1 mapped to the
carry phase and with the good counter given as a control. CI runs the
count bench and the controls in its ECO lane, and passed on commit
e267c25 with 17 steps in 1,435 s from an empty build folder and an empty
home folder.

