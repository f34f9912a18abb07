=========================
Release 1.4 top layout
=========================

Release 1.4 changes the top's register block so that the AXI4-Lite port
takes no transfer after the first ``clk`` edge that samples ``rst_n``
low, except the one that its output budget cannot refuse, and lays the
top out again from that RTL. The tile is not touched.

Cause and fix
=============

The slave registered ``AWREADY``, ``WREADY`` and ``ARREADY`` one
``axi_clk`` cycle ahead of the handshake and decided them from
``core_rst_n``, two ``clk`` registers behind ``rst_n``. A ready raised at
the ``axi_clk`` edge at or just before the reset edge was still up at the
next ``axi_clk`` edge, one to three ``clk`` edges after the reset edge,
and the register file, already refusing, answered SLVERR.

The slave now reads ``rst_n`` at the pin when it decides a ready. The one
case left is a ready raised one ``clk`` edge before a reset edge that
falls midway between ``axi_clk`` edges. Its output budget of 1,000 ps
ends 59 ps before that reset edge, so it cannot be withdrawn. The
register file's copy of ``rst_n`` takes one more register, so the
register file performs that transfer at E+2 and takes its reset values
from E+3. Its refusal and SLVERR are gone. The change was read in the
interface specification and the specification by an engineer who had no
part in it, and the nine findings (design review B6) were answered in
the text.

The new sweep in the top bench (``+test=reset_axi``) presents a read and
then a write with the reset edge from six cycles before to six after the
presentation, at both phases of ``axi_clk``. On release 1.3's RTL it
fails with 98 rules broken::

    rst_n around a read, E on an axi_clk edge, offset 0: E in cycle 2244, presented E, taken E+2, first response E+6, SLVERR, read 00000000, BORDER_WINDOW afterwards 00000014
    rst_n sweep: read at offset 0 taken at E+2, though the axi_clk edge at E sampled rst_n low
    rst_n around a read, E midway, offset 1: E in cycle 2331, presented E-1, taken E+1, first response E+5, SLVERR, read 00000000, BORDER_WINDOW afterwards 00000014

and on this RTL it passes::

    rst_n around a read, E on an axi_clk edge, offset 0: E in cycle 2216, presented E, taken E+18, first response E+22, OKAY, read 00000014, ...
    rst_n around a read, E midway, offset 1: E in cycle 2311, presented E-1, taken E+1, first response E+5, OKAY, read 00000047, BORDER_WINDOW afterwards 00000014
    a write takes 6 cycles, 12 transfers taken at the edge of rst_n's fall or the one after it answered OKAY

Three bad copies of the RTL were run against the bench. A slave that
ignores ``rst_n`` fails at once, and a register file reset one cycle
early fails at the midway offset. A register file without the extra
register passes the bench, since the ports see the same result, and
fails only on the register file's assertion that no request is pending
while its copy of ``rst_n`` is low.

Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Outcome
   * - development layout
     - synthesis and layout of this RTL in the working checkout, 8
       threads, about 6 minutes to the routed and repaired top
     - flow setup +70.6 ps, hold +12.4 ps; sign-off's timing alone
       (``--only parasitics,slack``): setup +84.4 ps, hold +11.7 ps
   * - clean-signoff-10
     - ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, new checkout,
       empty build folder, commit db9745c, 5,255 s
     - tile SIGNOFF PASS (27), top SIGNOFF PASS (29), every own check
       passed
   * - release-5
     - ``signoff run --release`` for both levels on that build at commit
       d9741cb
     - SIGNOFF PASS, tile 28 and top 30 checks, nothing open, the record's 16 figures equal at each
   * - release 1.3 rebuilt
     - tag ``v1.3`` in a new checkout, top laid out by its own flow on
       the same tile build, 4 threads, for the hold buffer comparison
     - 5,737 hold buffers, as in release 1.3

CI (``.ci/run``) passed on the release commit ae8293a in a new checkout
with an empty build folder and an empty home folder: 15 steps in 867 s.

