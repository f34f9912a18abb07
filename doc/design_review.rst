=============================
batanghari-tau: design review
=============================

The plan was reviewed against the requirements by readers who had no
part in it. Each finding below is a failing case worked through the plan,
the change that the specification now carries, and the test or run that
covers it. Tests are named as bench runs (``tile:NAME`` in
``tb/tau_tile_tb.sv``, ``top:NAME`` in ``tb/batanghari_tau_tb.sv``); runs
are recorded under ``runs/``. A later review of the plan added B1 to B5,
each of which was run against the design as it stood at RTL freeze. The
clock structure of release 1.1 was reviewed the same way, with the
specification's clocking sections and a first layout of it (C1 to C8).
Release 1.2's change (the event number and ``EVENT_COUNT``, and the ECO
that adds them) was reviewed from the interface specification and the
specification's ECO section before the RTL patch was written (E1 to
E13). Since release 1.3 the event number is part of the top bench, so
those rows name its runs as ``top:NAME`` too. The tiles' own clock tree of
release 1.3 (C9) was read before its sign-off by an engineer who had no
part in it. B6 was found on release 1.3, and its fix was read in the
interface specification and the specification by an engineer who had no
part in it, before release 1.4's sign-off.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 24-candidate region-event of 11 charged hadrons and 13 photons
       leaves a half-full charged word and a half-full other word: 13
       words against 12 reads, so a photon never reaches the tile, and
       the write side falls a word behind every event.
     - high
     - The odd charged hadron and the odd other candidate share one
       word at ``last`` (``ceil(n/2)`` words an event); writes take any
       cycle outside a read phase; a write queue of derived depth; the
       scheduler delays a read phase while a queue is above half full.
     - ``top:sram_split`` (every odd/odd split of 24 back to back, a
       burst of two-candidate events, 23-candidate events back to back)
   * - R2
     - 4 charged hadrons and 10 other candidates: a read of words 0 to
       11 returns words of the event stored 16 events earlier and misses
       words 12 to 15.
     - medium
     - Read addresses come from the count table (charged words, shared
       word, other words); read slots beyond the event give empty
       candidates.
     - ``top:stale`` (growing and shrinking events into reused slots)
   * - R3
     - A 40 GeV isolated hadron near the 3/4 border is seeded by tile 3
       on its own lane and by tile 4 on its west lane, and the merge
       sends it twice.
     - high
     - Each store entry keeps its lane, and only taus with an own-lane
       seed are sent (see also B1).
     - ``tile:border``, ``top:border`` (a border hadron alone gives
       exactly one tau, also at the 0/7 border)
   * - R4
     - A region 16 events ahead cuts an event and then pairs its later
       events with the others' earlier ones; ``rst_n`` in mid-traffic
       leaves the streams five crossings apart.
     - medium
     - A cut event takes its turn as an empty region-event. The
       regionizer restarts all streams at one crossing after ``rst_n``
       (the rule for a stream in mid-event is B2's).
     - ``top:overflow``, ``top:cut_regions``, ``top:bursts``,
       ``top:resets``, ``top:reset_axi``
   * - R5
     - After a write and a core reset with no traffic, tile copies
       behind clock gates keep the written value while the register
       file reads the default.
     - medium
     - Every clock gate's enable is ORed with its domain's reset.
     - ``tile:reset``, ``top:resets``, ``make check-reset-x`` (four-state
       reset simulation) and ``make check-reset-random``
   * - R6
     - A mass-window write reaches tile 0 and tile 7 two cycles apart,
       so one event is classified under both settings.
     - medium
     - Writes change only the register file; an apply drains the
       pipeline, copies the whole configuration and resumes.
     - ``top:apply``
   * - R7
     - In ``shift`` every clock gate has SE = 1, which the flow's timer
       takes as passing no edge, so paths into gated registers are
       never hold-repaired.
     - medium
     - The flow's repair steps use an SDC that leaves ``scan_en`` free;
       only the sign-off SDCs hold it by case analysis.
     - ``shift`` hold at FF in every whole sign-off run since the first:
       +10.6 ps in the tile and +12.2 ps in the top in run
       clean-signoff-3
   * - R8
     - A repeated clock trunk fed from the west edge reaches the
       region-input registers of regions 0 and 7 about 170 ps either
       side of their mean, against a window of 47 ps.
     - medium
     - An unloaded spine to the middle of the strip, then a balanced
       tree to the columns.
     - the top's clock tree report (``runs/top-clock-route-1.rst``:
       every port register within 25 ps of its clock's mean at SS and
       FF); sign-off ``clocks`` in run clean-signoff-3: port registers
       within 19.5 ps of their mean at SS against 47.05 ps
   * - R9
     - Hold inside a tile reads 4 to 6 ps worse flat than alone, and
       views with the stock driving cell read boundary hold 23 ps
       better than flat.
     - medium
     - A tile hold margin of 10 ps; timing views one corner a session,
       from an SDC without ``set_driving_cell``.
     - ``make check-flat-timing`` at SS and FF in both modes: hold +11.1
       ps inside the tiles and +21.9 ps across their boundary at FF in
       run clean-signoff-3, with the tile's own sign-off hold at +10.6 ps
   * - R10
     - Per-seed pair terms need 20 to 26 multipliers a tile, about
       40,000 cells.
     - medium
     - Hadron-pair terms once an event for the band of the seed list,
       one seed-strip unit a strip, masses as sums of kept terms.
     - cells by unit at the first synthesis (``runs/synthesis-1.rst``):
       the tile is 49,985 cells at four strips, still 1.9 times the
       estimate, and the top's own logic 43,122
   * - R11
     - The SRAM's supplies are M4 stripes only, which a grid of M7 to
       M9 reaches nowhere.
     - medium
     - M1/M2 rails and M5/M6 straps in the top's logic areas, M6 straps
       over each SRAM joined to its M4 stripes by stacked vias.
     - ``check_power_grid`` on VDD and VSS at the first top floorplan,
       and sign-off ``grid`` and ``macros`` on the routed top (both
       passed, ``runs/top-signoff-partial-1.rst``)
   * - R12
     - Not shown to fail: the rotated SRAM's M4 pins run against M4's
       preferred direction.
     - risk
     - Flat SRAMs left 1,720 pins without access, so the fallback was
       taken: upright SRAMs at the west end of each column.
     - ``runs/sram-orientation.rst`` (every SRAM pin reached, 1,720 nets
       routed globally with no overflow)
   * - R13
     - Partial words on the wrong parity at ``last`` give a read five
       cycles after the last word, so the ingress share of the latency
       needs 10 cycles, and the shares summed to 85.
     - low
     - Shares of at most 10, 57, 6 and 11 cycles (84), planned 8, 53, 5
       and 11 (77).
     - ``tile:latency`` (57 cycles), ``top:latency`` (80 cycles)
   * - B1
     - A three-prong tau with hadron A (40 GeV) just inside region 0
       and B (30 GeV) and C (20 GeV) just inside region 1: tile 0 seeds
       A and sends A+B+C; tile 1 may not seed A, so B seeds the same
       A+B+C, and the merge sends two 90 GeV taus for one decay.
     - high
     - Border hadrons seed and claim in the common order (pT, η, φ,
       then arrival), which both tiles apply alike to the candidates that
       they both see, and a tile sends only taus whose seed came on its
       own lane. A seed hadron so gives at most one tau in the block; a
       border candidate may still be a constituent of taus in two tiles.
     - ``tile:border`` (A on the own lane and the mirror view from the
       neighbour), ``top:border`` (at the 0/1 and 7/0 borders)
   * - B2
     - Region 3 is at word 5 of event n when ``rst_n`` falls and goes on
       sending words of n without ``last`` through the reset, while the
       other streams idle. In the first cycle after the reset every
       stream starts crossing m. An ingress still in mid-event dropped m
       and stored m+1, so every later event was combined out of step.
     - high
     - A reset clears each ingress's framing. The first word after
       ``rst_n`` starts a region-event, and the regionizer must start
       every stream with the first word of one common crossing (interface
       specification, section Resets). Fixed in the ingress, commit
       079c6de.
     - ``top:resets`` (the timeline, and the variant in which stream 3
       idles one cycle during the reset), each followed by six events
       compared with the model. Both failed with the earlier ingress
   * - B3
     - A FinFET bit-cell array turned by 90 degrees cannot be built, and
       an abstract cannot show it.
     - risk
     - Already met: the SRAMs stand upright (MY) and the tiles in R0.
     - the floorplan check fails any macro in another orientation than
       R0, R180, MX or MY (``make layout-check``). It failed on a copy
       of the routed top with one SRAM turned to FE, a 90-degree
       orientation
   * - B4
     - 24 charged hadrons give 276 pairs, too many to compute at one
       event every 24 cycles.
     - medium
     - Already met by the specification: three-prong partners are list
       positions p+1 to p+4, and only that band's pair terms are
       computed.
     - ``top:workload`` and ``tile:workload`` end with 8 dense events
       back to back: in every tile 24 charged hadrons in ascending pT,
       a full seed list, and every three-prong hypothesis in its cone and
       mass window. Bit-exact with the model, 24 cycles apart, each at
       most 84 cycles after its last region word (81 measured)
   * - B5
     - AW and W are taken, ``rst_n`` falls, and the write is answered
       OKAY while its register is reset; or a read taken before the
       reset is lost, and ``RVALID`` never rises.
     - medium
     - A transfer taken but not performed when the reset begins
       completes once with SLVERR. The register file refused requests
       only from the edge at which the reset reached it, a cycle after
       ``rst_n`` was first sampled low, so a transfer taken at that
       first edge was performed and answered OKAY. It refused them from
       the first edge from commit abd14b9 until release 1.4, where B6
       replaced the refusal.
     - ``top:reset_axi``: ``rst_n`` falls in every cycle of a write, a
       read and an apply request, from before the take to after the
       response. Exactly one response each, SLVERR with read data 0 and
       the reset value where the reset came first, OKAY otherwise, and
       no hang. It failed at the one offset before the fix
   * - B6
     - After B5's fix the AXI4-Lite port still took transfers after the
       first ``clk`` edge that samples ``rst_n`` low: the slave decided
       its registered readies from a copy of ``rst_n`` two ``clk``
       registers late, so a read or write presented around the reset was
       taken one to three ``clk`` edges after that edge and answered
       SLVERR, while the register file was already in reset.
     - medium
     - The slave reads ``rst_n`` at the pin when it decides a ready, so it
       raises none at an edge that samples ``rst_n`` low. A ready raised
       one ``clk`` edge before a reset edge that falls midway between
       ``axi_clk`` edges cannot be withdrawn within its 1,000 ps output
       budget, so the register file's copy of ``rst_n`` takes one more
       register and the register file performs that transfer (OKAY)
       before it enters reset. SLVERR is gone. A later read of the plan
       (F1 to F9) asked for edges counted from one defined edge, the
       response cleared by ``s_axi_aresetn``, the timed ``rst_n`` input
       and the rising side; the interface specification (Resets) now
       states them. No fault was shown in the reset of the tiles after an
       apply that follows a reset (F8).
     - ``top:reset_axi``: a read and then a write presented in each
       ``clk`` cycle from six before to six after the reset edge, at both
       phases of ``axi_clk``, and the earlier sweeps with the new
       outcomes. It failed on release 1.3's RTL (98 rules broken). The
       register file asserts that no request is pending while its copy of
       ``rst_n`` is low, which fails on a copy without the extra register
   * - C1
     - The ``axi_clk`` trim, made on placement estimates, did not hold
       once routed: ``axi_clk`` came out 54.2 ps late against the
       register block at SS and 19.8 ps at FF, which cost crossings 44 ps
       of setup at SS and up to 20 ps of hold at FF (nothing failed).
     - medium
     - The ECO measures the offsets on the extracted wires and removes
       as many delay cells as bring both corners nearest zero.
     - ``eco:`` line of the ECO log and the stage's clock figures:
       +8.9 ps at SS and -6.2 ps at FF after two cells came off (run
       clock-8)
   * - C2
     - The text said that ``axi_clk`` ran in the trunk's own buffers and
       that every tree buffer was a ``BUFx4``, ``BUFx8`` or ``BUFx12``.
       The line has buffers of its own, turns back before the middle and
       shares no cell with ``clk``, so crossings get no clock reconvergence
       credit, and the gated branches use ``BUFx12f``, ``BUFx16f`` and
       ``BUFx24``, with RVT ``BUFx2`` delay cells on ``axi_clk``.
     - low
     - Specification corrected (Clock distribution).
     - reading of the routed netlist
   * - C3
     - Tiles 0, 1 and 5 receive ``clk`` 25 to 30 ps after the other tiles,
       so their registers run up to 34 ps after the top's mean at SS, and
       the top's registers spread over 45 ps against a skew target of
       25 ps. The tile boundary still holds 25.6 ps at FF.
     - medium
     - Not rebalanced in releases 1.1 and 1.2. Release 1.3 gives the
       tiles a tree of their own (C9).
     - ``make report-paths`` (clock path by part), sign-off slack at FF
   * - C4
     - The top's timing view at SS asked the AXI address inputs for 6.7
       ps more setup than the layout (limit 5.6 ps). The view times inner
       paths with every output at the largest load of its tables, and
       ``s_axi_awready`` also drives logic inside, whose slew then rose
       from 23 to 40 ps.
     - medium
     - The ECO gives each output that also feeds logic inside a buffer of
       its own next to its pin (six outputs).
     - ``make check-views``: passes, the AXI groups within 2.1 ps
   * - C5
     - The text said that each chain ends next to its ``scan_out`` pin.
       After the second stitching the last flip-flops lie 52 to 380 um
       from the pins.
     - medium
     - The chain closes on the leaf of its band nearest its pin, and the
       specification gives the distances. ``scan_out`` keeps 238 ps of
       setup at SS and 70 ps of hold at FF.
     - ``make check-scan``, sign-off slack
   * - C6
     - The text said that ``func`` leaves the path from ``scan_in`` to the
       first flip-flop untimed. It is timed, carries the input's hold
       padding, and is the top's worst setup path (+57.3 ps at SS in the
       first sign-off timing run).
     - medium
     - Specification corrected (Scan). The path stays above the setup
       target, so the padding was not moved.
     - sign-off setup report, ``func`` at SS
   * - C7
     - The floor was derived on the flow's parasitics, midway between the
       edges, and compared with a target on the late edge. On sign-off's
       parasitics a trunk stage is 43.4 ps late, and the late mean of the
       port registers was about 803 ps against the 800 ps target.
     - medium
     - The floor is derived on the late edge with sign-off's stage delay,
       and the trunk's stages were lengthened to 114 um, which took 23 ps
       from the registers.
     - ``make check-views``: 756.9 ps late at SS on the flow's
       extraction; sign-off's midway mean 730.8 ps, about 767 ps late
       (run clean-signoff-4)
   * - C8
     - Cases that held: port registers within 16.4 ps of their clock's
       mean at every corner against a bar of 47.1 ps; the tiles' views at
       every corner; SRAM input hold at FF (23.4 ps), SRAM read data
       setup at SS (116.1 ps); hops inside one leaf (17 hold buffers in
       all); lockup latches (25.0 ps of hold); 16 chains with their
       latches in order.
     - none
     - None needed.
     - sign-off timing of the first layout, ``make check-scan``
   * - C9
     - Release 1.3's tiles' tree, read before its sign-off: its nets had
       no non-default rule, while every other clock net had the double
       spacing, and the routed pins spread over 27.0 ps since the east
       half picked up more coupling. The nets of 143 and 286 um driven
       by one buffer reached 81 to 101 ps of slew at SS. The target (the
       tree builder's median on placement estimates) was not checked
       again on the extracted wires, and the tree's cells were not
       protected from later repair.
     - medium
     - The tree's nets take the trunk's rule (spread 10.8 ps before
       sizing). The buffers below the root are sized without delaying
       the latest pin, on an extraction with the kit's via resistances as
       sign-off's, since pins balanced to 3.3 ps on the flow's own
       extraction spread over 16.1 ps on sign-off's; the worst-path
       report, on the same extraction, gives 3.3 ps on the release
       layout. The tree is ``dont_touch`` outside the sizing. Slews on the long
       nets are 55 to 83 ps after the rule, within the cells' limits;
       the tiles come 11 to 20 ps earlier against the top's registers
       than the clock stage aimed, which the setup and hold figures of
       the sign-off run include.
     - ``make report-paths`` (fails above 15 ps; failed at 30.0 ps on
       release 1.1's layout), run record *Release 1.3 top layout*
   * - E1
     - The counter's gate, enabled by ``tau_last`` alone, passes no edge
       while ``rst_n`` is asserted, so after a reset that follows seven
       events the next event carries 7 and ``EVENT_COUNT`` reads 7. In
       shift the gate follows ``out_last`` and the counter's chain loses data.
     - high
     - The counter uses the project's clock gate wrapper, which is open
       while its reset is asserted and takes ``scan_en`` as test enable.
       The specification's RTL table says so.
     - ``top:resets`` (count and number after ``rst_n`` in
       mid-event), ``make check-scan`` on the ECO netlist
   * - E2
     - A read that meets ``rst_n`` could return SLVERR with bits 31:16
       unknown or stale, since ``response_data`` has no reset.
     - medium
     - The register file answered SLVERR with all 32 bits 0, so
       ``read_high`` loaded 0. Since release 1.4 (B6) every transfer taken
       is performed, and a read over ``rst_n`` returns the count from
       before the reset.
     - ``top:reset_axi`` (reads of ``EVENT_COUNT`` over ``rst_n``)
   * - E3
     - With both resets, a read not yet performed is abandoned by the
       ``s_axi_aresetn`` rule and answered SLVERR by the ``rst_n`` rule.
     - medium
     - Interface specification (Resets): ``s_axi_aresetn`` abandons a
       transfer not performed by its first sampling edge, whatever
       ``rst_n`` does, and no response follows.
     - ``top:reset_axi`` (both resets together)
   * - E4
     - During an apply, a write and a read presented together are
       served write first by one rule and read first by another.
     - medium
     - Interface specification (Transfers): the write is held and the
       read presented with it is served first.
     - ``top:reset_axi`` (a write and a read of ``BORDER_WINDOW``
       presented together during an apply: the read is taken first and
       returns the old value, and the write is taken after the apply)
   * - E5
     - The fill takes every free site, and fill removed and placed
       again would show in the frozen placement.
     - medium
     - The fill comes out before the new cells are placed. The sign-off
       command's frozen placement does not count fill; the removed cells
       and new clock sinks are listed as exceptions.
     - ECO sign-off, frozen (703 removed cells and 65 clock sinks
       excepted)
   * - E6
     - New scan hops between leaves, repaired only in ``func``, would
       miss hold in ``shift``.
     - low
     - Repair after the change uses the flow's constraints, which leave
       ``scan_en`` free.
     - ECO sign-off, hold in ``shift`` at FF
   * - E7
     - The specification still said that empty taus stay all zeros at
       the top.
     - low
     - Specification (Tau word) corrected to bits 51:0.
     - ``top:workload`` (every word of every event compared)
   * - E8
     - Bits 55:52 while ``tau_valid`` is low were said to show the next
       number, which does not hold during a reset.
     - low
     - The statement was dropped; ``tau_data`` has no meaning while
       ``tau_valid`` is low.
     - none needed
   * - E9
     - "The number of the next event to be sent" can be read as the
       event after the one at the port.
     - low
     - Interface specification: the low four bits equal bits 55:52 of
       the next word with ``tau_last`` from the sampling cycle on.
     - ``top:reset_axi`` (reads placed from three cycles before to two
       after the edge that samples an event's last word)
   * - E10
     - A bench of a few thousand events never sets the count's upper
       bits or reaches the wrap.
     - low
     - The wrap is proved on the counter, with a saturating copy that
       must fail, and a bench sets the count near its end and reads all
       32 bits through the wrap.
     - ``make wrap-proof``, ``make check-event-count``
   * - E11
     - "When ``s_axi_aresetn`` falls" is not a clock edge.
     - low
     - Interface specification: the first ``axi_clk`` edge that samples
       it low, that edge included.
     - ``top:reset_axi``
   * - E12
     - A changed port driven by a tie cell would have no port buffer to
       keep.
     - low
     - All twenty changed ports have a port buffer in release 1.1; the
       ECO script stops on a port without one.
     - ECO sign-off, electrical
   * - E13
     - A read in the first cycle after ``rst_n`` might be served while
       the counter is still in reset.
     - low
     - None needed: the merge's copy of ``rst_n`` is registered in the
       same cycle as the register file's, as the specification now says.
     - ``top:reset_axi`` (a read in the first cycle after each reset)
   * - E14
     - The interface specification said that ``tau_valid`` is low while
       ``rst_n`` is low, but the merge takes ``rst_n`` through two
       registers, so an event that is leaving gives up to two more words
       after the first edge that samples ``rst_n`` low. Found after
       release 1.2 by the count bench; releases 1.0 to 1.2 behave alike.
     - low
     - Interface specification (Resets) corrected to the design's
       behaviour; the design is unchanged.
     - ``make check-event-count``, core reset phase (words accepted at the
       first three edges that sample ``rst_n`` low and none later)
