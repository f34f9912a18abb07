=======================================
batanghari-tau: design specification
=======================================

batanghari-tau is the hadronic tau decay-mode classifier of a Level-1
trigger correlator ASIC. It takes eight region streams from the
regionizer, buffers each region in its own SRAM, hands each of eight
identical classifier tiles one region-event together with the border
candidates of its two φ neighbours, and merges the tiles' taus into the
event's 12 highest-pT taus for the global trigger. It is built in ASAP7
for a core clock of 1.0625 GHz (941 ps) and accepts one event every 24
cycles.

Ports, registers, protocols and resets are given in the interface
specification (doc/interface.rst). This document defines the function
bit for bit, the pipeline, and the sizes. The reference model in
``model/`` implements exactly this text.

Levels
======

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Hardened
   * - tile
     - ``tau_tile``
     - 8, one row, regions 0 to 7 from west to east
     - yes, one layout placed eight times
   * - top
     - ``batanghari_tau``
     - 1
     - yes, holds the 8 tiles and 8 SRAMs

The tiles are identical and take no parameter override. Everything that
depends on the region number (φ offset, neighbours) is done at the top.

Number formats
==============

Candidate word
--------------

A candidate is 64 bits on the region streams and 38 bits at the tile.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 13:0
     - ``pt``
     - unsigned, 0.25 GeV a step; 0 marks an empty candidate
   * - 23:14
     - ``eta``
     - signed two's complement, region-local, π/720 a step
   * - 33:24
     - ``phi``
     - signed two's complement, region-local, π/720 a step
   * - 36:34
     - ``type``
     - 1 charged hadron, 2 electron, 3 muon, 4 photon, 5 neutral
       hadron; 0, 6 and 7 are taken as neutral hadrons
   * - 37
     - ``charge``
     - 0 positive, 1 negative (read for charged hadrons only)
   * - 63:38
     - 
     - ignored

A region spans 180 φ steps. A candidate of the region itself normally
has φ from -90 to 89, but every value is accepted.

Tau word
--------

.. list-table::
   :header-rows: 1

   * - Bits (tile)
     - Bits (top)
     - Field
     - Meaning
   * - 13:0
     - 13:0
     - ``pt``
     - calibrated pT, 0.25 GeV a step, saturated
   * - 23:14
     - 23:14
     - ``eta``
     - the seed's η
   * - 33:24
     - 34:24
     - ``phi``
     - tile: the seed's region-local φ, signed 10 bits; top: global φ,
       unsigned, 0 to 1439
   * - 35:34
     - 36:35
     - ``mode``
     - 0 one-prong, 1 one-prong plus strip, 2 three-prong
   * - 36
     - 37
     - ``charge``
     - 0 positive, 1 negative
   * - 50:37
     - 51:38
     - ``iso``
     - isolation sum, 0.25 GeV a step, saturated
   * - 
     - 55:52
     - ``number``
     - low four bits of the event number
   * - 
     - 63:56
     - 
     - zero

An empty tau is all zeros at the tile and zero in bits 51:0 at the top.
A tau whose calibrated pT is 0 is never sent. The event number is given
in the interface specification (Tau output) and made in the merge (Top
function, Merge).

The top converts φ as ``phi_global = (phi + 180*r + 90) mod 1440`` for
tile ``r``, with ``phi`` sign-extended; empty taus stay zero in bits 51:0.

Arithmetic
----------

Every width below is exact. "sat N" clamps an unsigned value to
``2**N - 1``; a right shift truncates.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Definition
     - Width
   * - angular distance
     - ``d = min(|a - b|, 127)`` with ``a - b`` taken in 11-bit two's
       complement
     - 7 bits
   * - distance squared ``dr2``
     - ``d_eta**2 + d_phi**2``
     - 15 bits, at most 32258
   * - pT product ``pp``
     - ``sat16((pt_a * pt_b) >> 6)``
     - 16 bits
   * - mass term ``m(a, b)``
     - ``sat16((pp * dr2) >> 4)``
     - 16 bits
   * - three-prong mass
     - ``sat16(m(s,a) + m(s,b) + m(a,b))``
     - 16 bits
   * - visible pT, strip pT
     - sum of the members' ``pt``, sat14
     - 14 bits
   * - isolation
     - sum of ``pt``, sat14
     - 14 bits
   * - calibration
     - ``sat14((vis_pt * factor + 128) >> 8)``, rounding half up
     - 14 bits