The layout is the same in the development run and in clean-signoff-10:
``make report-paths`` gives the same slack, crossing and tile pin figures
to the tenth of a picosecond.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-signoff-9 (1.3)
     - clean-signoff-10 (1.4)
   * - top setup at SS, hold at FF
     - +62.3 ps, +11.9 ps
     - +84.4 ps, +11.7 ps
   * - ``clk`` to port registers, SS late, inputs and outputs
     - 679.0 ps, 688.4 ps
     - 685.9 ps, 688.3 ps
   * - port registers from the mean, clock skew
     - 26.4 ps, 94.4 ps
     - 35.7 ps, 102.8 ps
   * - tiles' ``clk`` pins, SS late
     - 3.3 ps
     - 1.7 ps
   * - hold buffers
     - 5,737
     - 7,348
   * - cell area, power (clock tree)
     - 10,517.3 um², 183.8 mW (8.6 mW)
     - 10,661.8 um², 183.6 mW (8.3 mW)
   * - flat timing, setup and hold
     - +8.0 ps, +8.9 ps
     - +8.0 ps, +11.0 ps
   * - paths between ``clk`` and ``axi_clk``, worst setup and hold, SS
     - not reported
     - +84.4 and +135.8 ps into ``axi_clk``, +142.1 and +50.0 ps into
       ``clk``
   * - the same at FF
     - not reported
     - +296.8 and +51.8 ps into ``axi_clk``, +284.5 and +18.8 ps into
       ``clk``

Hold buffers
============

The hold buffers rose from 5,737 to 7,348, above release 1.1's target of
at most 7,163. Release 1.3's RTL, laid out again by its own flow on this
machine, gives 5,737 exactly, so the flow repeats and the rise comes
with the new netlist's layout. The repair inserted 11, 2,804, 3,771 and
762 buffers at placement, clock, route and ECO (release 1.3: 3, 2,513,
2,911 and 732), and the ECO stage found no hold buffer on a path with
less than 60 ps of setup to take off (release 1.3: 422).

``make report-paths`` shows a different register tree. At SS, late edge,
on sign-off's extraction, the top's standard-cell registers spread over
60.9 ps (release 1.3: 45.9 ps), the register file's mean arrival is
686.0 ps (666.6 ps), the SRAM clock pins' 637.0 ps (618.1 ps) and the
tiles' pins 504.8 ps (508.4 ps). Traced from each buffer to the first
pin that is not another hold buffer, the chains end at:

.. list-table::
   :header-rows: 1

   * - Ending at
     - 1.3
     - 1.4
   * - ingress registers' data inputs
     - 2,982
     - 3,115
   * - merge capture registers
     - 584
     - 771
   * - tiles' lane inputs (``cand_own``, ``cand_west``, ``cand_east``)
     - 372
     - 650
   * - ingress logic inputs
     - 164
     - 395
   * - register file data inputs
     - 81
     - 242
   * - everything else
     - 1,554
     - 2,175

At FF, where hold binds, the same report (run in a session of its own on
both layouts after the release) gives the top's standard-cell registers a
spread of 58.0 ps against 44.2 ps. The groups' mean arrivals are 3 to 6
ps later (ingress 465.7 against 460.2 ps, feeders 463.6 against 458.2
ps, merge 464.7 against 462.2 ps, register file 478.4 against 465.6 ps),
while the tiles' pins come 2.1 ps earlier (364.3 against 366.4 ps). A
later top register takes hold margin from the paths out of the tiles
into the merge's capture registers, which gained 187 buffers. The wider
spread inside the top's own tree fits the rise at the ingress units and
the register file. The gain at the tiles' lane inputs is not explained
by the means, since a later launch from the top helps their hold, and
was not traced further.

No layout change was tried for this release. The figures above come
from the final netlists (a script that follows each ``hold*`` instance
to its loads) and the two ``make report-paths`` reports; they locate the
buffers but do not prove the cause.

Not checked
===========

- The pin offset between ``clk`` and ``axi_clk`` is read from the worst
  path each way at SS and FF, not at TT, and assumes an offset that
  shifts every ``axi_clk`` sink alike.
- ``scan_en``'s shift timing is checked at SS and FF, on the flow's
  extraction and the check's own slews, not at TT.
- The new bench sweep covers ``BORDER_WINDOW``, one seed and a 16-cycle
  reset, with no ``s_axi_aresetn`` near the reset edge.
