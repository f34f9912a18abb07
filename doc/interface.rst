=======================================
batanghari-tau: interface specification
=======================================

This document gives what is seen at the ports and registers of both
hardened levels, fully enough to verify the block from. Formats of the
candidate and tau words, and the function behind them, are in the
design specification.

Top-level ports
===============

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - 
     - west
     - core clock, 941 ps
   * - ``axi_clk``
     - in
     - 1
     - 
     - west
     - AXI4-Lite clock, 1882 ps, divided from ``clk``
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - west
     - core reset, synchronous, active low
   * - ``s_axi_aresetn``
     - in
     - 1
     - ``axi_clk``
     - west
     - AXI reset, synchronous, active low
   * - ``rgnR_valid``
     - in
     - 1
     - ``clk``
     - south, under region R
     - a word is present (R = 0 to 7)
   * - ``rgnR_last``
     - in
     - 1
     - ``clk``
     - south
     - the word ends the region-event
   * - ``rgnR_data``
     - in
     - 64
     - ``clk``
     - south
     - one candidate
   * - ``tau_valid``
     - out
     - 1
     - ``clk``
     - north, middle
     - a tau word is present
   * - ``tau_last``
     - out
     - 1
     - ``clk``
     - north
     - the 12th word of the event
   * - ``tau_data``
     - out
     - 64
     - ``clk``
     - north
     - one tau
   * - ``s_axi_*``
     - 
     - 
     - ``axi_clk``
     - west
     - AXI4-Lite slave: ``awvalid``, ``awready``, ``awaddr[11:0]``,
       ``wvalid``, ``wready``, ``wdata[31:0]``, ``wstrb[3:0]``,
       ``bvalid``, ``bready``, ``bresp[1:0]``, ``arvalid``,
       ``arready``, ``araddr[11:0]``, ``rvalid``, ``rready``,
       ``rdata[31:0]``, ``rresp[1:0]``
   * - ``scan_en``
     - in
     - 1
     - 
     - west
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - ``clk``
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``clk``
     - west
     - scan chain outputs; 0 in the RTL, driven once chains are stitched

Region streams
--------------

A stream has no back-pressure: the block takes a word in every cycle in
which ``rgnR_valid`` is high. A region-event is the words up to and
including the one with ``rgnR_last``. Gaps of any length may lie inside
and between region-events. The k-th region-event of every region since
the end of ``rst_n`` belongs to the same event. To sustain one event
every 24 cycles, each region may send on average at most 24 words an
event.

Tau output
----------

Each event gives exactly 12 words in 12 consecutive cycles, with
``tau_valid`` high and ``tau_last`` on the 12th. Events leave in the
order in which they arrived. The output has no back-pressure.

Bits 55:52 of every word carry the low four bits of the event number, in
all 12 words of the event, empty words included. Events are numbered from
0 for the first event sent after ``rst_n`` ends, and the number wraps from
15 to 0. An empty word is zero in bits 51:0, and bits 63:56 are zero. The
global trigger can compare the number with that of the other blocks to
check that the events stay aligned. While ``tau_valid`` is low,
``tau_data`` has no meaning.

Tile ports
==========

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - south, middle
     - core clock
   * - ``rst_n``
     - in
     - 1
     - south, middle
     - reset, synchronous, active low
   * - ``cand_start``
     - in
     - 1
     - south
     - first cycle of an event's 24-cycle input frame
   * - ``cand_own``
     - in
     - 38
     - south
     - own-region candidate of this frame cycle
   * - ``cand_west``
     - in
     - 38
     - south
     - west neighbour's border candidate
   * - ``cand_east``
     - in
     - 38
     - south
     - east neighbour's border candidate
   * - ``tau_valid``
     - out
     - 1
     - north
     - a tau word is present
   * - ``tau_last``
     - out
     - 1
     - north
     - the 4th word of the event
   * - ``tau_data``
     - out
     - 51
     - north
     - one tau
   * - ``cfg_valid``
     - in
     - 1
     - north
     - write one configuration register
   * - ``cfg_addr``
     - in
     - 6
     - north
     - register index
   * - ``cfg_data``
     - in
     - 16
     - north
     - register value
   * - ``scan_en``
     - in
     - 1
     - west
     - scan shift enable
   * - ``scan_in``
     - in
     - 16
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - east
     - scan chain outputs