The mass term is the small-angle invariant mass squared
``pT1·pT2·(Δη²+Δφ²)``. One unit is 2**10 times the product of the input
units, about 1.22e-3 GeV²; the largest value, 65535, is about 80 GeV².
The angular clamp at 127 steps (0.55 rad) lies beyond every cone that
the registers can describe usefully, so it changes no accepted tau.

A cone test is ``dr2 <= cone2`` and a window test
``lo <= mass <= hi``, both inclusive.

Tile function
=============

The tile receives one region-event on three lanes: its own region
(``own``), the west neighbour's border candidates (``west``) and the
east neighbour's (``east``). Each lane carries at most one candidate a
cycle during the event's 24-cycle input frame. All coordinates at the
tile are in its own region's frame.

Input store
-----------

The store has 24 slots. In each cycle the lanes are taken in the order
own, west, east; an empty candidate (``pt`` = 0) is ignored. Charged
hadrons fill slots from 0 upward and other candidates from 23 downward.
When the store is full, an arriving charged hadron replaces the most
recently stored other candidate (the one in the lowest "other" slot),
and an arriving other candidate is dropped; a charged hadron that finds
24 charged hadrons is dropped. Each slot keeps its candidate and the lane
it came on. Every candidate that reaches a slot has an arrival number,
its position in lane order over the whole frame; a replacing hadron
takes its own arrival number.

Order
-----

Candidates are ordered by the 34-bit key ``{pt, eta ^ 0x200, phi ^ 0x200}``
(pT, then η, then φ, larger first), and at equal key by arrival number
(earlier first). This order is the same in both tiles that see a
candidate, because both hold it in frames that differ by 180 φ steps
and compare it only with candidates that they both see alike.

Seeds
-----

The seed list holds the charged hadrons of the store, from every lane,
in order, and at most the first 12 of them. ``n`` is its length. A seed
whose ``pt`` is below ``seed_min_pt`` still takes its place in the list
but forms no hypothesis and claims nothing.

Border hadrons are seeds too, so that both tiles that see a hadron claim
it in the same order. A tau is sent only if its seed came on the own
lane, so a tau is found once, by the tile of its seed's region. A border
candidate can still be a constituent or an isolation input in two tiles.

Strips
------

