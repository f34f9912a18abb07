=======================================
Second whole sign-off runs, both levels
=======================================

After the first whole runs, the tile and the top benches were given new
stimulus for the mutants that had survived, and both levels were judged
again by whole runs of the sign-off command with ``--record``, on the
layouts of commit c7d0d8d that ``make`` found current. Both gave SIGNOFF
PASS.

.. list-table::
   :header-rows: 1

   * - Level
     - Command
     - Commit
     - Time
     - Verdict
   * - tile
     - ``signoff run -j 6 signoff/tau_tile.toml --record``
     - dfba2ac
     - 28 min
     - SIGNOFF PASS, 27 checks passed
   * - top
     - ``signoff run -j 8 signoff/batanghari_tau.toml --record``
     - b5841fe
     - 107 min
     - SIGNOFF PASS, 29 checks passed

The log lines are in ``excerpts/tau_tile.signoff.txt`` and
``excerpts/batanghari_tau.signoff-2.txt``, and the figures in
``signoff.csv``. A first start of the top's run at -j 8 was stopped by the
kernel's out-of-memory killer after 18 minutes, while a mutant run of the
top's bench was going on beside it. Alone, the top's run reached 43 GB of
the machine's 47 GB, so it must have the machine to itself.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 988 s
   PASS  gatesim      24 of 24 items passed, 2697 s
   PASS  ir           2 of 2 items passed, 3561 s
   PASS  mutants      2 of 2 items passed, 4335 s
   PASS  drc          3 of 3 items passed, 6392 s
   SIGNOFF PASS batanghari_tau: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

Figures
=======

Slack is in ps, from the sign-off command's slack check. Hold is worst on
a scan path (Q to SI), which both modes time, so ``func`` and ``shift``
give the same hold figure.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
     - Limit
   * - setup, ``func`` SS
     - +43.2
     - +15.0 (``scan_in[8]`` to a scan input)
     - 0
   * - hold, FF
     - +10.6
     - +10.8
     - 0
   * - static drop, VDD and VSS
     - 0.23% and 0.27%
     - 0.76% and 0.97%
     - 1% and 2%
   * - power at TT, workload
     - 13.08 mW
     - 185.9 mW, each tile at its own 13.08 mW
     - 
   * - clock-pin slew, TT
     - 27.8 ps
     - 58.6 ps
     - 60 ps
   * - router violations, shorts, opens
     - 0
     - 0
     - 0
   * - DRC markers judged
     - 0 (36 of 140 windows)
     - 0 (460 of 2,300 windows)
     - 0
   * - line and branch coverage
     - 99.6% and 98.8%
     - 99.3% and 97.0%
     - 90%
   * - mutants caught, all and control
     - 96.7% and 90%
     - 96.7% and 95%
     - 85% and 70%

Clock skew and port registers
=============================

