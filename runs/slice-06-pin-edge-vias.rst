Slice: grid vias at the SRAM pin edge
=====================================

Slice run s6 is slice run s5 with one change in the closure stage on the routed database. The
top t9 is top t8 with the GDS of s6 merged in. Nothing else was placed or routed again.

Cause
-----

The whole sign-off run of top t8 failed DRC on one rule, in a window over the slice copy
``u_slice4``:

::

    fail rule/M4.S.2: 8 of 'Min. horizontal spacing between M4 : 40nm' at (155.59, 302.50) in l2_top,
         (155.63, 302.50) in l2_top, (155.59, 300.19) in l2_top and 5 more; stock blocks have none

In slice coordinates the markers lie at x = 150.07 um, at the pin edge of the mirrored data macro
``u_data_b1`` (FN, right edge at 150.13 um). Each SRAM has its signal pins on M4 at one edge, on
the same tracks as its M4 supply bars, which stop 24 nm short of the pins. The SRAMs have no
layout, so the GDS holds only what the flow draws there: the grid's M4-M5 vias on the bars and
the routed wires into the pins. One M5 strap (150.012 to 150.132 um) crosses the bars of
``u_data_b1`` right at its pin edge. Its via's M4 cover ends at 150.070 um and the wire into
pin ``rd_out[36]`` begins at 150.106 um on the same track, 36 nm apart. The via's cover lies inside
the bar, which the macro's own view puts 24 nm from the pin, so the router saw nothing to space. The pins fall on a VDD bar every 2.304 um, where
the 0.288 um pin pitch meets the 0.768 um bar pitch, which gave the marker spacing.

A search of the slice's DEF for grid vias within 0.3 um of each macro's pin edge found them only
on ``u_data_b1`` at 83 nm from the edge. The vias of ``u_data_a0`` and ``u_data_a2`` lie 220 and
268 nm from theirs, which leaves 170 nm or more to the pin wires. The slice's own sign-off had
passed DRC on its sample of windows, none of which fell on that edge.

Fix
---

The closure stage removes each M4-M5 grid via whose M4 cover comes within 0.1 um of a macro's
signal pins. In s6 that removed 109 vias, all on the VDD bars of ``u_data_b1`` under the one strap.
Every bar keeps the vias of the other five straps over the macro. The netlist and all three
timing views of s6 are identical to those of s5, so the top was not laid out again.

The flow's KLayout deck was run on three clips of the s6 GDS along the pin edges of ``u_data_b1``,
``u_data_a0`` and ``u_data_a2``. None shows M4.S.2 or M4.S.3, where the t8 window showed ten of
each. The clips cut cells at their borders, so their other markers were not read.

Not run here: the whole sign-off runs of s6 and t9 are recorded in the fourth whole-run record.