Electrons and photons (``e/γ``) form up to ``NUM_STRIPS`` strips. Let U
be all e/γ in the store. For ``k`` from 0 to ``NUM_STRIPS - 1``: if U is
empty, strip ``k`` is absent; otherwise its seed is the first e/γ of U
in order, its members are every e/γ ``j`` of U with
``|eta_j - eta_seed| <= strip_deta`` and ``|phi_j - phi_seed| <= strip_dphi``
(differences as 11-bit two's complement, unclamped), the seed among
them, and the members leave U. A strip's ``eta`` and ``phi`` are its
seed's, its ``pt`` the sat14 sum of its members' ``pt``, its mask the
set of member slots.

Hypotheses
----------

For the seed ``s`` at list position ``p``, with ``pt_s >= seed_min_pt``,
the hypotheses are:

.. list-table::
   :header-rows: 1

   * - Index
     - Mode
     - Constituents
     - Valid when
   * - 0
     - 0, one-prong
     - ``s``
     - always
   * - 1 to ``NUM_STRIPS``
     - 1, one-prong plus strip ``k = index - 1``
     - ``s`` and the members of strip ``k``
     - strip ``k`` is present, ``dr2(s, strip) <= signal_cone2`` and
       ``mass_strip_lo <= m(s, strip) <= mass_strip_hi``
   * - ``NUM_STRIPS + 1`` to ``NUM_STRIPS + 6``
     - 2, three-prong
     - ``s`` and the seeds at positions ``p+i`` and ``p+j``, for
       ``(i, j)`` = (1,2), (1,3), (1,4), (2,3), (2,4), (3,4) in that
       order
     - both positions are below ``n``, ``dr2(s, a) <= signal_cone2``,
       ``dr2(s, b) <= signal_cone2``, the three charges sum to +1 or -1,
       and ``mass_three_lo <= m3 <= mass_three_hi``

A hypothesis's visible pT is the sat14 sum of its constituents' ``pt``
(a strip counts with its strip pT). There are at most 15 hypotheses.

Ranking and claim arbitration
-----------------------------

The valid hypotheses of a seed are ranked by visible pT, larger first,
and at equal visible pT by lower index. The claimed mask covers the 24
slots and is cleared at the start of each event. Seeds are taken in list
order. For each, the first ranked hypothesis whose constituent slots
miss the claimed mask is accepted, and its slots are added to the mask
before the next seed. A seed already claimed yields nothing, since every
hypothesis contains it.

The tile's accepted taus are those whose seed came on the own lane.

Tau properties
--------------

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - ``eta``, ``phi``
     - the seed's
   * - ``mode``
     - the accepted hypothesis's
   * - ``charge``
     - the seed's for modes 0 and 1; for mode 2, 1 when the three
       charges sum to -1
   * - ``iso``
     - sat14 sum of ``pt`` over every stored candidate with
       ``dr2(s, j) <= iso_cone2`` that is not a constituent
   * - ``pt``
     - ``sat14((vis_pt * cal[mode][bin] + 128) >> 8)`` with
       ``bin = min(vis_pt >> 6, 7)`` and ``cal`` a 10-bit factor
       (256 is 1.0)

Output list
-----------

Accepted taus enter a four-entry list in seed order, sorted by
calibrated pT, larger first; a new tau goes after entries of equal pT,
and the fifth is dropped. A tau whose calibrated pT is 0 does not enter.
The tile sends the four entries in list order, one a cycle, empty taus
in place of missing ones.

Top function
============

Ingress and SRAM
----------------

Each region stream delivers one candidate a word. A region-event ends
with the word that has ``last`` set; words with ``pt`` = 0 are not
stored but count for framing, so an empty region-event is a single
word with ``pt`` = 0 and ``last``.

Region ``r``'s k-th region-event since reset is event ``k``, stored in
slot ``k mod 16`` of its SRAM (``tau_sram_256x128``, 256 words of 128
bits, slot ``q`` in words ``16q`` to ``16q+15``). A word holds two
candidates, the first in bits 63:0. Charged hadrons fill the slot's words
from 0 upward and other candidates from 15 downward, each in arrival
order, two to a word. At ``last``, any half-filled charged word and
half-filled other word are merged into one shared word, placed after the
charged words: its low half is the odd charged hadron (or empty) and its
high half the odd other candidate (or empty). A region-event of n stored
candidates so takes ``ceil(n/2)`` words. Candidates beyond the 32nd
stored one are dropped and counted in ``CUT_CANDIDATES``.

If slot ``k mod 16`` still holds an event that has not been read, event
``k`` is cut: its words are dropped, ``CUT_EVENTS`` counts it, and it
takes its turn later as an empty region-event, so the regions stay
aligned. A slot holds its event until the last cycle of the event's read
phase, and the test is made when event ``k``'s first word has passed the
port register and the word register, two cycles after the port. Event
``k``'s first word so finds the slot free if it is at the port 40 cycles
before the first tau word of the event in that slot, or later. A slot
remembers one cut event; a region that runs 32 events ahead of the
slowest loses alignment until the next core reset.

The SRAM has one port. During a read phase the reads take the odd
cycles and the writes the even ones; outside it, writes take any cycle.
Completed words wait in a write queue of 9 entries (two candidates and an
address each). The queue grows only during a read phase, where a 12-word
event leaves the port free every second cycle. The slot being read leaves
15 slots for new events, and the worst burst spends them on one event
whose last candidate completes a full word and the shared word together,
followed by 14 one-candidate events back to back with a shared word each:
16 words in 15 cycles, of which 7 are written, leave 9. Longer events add
at most a word every second cycle, and once the slots are full new events
are cut. The scheduler delays the next read phase while any queue holds
more than 4 entries.

The spacing that this delay gives after the worst burst follows from the
queue depth and that threshold. Cycles are counted from a read phase's
first cycle as cycle 1. The start of a phase passes the scheduler's
register and the ingress's, so a phase that is started in cycle 23 begins
in cycle 25, 24 cycles after the one before it. A queue's above-half
status is registered together with its count. When the worst burst ends
with the phase's last read, in cycle 23, the queue holds 9 entries after
it. Writes then take every cycle, so it holds 4 in cycle 29. The scheduler's register
of the status shows this in cycle 30, and the next phase, started then,
begins in cycle 32. The event after the worst burst so leaves 31 cycles
after the event before it, and later if words still arrive after the
phase and hold the queue above 4.

Read phase and lanes
--------------------

The scheduler starts event ``n`` once every region holds it complete,
the previous read phase has ended, and no configuration apply is in
progress. A read phase lasts 24 cycles in which each SRAM is read at
most 12 times, one word every second cycle, in this order: the charged
words, the shared word, then the other words from the slot's word 15
downward. Read slots beyond the event's words give empty candidates.
Each region so hands out a sequence of 24 candidates (``own`` lane
order), the low half of each word first, empty candidates included.

The lanes follow this sequence cycle by cycle. In cycle ``c`` of the
frame, tile ``r`` receives:

* ``own``: region ``r``'s candidate ``c``;
* ``west``: region ``r-1``'s candidate ``c`` if its ``phi >= 90 - border``,
  with ``phi`` replaced by ``phi - 180``, else empty;
* ``east``: region ``r+1``'s candidate ``c`` if its ``phi < border - 90``,
  with ``phi`` replaced by ``phi + 180``, else empty;

where region numbers wrap (regions 0 and 7 are neighbours), ``border`` is
the ``BORDER_WINDOW`` register, and the shifted φ is cut to 10 bits.

Merge
-----

Each tile sends its four taus in list order. A tree of seven streaming
two-way merge nodes (level 1 on tile pairs 0-1, 2-3, 4-5, 6-7, level 2
on the two halves, and the root) orders the 32 taus by calibrated pT,
larger first, and at equal pT by tile number, then by the tile's list
order. The first 12 leave on ``tau_data``, one a cycle, with ``tau_last``
on the 12th; empty taus fill the places of missing ones.

The event counter (``tau_event_counter``, in ``tau_merge``) numbers the
events. It counts the words that leave with ``tau_last`` in 32 bits and
wraps from 2**32 - 1 to 0. It steps at the edge that ends the cycle of an
event's last word, so all 12 words of an event carry one number, the
count of events sent before it since the core reset. Bits 55:52 of the
top's tau word are the count's bits 3:0, straight from the counter's
flip-flops, and the register block reads the whole count as
``EVENT_COUNT``. Since the count drives the tau ports directly, the
counter is placed beside the root node's output registers, and its clock
gate takes ``tau_last`` from the root's register next to it (Clocks and
resets).