Every functional tile port is driven by a flip-flop and captured by a
flip-flop next to its pin. ``cand_start`` is high in one cycle, and the
frame holds it and the next 23 cycles; it rises again 24 cycles or more
later. Candidates outside a frame are ignored. The tile sends the
event's four tau words in consecutive cycles a fixed number of cycles
after ``cand_start``. ``cfg_valid`` may be high only while no event is
in the tile; a configuration write in flight gives undefined taus.

Tile configuration registers
----------------------------

.. list-table::
   :header-rows: 1

   * - Index
     - Name
     - Width
     - Default
     - Unit
   * - 0
     - ``seed_min_pt``
     - 14
     - 20
     - 0.25 GeV
   * - 1
     - ``strip_deta``
     - 8
     - 12
     - π/720
   * - 2
     - ``strip_dphi``
     - 8
     - 46
     - π/720
   * - 3
     - ``signal_cone2``
     - 16
     - 529
     - (π/720)²
   * - 4
     - ``iso_cone2``
     - 16
     - 4761
     - (π/720)²
   * - 5
     - ``mass_strip_lo``
     - 16
     - 74
     - mass unit
   * - 6
     - ``mass_strip_hi``
     - 16
     - 2458
     - mass unit
   * - 7
     - ``mass_three_lo``
     - 16
     - 655
     - mass unit
   * - 8
     - ``mass_three_hi``
     - 16
     - 3277
     - mass unit
   * - 16 + 8·mode + bin
     - ``cal[mode][bin]``
     - 10
     - 256
     - 1/256

A write to an index not listed changes nothing. Bits of ``cfg_data``
above a register's width are ignored.

AXI4-Lite register map
======================

Addresses are byte addresses; every register is 32 bits wide and word
aligned, and address bits 1:0 are ignored. Bits not listed read 0 and
ignore writes. ``APPLY`` starts an apply only when byte 0 is written
(``WSTRB[0]`` high) with bit 0 set.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x54415531
     - block identifier
   * - 0x004
     - ``CONTROL``
     - WO
     - 0
     - bit 0 ``APPLY``: writing 1 starts an apply; reads 0
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``APPLY_BUSY``
   * - 0x00C
     - ``BORDER_WINDOW``
     - RW
     - 20
     - bits 7:0, border window in φ steps, used by the feeders
   * - 0x010
     - ``EVENT_COUNT``
     - RO
     - 0
     - bits 31:0, events whose last word has left since ``rst_n`` ended,
       wrapping to 0 after 2\ :sup:`32` - 1
   * - 0x100 + 4·i
     - tile register ``i``
     - RW
     - as above
     - the tile configuration register of index ``i``
   * - 0x200 + 4·R
     - ``CUT_EVENTS[R]``
     - RO
     - 0
     - bits 15:0, events of region R cut for a full SRAM, saturating
   * - 0x220 + 4·R
     - ``CUT_CANDIDATES[R]``
     - RO
     - 0
     - bits 15:0, candidates of region R dropped past the 32nd,
       saturating

Reads of unmapped addresses return 0 and writes to them are ignored,
both with response OKAY. ``WSTRB`` selects the bytes written. Every
response is OKAY.

``BORDER_WINDOW`` and the tile registers take effect at the next apply.
Until the first apply after a core reset, the feeders and tiles use the
reset values.

``EVENT_COUNT`` is taken at the first rising ``clk`` edge after the
rising ``axi_clk`` edge at which the read address is accepted (``ARVALID``
and ``ARREADY`` both high). The value counts every event whose last word
(``tau_last`` high) was at the port in a ``clk`` cycle that ended at or
before that ``axi_clk`` edge. An event whose last word is at the port in
the ``clk`` cycle that begins at that edge, or later, is not counted. The
low four bits of the value therefore equal bits 55:52 of the next word
with ``tau_last`` at the port, from that cycle on, unless a core reset
comes first.

Transfers
---------

