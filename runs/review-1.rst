=======================================
Review draws of DRC windows and mutants
=======================================

The sign-off command samples DRC windows and draws its mutants from a
seed, and ``--seed`` gives another draw. After run clean-signoff-1, both
were drawn again on the same layouts and RTL, with ``--only drc`` or
``--only bench,mutants`` and their own output folders, to see what the
default draw leaves out.

DRC
===

.. list-table::
   :header-rows: 1

   * - Level
     - Seeds
     - Windows a draw
     - Result
   * - tile
     - 2 to 9, eight runs at ``-j 2``, about 11 minutes each
     - 36 of 140
     - PASS in each, no judged marker
   * - top
     - 2, at ``-j 6``, 40 minutes
     - 460 of 2,300
     - PASS, no judged marker

With the default draw the tile was checked in nine draws and the top in
two. The draws overlap, and how many distinct windows they covered was
not counted, so DRC stays sampled.

Mutants
=======

The second draw left more mutants alive than the first at both levels,
though both passed the bars.

.. list-table::
   :header-rows: 1

   * - Level and bench
     - All
     - Control
     - Survivors
   * - tile, bench of commit bec540e
     - 96.7%
     - 70%
     - 22, 98, 101, 103, 104, 108, 109
   * - tile, bench of commit 907ac4d
     - 96.7%
     - 85%
     - 22, 98, 101, 103
   * - top, bench of commit bec540e
     - 86.7%
     - 75%
     - 0, 3, 23, 27, 92, 97, 99, 105, 106
   * - top, bench with the grown ``border`` run
     - 93.3%
     - 75%
     - 3, 23, 92, 97, 99, 105, 106
   * - top, bench of commit 4d17f47
     - 93.3%
     - 90%
     - 3, 23, 92, 105

The tile bench was extended for the survivors that a test can catch, and
the default draw then gave the same figures as before (96.7% and 90%,
survivors 26, 103 and 110). The top bench's ``border`` run gained strip
events in every tile, which catch mutants 0 and 27; the default draw of
the top, run with the first half of those events, again left 28 and 93
alive (96.7% and 95%).

.. list-table:: Tile, second draw
   :header-rows: 1

   * - Mutant
     - Change
     - Answer
   * - 104
     - the write select of ``strip_dphi`` stuck at 0
     - caught by ``config``, which now follows every random configuration
       with an event for each scalar register whose taus change if the
       register kept its reset value. Random events needed up to 600
       tries to show ``strip_dphi``.
   * - 108, 109
     - the order bit of a pair with slot 22 (19) kept when a hadron is
       stored in slot 22 (19) alone
     - caught by the new ``order`` run, which stores a hadron alone after
       those in every lower slot, once ahead of them all and twice
       behind them
   * - 22
     - the same-cycle order term of slots 15 and 19 stuck at 1 (found by
       tracing the mutated netlist to bit 243 of the order register)
     - survives. One cycle can store slots 15 and 19 only as a hadron
       and an other candidate. The seed list reads the bit only between
       two hadrons and the strip builder only between two e/gamma
       candidates, and a later write of either slot rewrites it.
   * - 98
     - the reset of the output list entries ignored while words are sent
     - survives. It is the same change as mutant 103 of the first draw,
       which only a one-cycle reset shows (run record
       *Second whole sign-off runs, both levels*). The new
       resets in cycles 42 to 48 of the ``reset`` run check that a reset
       empties the list while it fills, and pass with this mutant too.
   * - 101
     - the isolation table keeps writing after list position 11
     - survives. A probe on the latency run showed row p written in cycle
       30 + p of the event and read in cycle 39 + p. With the mutant the
       position wraps after 16 cycles and rewrites row p in cycle 46 + p,
       after its read, and the next event writes every row again before
       it reads one. The offsets are fixed by the pipeline.
   * - 103
     - the strip builder's run registers clocked in every cycle
     - survives. Outside the loaded window they compute further strips
       from what remains, but the strip registers take ``result`` only
       while ``busy[k+2]`` and ``busy[NUM_STRIPS+1]`` are high, and the
       first value that a new load gives is never taken.