Configuration
-------------

Writes change only the register file. A write of 1 to ``CONTROL.APPLY``
starts an apply: the scheduler starts no new event, waits until the
feeders, tiles and merge are empty, copies the whole configuration to
the feeders and tiles over the configuration bus, and resumes. Every
event whose read phase starts after the apply ends uses the new values,
and every earlier one the old. Events wait in the SRAMs meanwhile.

Register block
--------------

The register block in the west column holds the AXI4-Lite slave
(``tau_axi_slave``, on ``axi_clk``) and the register file
(``tau_register_file``, on ``clk``). The slave hands each transfer to the
register file, which performs it and returns a response: a flag for a
read of ``ID`` and 32 bits of read data.
The register file's read multiplexer decodes ``EVENT_COUNT`` at 0x010 and
takes the event counter's 32 bits as they are; every other register
fills only the low 16 bits. The slave takes the low half of the read data
into ``s_axi_rdata[15:0]`` and the high half into ``read_high[15:0]``,
both on the read data clock gate and both reset by ``s_axi_aresetn``.
``s_axi_rdata[31:16]`` is the upper half of the block identifier for a
read of ``ID`` and ``read_high`` for any other read. The register file's
response registers have no reset.

The count's path from the counter in the north band to the read
multiplexer in the west column, about 560 um, is a single-cycle path
from flip-flop to flip-flop, with no register or synchronizer between.

Pipeline
========

Tile
----

Cycle 0 is the cycle in which ``cand_start`` is high at the tile's pins.
With ``NUM_STRIPS`` = 4 the schedule is as follows.

.. list-table::
   :header-rows: 1

   * - Cycles
     - Unit
   * - 1 to 24
     - port registers, then the fill bank of the input store: slot
       assignment and the 24 x 24 order matrix, three lanes a cycle
   * - 25
     - work copy of the store taken for the classifier
   * - 26 to 27
     - seed list: hadron ranks counted from the matrix, then decoded
   * - 28
     - store and seed list presented to the classifier (``seeds_ready``)
   * - 26 to 31
     - strip builder, one strip a cycle; strips presented in cycle
       28 + ``NUM_STRIPS``
   * - 28 to 43
     - pair terms of the seed list's band, one column a cycle, ahead of
       the seeds that use them
   * - 32 to 49
     - one seed a cycle: seed-strip masses, hypotheses and window tests,
       ranking, then the claim arbiter
   * - to 53
     - isolation, calibration, output list
   * - 54 to 57
     - four taus out

The tile's latency is fixed: the last tau leaves in cycle 57 (59 with 6
strips, 61 with 8, which would exceed the limit of 60). The classifier
needs the strips at most 10 cycles after the seed list, which holds for
every strip count from 4 to 8. The store and seed list stay unchanged for
24 cycles from cycle 28, and the strips for 24 cycles from their own
cycle, so one set of registers serves events 24 cycles apart.

