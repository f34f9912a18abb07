===========================
Tile account by unit, run 1
===========================

The tile (``tau_tile``, ``NUM_STRIPS`` = 4) synthesized to 49,985 cells
(49,804 logic cells and 180 buffers) against a plan of 26,000, and its
eight copies draw 103.5 mW of the block's 183.9 mW (run
clean-signoff-7). This run accounts cells, area, registers and power to
the tile's units and lists the state and logic that each large unit
holds beyond what the function in the design specification (Tile
function) and the 24-cycle event interval need. Nothing was built or changed. Every saving below is an estimate.

Sources
=======

Cells, area and registers come from the synthesis of the tile at release
1.2, the netlist of run clean-signoff-7 (``tau_tile/synth``, whose
``tau_tile.v`` has the same SHA-256 in the release build and in the
development build). Power comes from sign-off run clean-signoff-7 of
release 1.2, the ``workload`` bench test at TT: 12.937 mW a tile
(internal 8.237, switching 4.567, leakage 0.133), of which 2.684 mW is in
the clock network. The activity covers 3,732 ns with one event every 24
cycles and annotates every pin (``unannotated.txt`` is empty).

The figures were written by ``flow/unit_account.py``, run in the build
folder of clean-signoff-7 as::

    python3 flow/unit_account.py --synth tau_tile/synth/tau_tile.v \
        --routed signoff/tau_tile/layout/final.v \
        --power signoff/tau_tile/power/instances.tsv --out ../account

It printed::

    power in the table 12.9371 mW, 12.9371 mW in the run, 0 cells without a power figure

Attribution
===========

Both netlists are flat and keep the hierarchy in instance names, so a
cell belongs to the unit whose instance path starts its name
(``u_classifier.u_isolation.`` is the isolation). The per-instance power
is of the routed tile (54,816 cells), so it contains cells that carry no
unit in their name:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Power (mW)
   * - clock buffers (``clkbuf_*``)
     - 389
     - 2.600
   * - repair buffers (``rebuffer*``)
     - 2,662
     - 0.670
   * - hold buffers (``hold*``)
     - 2,212
     - 0.102
   * - cells restructured in repair (``remap*``)
     - 459
     - 0.061

Each of these cells was given to the units of the input pins that it
drives, followed through other such cells, and split by the number of
those pins in each unit. Clock gates (``ICGx*``) belong to the unit that
instantiates them. The clock column of the tables is the clock buffers
and clock gates so attributed, and its total of 2.684 mW equals the
report's ``clock_power_mw``. The registers' own clock pin power is inside
their internal power and is not in that column.

Synthesis also leaves 901 cells at the tile level, 805 of them
inverters, which drive mostly the strip builder and the seed list and
set the polarity of registers that keep ``QN``. They are listed as tile
glue, in the power column too. The port registers are the 139 registers
of ``tau_tile`` itself.

Parts of a unit (register groups) are the registers named in the RTL plus
every cell whose paths all end at those registers or their clock gate. A
table that is read through a multiplexer also takes the cells of its unit
downstream of its registers.

Account by unit
===============

Cells, area and registers are from synthesis, and power and its clock part
are from the sign-off power run.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Cells
     - Area (um²)
     - Registers
     - Power (mW)
     - Clock (mW)
   * - store and order matrix
     - ``u_store``
     - 12,059
     - 1,773.1
     - 2,373
     - 2.003
     - 0.339
   * - seed list
     - ``u_seed_list``
     - 2,991
     - 522.0
     - 1,070
     - 0.165
     - 0.036
   * - strip builder
     - ``u_strip_builder``
     - 4,132
     - 577.7
     - 610
     - 0.413
     - 0.091
   * - configuration
     - ``u_config``
     - 485
     - 122.8
     - 366
     - 0.075
     - 0.071
   * - classifier
     - ``u_classifier``
     - 29,278
     - 4,132.1
     - 4,048
     - 9.808
     - 2.029
   * - of which seed table
     - ``u_seed_table``
     - 1,318
     - 233.7
     - 443
     - 0.539
     - 0.147
   * - of which pair terms
     - ``u_pair_terms``
     - 6,870
     - 975.4
     - 892
     - 2.605
     - 0.505
   * - of which seed-strip masses
     - ``u_hypotheses.g_strip[0..3]``
     - 5,811
     - 785.8
     - 504
     - 1.564
     - 0.328
   * - of which hypotheses
     - rest of ``u_hypotheses``
     - 826
     - 134.5
     - 212
     - 0.513
     - 0.129
   * - of which ranking
     - ``u_rank``
     - 3,339
     - 443.3
     - 374
     - 0.949
     - 0.227
   * - of which claim arbiter
     - ``u_claim_arbiter``
     - 48
     - 9.8
     - 24
     - 0.047
     - 0.015
   * - of which isolation
     - ``u_isolation``
     - 7,870
     - 1,107.9
     - 1,045
     - 2.301
     - 0.332
   * - of which calibration
     - ``u_calibration``
     - 751
     - 100.4
     - 53
     - 0.132
     - 0.036
   * - of which output list
     - ``u_output_list``
     - 1,148
     - 170.8
     - 259
     - 0.541
     - 0.153
   * - of which seed pipeline
     - ``u_classifier`` own cells
     - 1,297
     - 170.5
     - 242
     - 0.617
     - 0.156
   * - port registers
     - ``tau_tile``
     - 139
     - 41.5
     - 139
     - 0.449
     - 0.118
   * - tile glue
     - ``tau_tile``
     - 901
     - 44.5
     - 0
     - 0.024
     - 0
   * - tile
     -
     - 49,985
     - 7,213.7
     - 8,606
     - 12.937
     - 2.684