The slave handles one transfer at a time. A write needs both the
address and the data; the slave takes them together and raises
``AWREADY`` and ``WREADY`` in the same cycle. A write counts as presented
once both ``AWVALID`` and ``WVALID`` are high, and until then a read is
served first. A write and a read that are both presented in the same
cycle are served write first, so the read returns the new value. During an apply the write is held, as below, and
the read presented with it is served first. A write that reaches the
register file during an apply is held (``AWREADY`` and ``WREADY`` stay
low) until the apply ends; reads are served during an apply. A write of ``APPLY`` during an apply is
held the same way and starts a second apply when the first ends.

Resets
======

``rst_n`` resets the core domain: the register file returns to its reset
values, every tile copy and feeder copy returns to the defaults, the
ingress units, count tables, scheduler, tiles and merge are emptied, and
the status counters and ``EVENT_COUNT`` are cleared, so the next event
sent is number 0. SRAM contents are not cleared; no
stale word reaches a tile, since reads follow the count tables. While
``rst_n`` is low, region words are dropped. The merge takes ``rst_n``
through two registers, so an event that is leaving when the reset comes
gives up to two more words after the first ``clk`` edge that samples
``rst_n`` low, with their event number. An event with at most two words
left so completes, with ``tau_last`` on its 12th word, and one with more
left stays incomplete.
``tau_valid`` is low from the third such edge until the first event after
the reset leaves.

The slave raises ``AWREADY`` and ``WREADY``, or ``ARREADY``, at an
``axi_clk`` edge only if that edge samples ``rst_n`` high, and the
transfer is taken at the next ``axi_clk`` edge. ``rst_n`` is a timed
input with the budget given in the integration notes, with no exception,
and the slave and the core's first reset register sample it at the same
edge. Let E be the first ``clk`` edge that samples ``rst_n`` low, and R
the first edge after E that samples it high. When E is an ``axi_clk`` edge,
no transfer is taken after E. When E falls midway between two
``axi_clk`` edges, a ready raised at the ``axi_clk`` edge before E
cannot be withdrawn, because its 1,000 ps output budget ends 59 ps
before E, so one transfer can still be taken at E+1. No transfer is
taken at a later ``axi_clk`` edge until the reset ends. The register
file performs a transfer one ``clk`` edge after it is taken. It stays
out of reset until it has performed every transfer taken, the last at
E+2 at the latest, and takes its reset values from E+3 to R+2. A transfer taken before
the reset thus completes once with OKAY (unless ``s_axi_aresetn`` clears
its response first, as below), a read returns the value from before the
reset, and the reset then returns the register to its reset value. A
read presented with a write that is taken just before the reset is taken
after the reset and returns the reset value. After the reset, the first
transfer can be taken at the ``axi_clk`` edge after the first
``axi_clk`` edge that samples ``rst_n`` high, and is performed at R+3 or
later. A transfer held valid across the reset is taken then. ``rst_n``
ends an apply in progress, and a write of ``APPLY`` held during it is
taken after the reset in the same way.

A reset clears each ingress's framing. The first word that comes after
``rst_n`` rises starts a region-event, whatever the stream sent during the
reset, and every word sent while ``rst_n`` was low is dropped. The
regionizer must therefore start all eight streams after ``rst_n`` with the
first word of one common crossing, since the streams carry no event
number. A stream that was in mid-event when the reset came must not send
the rest of that event afterwards.

``s_axi_aresetn`` alone clears the AXI handshake state (``BVALID`` and
``RVALID`` low) and keeps every register, ``EVENT_COUNT`` and the event
numbering included. A transfer that the register file has not performed
by the first ``axi_clk`` edge that samples ``s_axi_aresetn`` low, that
edge included, is abandoned and gets no response, whatever ``rst_n``
does. A write that the register file has performed stays written, and
its response, if not yet given, is cleared with the handshake state.

Both resets together act as each alone.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Reason
   * - ``rst_n``
     - 16 ``clk`` cycles
     - the reset pipeline to the tiles and the tiles' own pipelines
   * - ``s_axi_aresetn``
     - 4 ``axi_clk`` cycles
     - the AXI handshake registers and the request hand-off to ``clk``

The first transfer may start in the first ``axi_clk`` cycle after
either reset ends.

Clocks
======

``axi_clk`` is divided from ``clk`` outside the block; its rising edges
coincide with every second rising edge of ``clk``. The AXI slave runs on
``axi_clk`` and the register file on ``clk``; crossings between them are
single-cycle timed paths, with no synchronizers.