The claim arbiter's loop (mask test of up to 11 ranked hypotheses against
the 24-bit claimed mask, first-free choice, and the OR of the chosen mask
into the claimed mask) is one module of about 16 gate levels, with the
ranked masks entering it from registers.

Top
---

.. list-table::
   :header-rows: 1

   * - Segment
     - Limit
     - Planned
   * - event's last region word at the port to the tile's first candidate
     - 10
     - 10
   * - tile, first candidate in to its first tau out
     - 57
     - 53
   * - merge, tiles' first tau out to the first output word
     - 6
     - 5
   * - 12 output words
     - 11
     - 11
   * - block, last region word in to last tau out
     - 84
     - 79

Two of the ten cycles of the first segment only cover distance. The
scheduler registers the status of each region (event complete, write
queue above half) once more beside itself, because the outer regions lie
half the strip away, and its start goes straight to a register in each
ingress. Every lane has one register stage ahead of its tile, because the
lanes between regions 7 and 0 cross the strip. All lanes take the stage,
so a tile sees its three lanes in the same cycle.

The block accepts one event every 24 cycles: the read phase, the strip
builder, the pairing engine and the merge each take at most 24 cycles an
event.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period (``func``)
     - Period (``shift``)
     - Domain
   * - ``clk``
     - ``clk``, west
     - 941 ps
     - 4.0 ns
     - everything but the AXI4-Lite interface
   * - ``axi_clk``
     - ``axi_clk``, west
     - 1882 ps
     - 4.0 ns
     - the AXI4-Lite slave only

``axi_clk`` is divided from ``clk`` outside the block, with rising edges
on every second rising edge of ``clk``. The constraints time the two as
synchronous, so a crossing between them is a single-cycle timed path and
needs no synchronizer. Tiles use ``clk`` only.

The modes are ``func`` (``scan_en`` = 0 by case analysis) and ``shift``
(``scan_en`` = 1, both clocks at 4.0 ns). The flow's repair steps use a
third constraint set that leaves ``scan_en`` free, so that paths through
scan inputs and clock gates are timed and hold-repaired in both
settings.

Resets are synchronous and active low, one a domain: ``rst_n`` for
``clk`` and ``s_axi_aresetn`` for ``axi_clk``. ``rst_n`` is registered at
the west edge and pipelined to each tile's ``rst_n`` port, which registers
it again. Every clock gate is open while its domain's reset is asserted,
so the reset reaches gated registers.

The AXI slave reads ``rst_n`` at the pin when it decides to raise a
ready, at the same edge as the edge register samples it, so it raises
none at an edge that samples ``rst_n`` low. A ready raised one ``clk``
edge before that still completes at the next ``axi_clk`` edge, and the
register file performs that transfer a ``clk`` edge later. Its copy of
``rst_n`` is therefore registered once more than the core's, so it takes
its reset values at the third edge after the first edge that samples
``rst_n`` low, after the last transfer.

The merge takes its own copy of ``rst_n``, registered from the same edge
register, in the same cycle, as the core's copy, and resets the event
counter with it. Let E be the first ``clk`` edge that samples ``rst_n``
low and R the first edge after E that samples it high. The counter is
reset at the edges from E+2 to R+1. The register file performs a
transfer one ``clk`` edge after the slave takes it. The last read before
the reset is performed at E+2 at the latest (E+1 when E is an
``axi_clk`` edge) and takes the count from before that edge clears it.
No read is performed from E+3 to R+2, and the first one after the reset
at R+3, the register file's first edge out of reset, or later. ``s_axi_aresetn``
resets ``read_high`` with the slave's other read data registers and
leaves the count as it is.

The event counter has a clock gate of its own, the project's wrapper as
every gate is. Its enable is ``tau_last`` from the root node's output
register beside it, it is open while the merge's copy of ``rst_n`` is
low, and ``scan_en`` is its test enable. The counter's four low bits
drive ``tau_data[55:52]`` and are port registers like the root's output
registers.

Floorplan
=========

The block is a strip between the regionizer (south edge) and the global
trigger (north edge), with clock, resets, AXI4-Lite and scan on the west
edge. West to east it holds a west column (clock and reset entry, the
register block, scan ports) and eight region columns. Each column holds
its SRAM standing upright at the column's west end with its M4 pins
facing the column's logic, the ingress and feeder logic beside it in the
south band, and the tile above the band. The merge tree, the
configuration bus and the tau outputs are in a north band. Channels
between tiles are at most 12 um wide and carry the border lanes, scan
hand-offs and the top's supplies. Each region's stream pins lie on the south edge within
its column and the tau pins on the north edge within 40 um of the middle.
The pin placer chose their places within those ranges for release 1.1;
since release 1.3 the floorplan places every pin from a table of release
1.2's pins (``flow/batanghari_tau/pins.txt``), so that the block's pins do
not move between releases.