The eight mass units (``tau_mass_unit``, four in the pair terms and one
per strip) hold 11,048 cells, 1,516 um² and 3.16 mW, between a fifth
and a quarter of the tile by each measure. The order matrix holds 7,640 cells. Register
groups of the larger units:

.. list-table::
   :header-rows: 1

   * - Group
     - Registers in the RTL
     - Cells
     - Area (um²)
     - Registers
     - Power (mW)
   * - store fill bank
     - ``g_slot[*].entry_q``
     - 1,914
     - 427.0
     - 888
     - 0.184
   * - store order matrix, both copies
     - ``fill_order``, ``work_pairs``
     - 7,640
     - 972.1
     - 552
     - 1.190
   * - store work bank
     - ``work_entry``, ``work_valid``, ``work_charged``
     - 1,135
     - 279.1
     - 916
     - 0.113
   * - seed list copy of the store
     - ``store_pt``, ``store_eta``, ``store_phi``, ``store_charge``,
       ``store_own``, ``store_valid``
     - 1,067
     - 267.8
     - 888
     - 0.106
   * - seed list ranks
     - ``rank_q``
     - 1,227
     - 174.7
     - 115
     - 0.025
   * - strip builder output, strips 0 to 2
     - ``strip_*`` of strips 0 to 2
     - 354
     - 59.5
     - 177
     - 0.021
   * - seed table entries
     - ``g_entry[*].value``
     - 481
     - 100.9
     - 252
     - 0.064
   * - pair terms mass units
     - ``g_unit[*]``
     - 5,237
     - 730.1
     - 500
     - 1.595
   * - pair terms result table
     - ``g_table[*].row``
     - 107
     - 26.4
     - 72
     - 0.016
   * - isolation distances
     - ``eta_step``, ``phi_step``
     - 2,532
     - 347.7
     - 336
     - 1.217
   * - isolation cone table
     - ``g_table[*].row``
     - 461
     - 107.8
     - 288
     - 0.073
   * - isolation pt copy
     - ``pt``
     - 674
     - 113.0
     - 336
     - 0.033

A register group's power includes its share of the leaf clock buffers
that clock it.

State and logic beyond the function
===================================

Cycle numbers below count from ``cand_start`` at the pins, as in the
design specification (Pipeline, Tile). ``S`` is the cycle of
``strips_ready``, 32 at four strips, and seed ``p`` is at the head of the
window in cycle ``S + 4 + p``. The work bank holds an event in cycles 26
to 49, the seed list's copy of the store in 28 to 51, and strip builder
waiting register ``k`` in ``29 + k`` to ``52 + k``.

The store holds three copies of the 24 slots: the fill bank, the work
bank and, in the seed list, a third copy taken two cycles later. The
third copy is not needed. Every read of the store by the classifier is
over by cycle ``S + 13`` (the seed-strip masses read the coordinates of
window entry 2), which is 45 at four strips and 49 at eight, inside the
work bank's hold. The fill and work banks are both needed, because the
next event fills the store from cycle 26 while this one is read until
cycle 45. The order matrix is needed as built: three lanes a cycle need
72 key comparators, and its work copy is read in cycles 26 to 29 while
the fill copy is already being rewritten.

The strip builder keeps strips 0 to 2 twice, in their waiting registers
and again in the output registers. The waiting registers hold each strip
for 24 cycles, and the last read of a strip (the calibration, in cycle
``S + 19``) is in cycle 51, before waiting register 0 is loaded again
at the end of cycle 52. This holds at four and five strips. The output
register is needed only for the last strip.

The isolation writes the cone of every list position over the 24 slots
into a 12-row table (288 registers) and reads a row back three cycles
after the seed passes. The same 24 slot units can compute the seed's own
cone at that stage from its coordinates in the seed pipeline, with one
24-bit register to align it, and read the store by cycle ``S + 17``.
Its copy of the store's ``pt`` (336 registers) is needed once the seed
list's copy goes, because the last isolation sum reads ``pt`` in cycle
``S + 19``.

The pair terms keep their results in a 12-row table, but at four strips
row ``p`` is written in cycle ``37 + p`` and read in ``38 + p``, so one
6-bit register does. At ``NUM_STRIPS`` strips, ``NUM_STRIPS - 3``
registers of 6 bits would do.

