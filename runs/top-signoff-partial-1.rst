===============================
Top sign-off, first partial run
===============================

The routed top (stage ``5_eco``, with the tile's final views and GDS) was
judged by the sign-off command with the checks that need no simulation
and no decks: ``lock``, ``size``, ``structure``, ``placement``,
``macros``, ``grid``, ``routing`` and ``levels``. The filled top holds
about 3.1 million instances, so each check that reads the layout takes
tens of minutes.

.. code-block:: text

   PASS  size         2 of 2 items passed, 130 s
   FAIL  structure    5 of 7 items passed, 131 s
           fail constant_output: 25 constant outputs not listed under [[allow]] what = "constant_output": s_axi_bresp[0], s_axi_rdata[17], ...
           fail unread_input: 230 unread inputs not listed under [[allow]] what = "unread_input": rgn0_data[38], rgn0_data[39], ...
   PASS  placement    4 of 4 items passed, 512 s
   PASS  grid         7 of 7 items passed, 1591 s
   PASS  macros       11 of 11 items passed, 2332 s
   PASS  routing      6 of 6 items passed, 2994 s
   PASS  levels       1 of 1 items passed, 1 s
   SIGNOFF FAIL batanghari_tau (not signed off): 7 passed; failed: structure; not run: ...

The structure misses are bits that the specification defines as unused:
bits 63:38 of every region word (208 inputs), address bits 1:0, write
data bits 31:16 and the upper byte strobes of the AXI4-Lite port (22),
read data bits that no register sets and bit 0 of both responses (13),
and bits 63:52 of the tau word (12). They are now listed under
``[[allow]]`` in the top's configuration with these reasons; the check
has not been run again.

``grid`` and ``macros`` pass, so every SRAM and tile supply pin reaches
the top's grid. ``routing`` finds no rule marker, open or short, and
``levels`` accepts the tile's signed-off run on the same GDS and RTL. No
simulation, timing, power, IR or deck check was part of the run.