The SRAMs were first planned lying flat along the south edge with their
pins facing north. In that orientation the pins lie inside the macro's
M4 obstruction and across the M4 tracks, and 1,720 of them had no access
point, so the upright orientation is used.

Sizes
-----

The outline follows from the synthesized areas. The tile's 49,985 cells
take 7,214 um² at four strips, and at 58% starting utilization need
about 12,440 um². Its width is chosen so that the strip comes out near
5.7:1, which gives a tile of 130.0 by 99.6 um (57.9% at the floorplan,
64.8% once placed, with scan flops and repair buffers). Eight tiles with
channels of 9.9 to 10.5 um, a west column of about 25 um and the 84 um
SRAM band give a die of 1142.4 by 199.8 um, an aspect ratio of 5.7.

The outline that the tiles' 58% starting utilization gives, as laid out
and measured on the final stage of each level, is the one reported at RTL
freeze. Its area is a goal of sign-off at each level (``die_area_um2``):

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Die area (um²)
     - Goal (um²)
     - Core area (um²)
     - Utilization
   * - tile
     - 130.032 x 99.630
     - 12,955
     - at most 12,960
     - 12,464
     - 57.9% at the floorplan, 67.5% routed
   * - top
     - 1142.424 x 199.800
     - 228,256
     - at most 228,300
     - 225,362
     - 56.4% routed, tiles and SRAMs included

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Synthesized cells
     - Largest units
   * - tile
     - 26,000
     - 49,985
     - classifier 29,278 (isolation 7,870, pair terms 6,870, hypotheses
       6,637, ranking 3,339), store 12,059, strip builder 4,132
   * - top, own logic
     - 16,000
     - 43,609
     - eight region columns of 3,970 (write queue 1,262, count table
       911), merge 6,856, register block 3,218

Both levels are about twice their estimates. Four strips, the smallest
count allowed, is the count nearest the tile's estimate.

Tiles route signals and supplies on M1 to M6. The top routes signals on
M1 to M7; M8 and M9 carry only supplies. The top's grid has M1/M2 rails
and M5/M6 straps in its own logic areas, M6 straps over each SRAM joined
to the SRAM's M4 stripes by stacked vias, and M7 to M9 over everything,
joining each tile's M6 grid. The 3% static IR limit is shared: 1% inside
a tile and 2% at the top.

Clock distribution
==================

``clk`` enters at the middle of the west edge. Its first buffer stands
beside the pin, and an unloaded trunk of five more ``BUFx12`` buffers,
114 um apart, runs east in the channel between the south band and the
tiles to the middle of the strip. From there the tree builder balances
the tree to every register of the top and to each tile's ``clk`` pin,
with each tile's own insertion delay taken from its timing view, so that
the tiles' registers and the top's aim at one arrival. Branches behind
clock gates are built first and the main tree is balanced against them
with a skew target of 25 ps. The tiles' pins then move to a tree of their
own (Tile clock tree, below). Clock nets route on M4 to M7, and every
clock net of the trees takes the tree builder's non-default rule (double
width and spacing). The
trunk's stage length was chosen by layout runs: stages of 95 um left the
registers 23 ps later at SS, and stages of 190 um no longer tracked the
``axi_clk`` line over the corners.

The buffers are SLVT at both levels. The main trees use ``BUFx4``,
``BUFx8`` and ``BUFx12``, the tree builder gives the branches behind
clock gates ``BUFx12f``, ``BUFx16f`` and ``BUFx24``, and the tiles' own
tree takes any size from ``BUFx4`` to ``BUFx24``. The only RVT cells on
a clock are the ``BUFx2`` delay cells of ``axi_clk``. An RVT ``BUFx12``
took 48 ps of cell delay a stage at SS where the SLVT one takes 29 to 31
ps, and with RVT buffers the cell delays of the 13 stages from the pin
to a tile, and the tile's own tree, made up most of an insertion delay
of more than a period. The tile's tree runs from its south-middle ``clk`` pin.

``axi_clk`` enters on the west edge below ``clk``. It runs east beside the
trunk through buffers of its own at the same spacing, turns back at the
fourth trunk position (457 um) and returns west, so that its delay
follows the trunk's over the corners. The two clocks share no cell, so a
crossing between them gets no clock reconvergence credit. Delay cells at
the west end trim ``axi_clk`` against the mean ``clk`` arrival at the
register block, first on placement estimates in the clock stage, which
minimizes the larger of the offsets at SS and FF, and then again in the
ECO on the extracted wires, where cells are removed. A small tree in the
west column reaches the ``axi_clk`` registers.