.. list-table:: Top, second draw
   :header-rows: 1

   * - Mutant
     - Change
     - Answer, or what would catch it
   * - 0
     - tile 7: a strip window bound for one slot stuck at 0
     - caught by ``border``, which now sends in each tile a strip tau
       with its e/gamma in each store slot from 1 to 23
   * - 3, 105
     - tiles 3 and 2: the seed window's load and shift decode
     - survive. Mutant 3 reloads the window in every idle cycle, and 105
       shifts it once more at the end of the seed sweep, after seed 11
       was evaluated. Until the next event's load rewrites the window,
       its changed entries stand only for list positions 12 and up,
       which no hypothesis reads, since the seed count stops at 12. The
       same mutations in a lone tile also passed all ten tile bench runs
   * - 23
     - region 0: the clock gate of write queue entry 6 ignores the reset
     - survives. The entry keeps an older word through a reset. The queue
       is empty after the reset and fills its entries in order, so entry
       6 is written again before it can reach the head with the queue not
       empty. Until then it drives only the SRAM's address and data pins
       with the chip select and write enable low, as mutant 93 of the
       first draw
   * - 27
     - tile 4: bit 14 of the second strip's mass stuck at 1 in the low
       bound test
     - caught by ``border``, which now sends in each tile a strip below
       ``mass_strip_lo`` in each of the four strip places
   * - 92
     - region 5: the feeder's west copy taken in every cycle
     - survives, for any input. The copy is read only in the cycle after
       a word was read, and in that cycle both designs took the same
       value. An induction proof of the feeder against its mutant (Yosys
       ``sat -tempinduct``, all inputs free) passed at length 2
   * - 97
     - tile 0: the calibration write select of entry 22 with
       ``cfg_valid`` inverted
     - caught by ``apply``, which now writes a distinct factor into every
       calibration entry, applies them, and sends a tau of each mode and
       bin through every region. Before, tile 0 never sent a three-prong
       in bin 6, the entry that the mutant leaves at its reset value
   * - 99
     - tile 1: the order bit of slots 0 and 22, as mutant 108 of the
       tile
     - caught by ``border``, which now sends in each tile a full store
       whose 23rd own hadron replaces a border candidate that was ordered
       against the first hadron in slot 0. The model's swap option
       confirms that the taus change
   * - 106
     - the merge buffer count of tile 2 ignores the reset
     - caught by ``resets``, which now asserts ``rst_n`` while tile 2's
       buffer holds one, two and three words, each followed by a single
       weak tau in region 2

Most of the top's survivors lie in one tile instance. The tile bench
covers the tile's logic, but the top bench sends only some kinds of event
through each tile, so a mutant in one copy can pass. Events added to the
``apply``, ``border`` and ``resets`` runs (commits 6dfc720, fd9f71a and
4d17f47) caught 97, 99 and 106. Each of the three was applied by hand to
a scratch copy of the RTL, where the old run passed and the new one
failed. The draw then gave 93.3% and 90%, with 3, 23, 92 and 105 alive,
and the default draw gave 96.7% and 95% with 28 and 93 alive, as before.
The bench step took 169 s, against 164 s before.