The sign-off command gives each port register's clock arrival against
the mean of its clock's port registers. The register arrivals of the
whole tree come from the flow's reports on the extracted final stage
(``5_eco.clocks.rpt`` at the top, the tile's record for the tile).

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - Tile SS
     - Tile FF
     - Top SS
     - Top FF
   * - port registers, farthest from the mean (``clk``)
     - 8.9
     - 6.3
     - 31.0
     - 21.2
   * - port registers, farthest from the mean (``axi_clk``)
     - 
     - 
     - 14.0
     - 18.5
   * - register arrivals of ``clk``
     - 274.5 to 297.4
     - 124.3 to 137.9
     - 1018.0 to 1077.9
     - 583.7 to 628.1
   * - clock skew, the sign-off command's figure
     - 20.9
     - 
     - 111.7
     - 

The limit on the port registers is 47.05 ps in ``func``. The command
gives one skew figure a level, without its corner.

Surviving mutants
=================

The first whole runs left 7 mutants of the tile's draw and 9 of the
top's alive. Each was answered with a new stimulus from the reference
model's case generator, or traced to logic that no allowed input can
show at an output. The draw is unchanged, since the RTL is frozen.

.. list-table:: Tile
   :header-rows: 1

   * - Mutant
     - Change
     - Answer
   * - 9
     - bit 0 of an eta distance stuck at 1 in the isolation cone
     - caught by ``corners``, which now puts a candidate exactly on the
       isolation cone in every store slot
   * - 28
     - the e/gamma bit of slot 6 stuck at 0 in the strip pool
     - caught by ``corners``, which now has a one-prong plus strip tau
       whose only e/gamma lies in each of slots 1 to 23
   * - 90
     - the clock gate enable of calibration entry 15 stuck at 0
     - caught by ``config``, which now writes a distinct factor into every
       calibration entry and sends one tau for each mode and bin
   * - 97
     - the address match of calibration entry 5 stuck at 1
     - caught by ``config``, as mutant 90
   * - 26
     - one order bit of the slot pair (0, 10) forced when two lanes store
       in the same cycle
     - survives. The pair is written together only for a hadron in slot 0
       and another candidate in slot 10, and the bit is read only between
       two hadrons or two e/gamma candidates. A directed and random
       comparison of 6,156 cycles showed the bit differ in 1,143 cycles
       and the ports in none.
   * - 103
     - the reset ignored for output list entry 1 while words are sent
     - survives. The reset also clears the send counter, so the second
       reset cycle clears the entry, and a reset lasts at least 16 cycles
       (interface specification, Resets). Only a one-cycle reset shows it.
   * - 110
     - entry 1 of the output list takes the insert path while words are
       sent
     - survives. Inserts of an event take 12 consecutive cycles and end
       with the flush, and the next event's inserts start at least 24
       cycles later, so no insert meets a send.

.. list-table:: Top
   :header-rows: 1

   * - Mutant
     - Change
     - Answer
   * - 16
     - ``active_2`` stuck at 1 for one three-prong pair in tile 1
     - caught by ``apply``, which now ends with three-prongs led by seeds
       below ``seed_min_pt``, with the prongs at every pair of list
       positions
   * - 20
     - list position 10 from slot 9 never matched in tile 7's seed list
     - caught by ``border``, which now gives each tile an own seed at list
       positions 8 to 11 behind border hadrons
   * - 22
     - the write queue levels ignored by the scheduler
     - caught by ``bursts``, whose case checks that the event after the
       worst write queue burst leaves at least 25 cycles after the one
       before it (the design gives about 30, the mutant 24)
   * - 91, 97, 98, 102
     - a busy bit and a cut bit of the count tables, a write queue load,
       and the shared word pushed with every pair
     - caught by ``bursts``: half the regions 31 events ahead with one-word
       events, short events back to back that fill the write queues to 9
       entries, and a pair and a shared word together at every queue
       position
   * - 28
     - bit 5 of tile 4's phi sum stuck at 1 ahead of the wrap at 1440
     - survives. Tile 4's offset of 810 keeps the sum between 298 and
       1321, so with the bit forced the wrap is still never taken. All
       1,024 phi values gave no difference for tile 4, and 690 for tile
       7's offset in the same harness.
   * - 93
     - the clock gate of tile 6's store slot 23 closed during reset
     - survives. The slot's data has no reset, is valid only once written
       in the current frame, and every reader masks it with a valid bit.

Checks of the project
=====================

On the same state, after the top's run: ``make layout-check`` (floorplan,
SLVT share, outline, channels, pins, layers, scan swap and chains at both
levels), ``make check-claim-loop`` (+165.4 ps over 24 registers at SS),
``make check-reset-x check-reset-random``, ``make check-scan`` (16 chains
of each level, 666 and 5,471 cycles) and ``make check-flat-timing`` all
passed. Flat timing gave setup +11.7 ps at SS and hold +10.4 ps at FF, and
+11.1 ps inside the tiles, with no net unannotated.

What these runs leave open
==========================

- DRC ran on sampled windows, as the command draws them.
- The top's IR drop is static, with ideal supplies at the 53 pin shapes of
  each rail on M9, and the SRAM's power is only what its Liberty states.
- Paths through the SRAMs rest on their typical-only views and are
  estimates.
- The top's equivalence and RTL checks compare with ``scan_en`` and the
  tiles' scan inputs at 0 and leave the scan outputs out. In the tile's
  RTL check, 1,412 of 25,871 compare points rest on 20,000 random cycles
  and not on a proof, as the command notes.
- The ``bursts`` spacing check relies on the read timing of the design.
  Its margin of about 6 cycles was seen on the RTL and on the gate
  netlists of this run, not derived.
- ``make signoff``, which rebuilds both levels from a clean checkout
  before it runs the command and the checks, was not run. The runs above
  used the build folder's layouts, which ``make`` confirmed current
  against the committed files.