Each SRAM's clock pin (25 fF, the load of about 40 register pins) has a
``BUFx8`` leaf of its own beside the pin. Its input is the net of the
``clk`` tree within 80 um of the SRAM that clocks the SRAM 7% of the
latency ahead of the mean of the registers that write it, on placement
estimates. On the first routed layout of this structure the leads were
26.8 to 42.7 ps at FF (5.3% to 8.7%). The SRAM holds its inputs for 50
ps, and when it was clocked from the nearest register leaf it took about
4,000 hold buffers on its inputs.
The lead comes out of the setup of the SRAM's inputs, which keep more
than 170 ps at SS, and adds to that of its read data. Only a net that
reaches the ``clk`` pin through buffers alone is used.

After the tree is built, the ``clk`` part of each scan chain is
stitched again a clock leaf at a time (see Scan), since a scan hop
between two leaves needs hold buffers and one within a leaf does not.

The tree builder does not hold every register to the skew target, and
the top's registers spread over about 50 ps at SS. The run records give
the measured figures for each release.

Tile clock tree
---------------

Left to the tree builder, a tile's ``clk`` pin shared a final buffer with
its neighbour or hung on about 100 um of wire from a buffer at the north
edge. Routed, tiles 0, 1 and 5 then took ``clk`` 17 to 29 ps after the
other tiles (release 1.1, late edge at SS). The eight pins therefore
have a tree of their own, a binary tree along the channel below the
tiles:

.. list-table::
   :header-rows: 1

   * - Level
     - Buffers
     - Position
     - Drives
   * - root
     - 1
     - middle of the strip, fed by the trunk's end
     - two repeaters, 143 um each way
   * - repeater
     - 2
     - midway between the root and a level-1 buffer
     - one level-1 buffer, 143 um
   * - level 1
     - 2
     - middle of each half
     - two level-2 buffers, 143 um each way
   * - level 2
     - 4
     - midway between two tiles' pins
     - two leaves, 71 um each way
   * - leaf
     - 8
     - 3 um below each tile's ``clk`` pin
     - the pin

Each node stands midway between its two children, so every pin sees the
same buffers and about 500 um of wire from the root. The clock stage
builds the tree once the tree builder's tree is in place, aims it at the
median of the arrivals that the tree builder gave the tiles (delay
buffers at the root are added where the tree is early, none so far), and
removes the tree builder's buffers that drove only tiles. It starts with
``BUFx12`` nodes and ``BUFx4`` leaves. The tree's long nets pick up
coupling from the signals in the channel, unequally between the two
halves: without the double-spacing rule the routed pins spread over 27
ps, with it over 11 ps. Every buffer below the root is then sized, from
``BUFx4`` to ``BUFx24``, on the routed wires, to bring the pins' late
arrivals at SS together without delaying the latest one, since a tile
that takes ``clk`` later loses setup on its outputs. The sizes are chosen
on an extraction that gives every via the kit's resistance, as
sign-off's extraction does. The flow's own extraction takes vias as
shorts and reads the branches differently: pins that it balanced to 3.3
ps spread over 16.1 ps with the via resistances. The ECO stage applies
the sizes. The worst-path report (``make report-paths``) reads the top on
the same extraction, gives the eight pins' late arrivals at SS and fails
when they spread over more than 15 ps.

The tiles' pins share only the trunk with the top's registers, so a path
between a tile and the top gets less clock reconvergence credit than
under the tree builder, which shared more of its levels. On the tiles'
scan outputs into the lockup latches, hold buffers placed at the clock
and route stages on estimated wires came to six to eight a path; the
ECO stage takes the hold buffers off every path with less than 60 ps of
setup at SS and lets the repair put back what the extracted wires need.
After that repair it takes off every hold buffer that the worst hold
path through it does not need at SS and FF, less a 10 ps margin and a
2 ps guard, on the route stage's extraction with the kit's via
resistances; buffers on paths between ``clk`` and ``axi_clk`` stay,
since their hold slack sets the offset that the chip may leave between
the two clock pins.

Insertion delay floor
---------------------