The seed table keeps the 12 list positions (slot, ``pt``, charge) that
the store and the seed list already hold. The window's tail can read them
through ``seed_slot`` as the stream does, at the cost of a second read
multiplexer.

The tile clocks 3,161 of its 8,606 registers in every cycle, 2,995 of
them in the classifier (the mass units, the seed pipeline, ranking,
calibration, the output list and the isolation's distance stage), while
at the full event rate each carries a seed or list position in 12 to 16
of the 24 cycles. An ungated register whose data
does not change draws 1.28 µW in this run (``cfg_data_q`` and
``cfg_addr_q``, whose inputs are constant in the workload), and a gated
one 0.007 µW.

No counter is wider than 5 bits. The ranking's 55 comparators, the
ranked masks and the claim arbiter are needed to take one seed a cycle.

Estimated savings
=================

The savings need no change of latency. Cells and area are those of the
group from synthesis, and power is that of its cells in the sign-off run,
including its share of leaf clock buffers, unless the basis says
otherwise.

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
     - Cells
     - Area (um²)
     - Power (mW)
     - Basis and condition
   * - seed list
     - remove the copy of the store, and let the classifier read the work
       bank
     - 1,067
     - 268
     - 0.11
     - Estimate from the group, whose 179 cells besides the registers
       may partly stay. Holds at four to eight strips.
   * - strip builder
     - remove the output registers of strips 0 to 2
     - 354
     - 60
     - 0.02
     - Estimate from the group, whose 177 cells besides the registers
       may partly stay. Holds at four or five strips.
   * - isolation
     - replace the cone table by the seed's own cone and a 24-bit
       register
     - 437
     - 101
     - 0.04
     - Estimate, the group less 24 ungated registers at 0.29 um² and
       1.28 µW. Holds at four strips with the seed list's copy removed,
       and up to six without.
   * - pair terms
     - replace the result table by one 6-bit register
     - 101
     - 25
     - 0.01
     - Estimate, the group less 6 ungated registers. Four strips.
   * - seed table
     - read the window's tail from the store through ``seed_slot``
     - 320
     - 74
     - none
     - Estimate, the group less about 160 cells and 27 um² for a
       20-bit read, scaled from the stream's read (286 cells for 35
       bits). No power saving, because the new read toggles as often as
       the table.
   * - classifier
     - gate the clock of the mass units, seed pipeline, ranking,
       calibration, output list and isolation stages outside their
       cycles
     - about 10 clock gates added
     - none
     - 1.67
     - Estimate at 1.28 µW for each ungated register in each idle
       cycle. Pair terms 820 registers idle 8 of 24 cycles (0.35 mW),
       seed-strip masses 504 idle 12 (0.32), seed pipeline, hypotheses,
       ranking, claim arbiter and calibration 905 idle 12 (0.58),
       isolation 421 idle 12 (0.27), output list 259 idle 8 (0.11) and
       seed table 86 idle 8 (0.04).
   * - tile
     - all of the above
     - 2,279
     - 528
     - 1.85
     - Estimate. 4.6% of the cells, 7.3% of the area and 14% of the
       power, or 14.8 mW over eight tiles.

Gated registers that are loaded once an event cost little power, so the
copies give area and almost no power. Most of the tile's power is in
datapaths that run in every cycle of their window, and clock gating is
the one change here that recovers much of it.

The 24-cycle interval would allow fewer parallel units than the tile
has, but the fixed latency does not. An event needs 38 pair masses, 48
seed-strip masses and 288 isolation cone tests, which two, two and 12
units would do in 24 cycles. With the seeds one a cycle from cycle 36 and
the last tau in cycle 57, the deadlines of the later seeds need four,
four and 24. Spending the 3 cycles left under the latency limit of 60
would allow three, three and 12:

.. list-table::
   :header-rows: 1

   * - Unit
     - Change, with 3 cycles more latency
     - Cells
     - Area (um²)
     - Power (mW)
   * - seed-strip masses
     - 3 mass units for 4 strips
     - 1,450
     - 196
     - 0.16
   * - pair terms
     - 3 mass units in place of 4
     - 1,310
     - 183
     - 0.16
   * - isolation
     - 12 slot units, two cycles a list position
     - 1,270
     - 174
     - 0.22

These are estimates: a quarter of the mass unit groups and half of the
isolation's distance group, and for power the clock floor of the
registers removed, since the number of masses and tests an event stays
the same. The multiplexers and schedule control that sharing needs were
not estimated. They are not in the totals, because they use the whole
latency margin.

Not measured
============

No change was built, simulated or timed. The estimates do not include
the repair and hold buffers that the changes would add or remove, the
load that the work bank's outputs would take from the classifier, the
power of new clock gate enables, or the cells of a group that stay. Cycle
bounds were read from the RTL and the pipeline table, not from a
simulation, and the conditions on the strip count were not checked at
six or eight strips. Power is from the one workload at TT, at the full
event rate. Clock buffers shared between units are split by pin count,
not by how often each pin's clock runs, and the split of the 901 glue
cells and of the seed-strip masses from the rest of the hypotheses
follows names only.