The four that survive were traced in the RTL and probed. Each mutation
was applied by hand to its one instance in a scratch copy, and the
command's bench passed all 16 items with each. The original and the
mutated RTL, all four mutations on, were then simulated side by side
under the unchanged bench, comparing the top's outputs (tau words, AXI
responses and read data), the outputs of tiles 2 and 3, region 5's lanes
and region 0's SRAM writes in every cycle. All 12 top runs passed with no
mismatch while the mutated state differed (in ``workload``, tile 3's seed
window in 1,316 cycles and tile 2's in 1,432). The same comparison of the
lone tile with mutants 3 and 105 passed all seven tile runs. Mutant 92 is
also proven equivalent at the feeder's outputs. Mutants 3, 105 and 23
rest on the arguments in the table and on simulation. For 23 a simple
induction fails, because an unreachable queue state can persist, and no
deeper proof was run.

The three resets of ``resets`` that catch 106 come 63, 64 and 76 idle
cycles after an isolated event, windows of one or two cycles that a probe
in a scratch copy of the bench found. The run does not check that the
buffer holds words when the reset arrives, so a change of the block's
latency could move the resets out of those windows without a failure.

Survivors against their copies
==============================

Mutants 3, 105 and 23 were compared with the design they came from, each
at the outputs of the unit that holds it. The mutated text was read from
one run of ``signoff run signoff/batanghari_tau.toml --only
bench,mutants --seed 2 -j 4`` on commit 079c6de. In that run the bench
failed ``test=reset_axi,seed=7`` on the RTL as written (``BENCH FAIL tau
word 0 of an empty event is 000000005a0000c8 (test reset_axi, cycle
4566)``), so the mutant step stopped before any mutant was simulated and
gave no survivor list for this commit. The commit had changed the
ingress's reset rule, and the run's last step still sent the tails of
events cut by the reset, which the new rule forbids. The run was brought
to the new rule in the next commits and passes on the RTL of the release.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - Mutated text
   * - 3
     - tile 3, ``window_load`` of ``tau_classifier``
     - ``{seed_step[3:1], seed_step[0] | 1} == 1``, true when
       ``seed_step`` is 0 or 1
   * - 105
     - tile 2, ``window_shift`` of ``tau_classifier``
     - ``seed_step >= 2 && (seed_step <= 14 | 1)``, true in step 15
       too
   * - 23
     - region 0, gate of ``g_entry[6]`` in ``tau_write_queue``
     - ``enable | ~(rst_n | 1)``, which leaves the gate shut in reset

``flow/mutants/mutate.py`` writes each mutation into a copy of its module,
and ``make mutant-proofs`` runs the proofs that finish, in about five
minutes. Each proof places the
original and the mutated copy side by side, registers their common inputs
as the surrounding RTL does, and models the kit's clock gate as a latch
on the low clock phase. The clock is an input, so one cycle is two steps.
Every invariant is asserted, so that a proof proves it as well, and none
is assumed. Each proof has a control copy whose change shows in what is
compared, and the control's run must end in a counterexample.

The equivalence checker was tried first, with ``tools/mutant_equiv.py``
and its job. It refused the mutated RTL as the candidate, since it takes
a netlist there. With the mutated copy synthesized it ran from the reset
with free registers and gave no answer for either unit, because it found
no relation between the registers: after about two minutes for the write
queue, and after 623 s of a 900 s budget for the tile with mutant 3 (an
earlier try with 1,200 s ended the same way after 805 s). Its job takes no
invariants, and its hints are the stages that synthesis writes.
Sby with Yosys (``read_slang``) and Yices was used in its place.

Mutant 23 is proven equivalent at the write queue's outputs, by
k-induction at depth 4. The inputs are wired as the ingress wires them
(``push_first`` is ``pair || shared``, ``push_second`` is ``pair &&
shared`` and ``pop`` is ``nonempty && !read_now``), and the rest are
free. From a reset edge on, not counting the first edge after power-up:

- ``nonempty``, ``settled`` and ``high`` are equal in every cycle.
- ``head_entry`` and ``head_end`` are equal in every cycle in which the
  queue is not empty.

The ingress reads both head outputs only with ``write_now``, which needs
a word in the queue. So the SRAM's write enable and chip select are equal,
and its address and data are equal whenever write enable is high. In a
read the address comes from the read pointer. This step from the queue to
the SRAM pins was read in the RTL and not proven. The invariants are that
pointers, count, tail bus and ``high`` are equal, that the head is
one-hot, and that an entry whose word or end flag differs lies at or
beyond the tail, with the head at or before the tail and the count equal
to their distance. The queue's own assertions were left out of the model,
because they hold only under the ingress's traffic limits, which the proof
does not use. The control copy, whose entry 6 gate stays open, fails at
step 17 on the head word.

Mutants 3 and 105 are not proven at the classifier's outputs. A smaller
claim is proven for both by k-induction at depth 4: after a reset of at
least two cycles, which the interface's minimum of 16 gives, the seed
step, the fetch position, the 12 table entries and their gates agree, and
the window and its tail agree in every cycle with ``seed_step`` from 2 to
15. The window therefore differs only in idle cycles and in step 1. The
control copy, which loads the window in step 2, fails at step 9.

A proof at the classifier's outputs was set up in
``flow/mutants/classifier_equiv.sv`` and did not finish. It is left out of
``make mutant-proofs`` and runs by hand in that target's folder
(``sby -f classifier_equiv.sby mutant_3``). Both copies start
from zeros, as in the sign-off's own mutant proofs, and every reset lasts
at least two cycles. The seed count is modelled as the seed list's
register, at most 12 from the store's clamp and 0 after a reset edge,
which was read in the RTL and not proven. Its invariants are these:

- Every register outside the window's reach is equal in both copies, and
  so are the claim mask and the output list.
- The window and its tail are equal whenever ``seed_step`` is 2 to 15.
- No row of the three-prong table names a hypothesis that reaches past
  list position 11, except after the first edge of a reset, whose second
  edge clears the table.

The pipelines from the window to the output list are left free, so the
induction has to span them, at depth 24 (12 cycles). Mutant 3 ran into
its 40-minute limit with the base case at step 20 and the induction at
step 8 of 24, and mutant 105 was stopped after 37 minutes at steps 20 and
8. Neither gave an answer. The control copy failed
the base case at step 7 on the window invariant. A shorter proof needs
invariants on those pipelines, keyed to their valid bits, which were not
written. With a one-cycle reset, rows that the reset writes from unreset
registers can keep power-up values, which the interface rules out.
Whether the tile could read such rows before its next seed list was not
checked.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Before
     - After
   * - 23
     - argument and side-by-side simulation
     - proven equivalent at the write queue's outputs, with the head
       outputs compared while the queue holds a word
   * - 3, 105
     - argument and side-by-side simulation
     - argument and simulation, with the window proven equal in steps 2
       to 15. Not proven at the classifier's outputs, where the induction
       did not finish