The insertion delay at the top's port registers cannot fall below the
delay from the ``clk`` pin to the farthest tile's ``clk`` pin plus the
tile's own insertion delay, because the tree brings every register to
one arrival. The farthest tile pin is tile 7's, at (1071, 91) um, and
the ``clk`` pin is at (0, 100) um, so the route is at least 1,080 um.
The floor is taken on the late edge at SS with the sign-off extraction,
which reads a clock path a few per cent slower than the flow's own. In
release 1.2's layout a trunk stage of 114 um takes 43.7 to 52.3 ps on the
late edge, 47.1 ps on average, or 0.415 ps/um. The tile's own insertion
delay is 190.2 ps midway at SS in its sign-off, 199.7 ps on the late
edge. The floor is therefore

   0.415 ps/um x 1,080 um + 199.7 ps = 648 ps (late edge, SS).

The target of at most 800 ps lies 152 ps above it, and that margin goes
to the tree's branching levels between the middle and the columns and
to the leaf levels. Every tile's pin is now reached through the middle
of the strip, tile 0's included, and the tiles' own tree takes about
0.48 ps/um on its 500 um (on the flow's extraction at SS), so it does not
lower the floor. With RVT buffers, as in release 1.0, a trunk stage
of 95 um took 67.3 ps late (0.71 ps/um) and the tile's tree 278 ps,
which puts the floor at about 1,045 ps, so no layout with RVT clock
buffers could meet 800 ps.

Scan
====

Every flip-flop is a scan flip-flop, and clock gates take ``scan_en`` as
their test enable. Each level has 16 chains, stitched by location. Top
chain ``k`` enters at ``scan_in[k]`` and first runs through the top's
``axi_clk`` flip-flops of its band in the west column. It then runs
through chain ``k`` of tiles 0 to 7 in order and returns west through the
top's ``clk`` flip-flops of its band, from east to west, to its
``scan_out`` pin. A lockup latch is placed at each tile hand-off and after
tile 7. The event counter's flip-flops and the register file's response
registers lie in the ``clk`` part of the chains like every other ``clk``
flip-flop of the top, and ``read_high`` among the ``axi_clk`` flip-flops
of the west column. The chains' lengths follow from the stitching of the
layout; the integration notes (Scan) give them.

At the top, the ``clk`` part of the chains is stitched a second time once
the clock tree is built. The flip-flops are grouped by the net on their
clock pin, the groups fill the 16 bands from south to north by their
mean height, and each band runs from east to west a group at a time. A
hop inside one leaf needs no hold buffer, since both flip-flops share
their whole clock path. Stitched by location alone, two thirds of the
hops joined two leaves, and they took 8,510 hold buffers. Each chain
ends on the leaf of its band nearest its ``scan_out`` pin. The pins sit
together at the middle of the west edge, so the last flip-flop of a chain
lies 52 to 380 um from its pin, the farthest for the two chains of the
north band.

The top's own segment is split around the tiles because both scan ports
are on the west edge. The order with the whole segment ahead of the tiles
leaves tile 7's last flip-flop driving ``scan_out`` over about 1,100 um of
wire, which is a functional path with the 400 ps output budget of
``func``. At placement it missed by 505 ps at SS (run top-place-4). The
other order with a lockup latch as the first cell behind ``scan_in`` missed
setup into tile 0 by up to 122 ps, because the latch leaves half a cycle
after the hold padding that the input needs at the fast corner (run
top-route-1). With a flip-flop first, that padding lies on the path from
``scan_in`` to the flip-flop's scan input, and the way back from tile 7
is a string of short scan hops. ``func`` still times that path, with the
380 ps input budget, and it is the top's worst setup path. ``scan_en``
is a buffered net, never a scan flip-flop's output.

Partition budgets
=================

Each level is closed alone and then flat. Every functional tile port is
one wire between a flip-flop in the top and a flip-flop next to the tile
pin, so each side has half the period, less the skew between the tile's
tree and the top's. The tile keeps 20 ps of setup margin and 10 ps of
hold margin for flat timing, and its timing views are written one corner
a session from constraints without ``set_driving_cell``. Hold at the
tile boundary is repaired at the top, with the tile's fast-corner views.

RTL freeze
==========

The RTL was frozen at commit 990abdf. The first whole sign-off runs of
both levels called for no RTL change. A later change to the RTL needs a
reason from a report, a review or a failing test, given in its commit
message. Two such changes were made, both in the top and both for cases
of the design review: commit 079c6de clears each ingress's framing at a
core reset (B2), and commit abd14b9 makes the register file refuse a
transfer from the first edge that samples ``rst_n`` low (B5). The event
number and ``EVENT_COUNT`` were later added to the top's RTL as a new
function (release notes, Release 1.2). Release 1.4 replaced B5's
refusal: the slave raises no ready at an edge that samples ``rst_n``
low, and the register file stays out of reset until it has performed
the last transfer taken (B6). The tile's RTL has not changed
since the freeze.
