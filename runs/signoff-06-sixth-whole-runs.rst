Sixth whole runs: both revisions, and the machine's memory
==========================================================

This revision's layouts were built from an empty build on another machine: slice s6 (the same
netlist, cells and slack as before), top x6 (x5's committed flow, below) and revision B's slice
(runs/eco-02-revision-b-splice.rst). ``make signoff`` then ran on a copy of commit 2c3cd99.

Top x6
------

The committed flow of x5 from synthesis to GDS took 44 minutes. Detailed routing again met
about 13,900 M7 shorts for its first five rounds, pairs of nets given one M7 track over a slice,
and ended with none in the sixth.

.. list-table::
   :header-rows: 1

   * - Figure (flow, router's extraction)
     - x6
     - x5
   * - setup at SS, hold at SS and FF after global route
     - +3.0, +17.9, +8.1 ps
     - not kept
   * - setup at SS, hold at SS and FF, final
     - +19.7, +20.7, +2.6 ps
     - +15.8 ps, +4.1 ps at FF
   * - cells, final (taps, fill and decaps included)
     - 93,332
     - 95,090
   * - standard-cell area, final
     - 16,590 um2
     - 16,644 um2

Four runs side by side
----------------------

``make signoff`` started the four configurations at once (slice 3 jobs, top 5, revision B's slice
2, revision B's top 4), with the flat timing check beside them. Ten minutes in, the machine's free
memory fell to 2 GB: the tops' own processes held 7.8 and 10.8 GB and each had several timing
sessions of 1 to 3.5 GB. The flat timing check and revision B's slice run were stopped, but the
kernel killed revision B's top run and then revision A's top run for want of memory. A dry run of
``make signoff`` (``make -n``) then ran the recipe, which calls ``make`` and so runs even under
``-n``, and started fresh runs that emptied the tops' folders before they were stopped.

So ``make signoff`` now runs the two slices side by side and then each top in turn: a top's own
process grew past 11 GB in the run below, and its timing sessions take up to 3.5 GB each, so two
tops do not fit the machine together. The order also matters for the IR check (below), which takes
each slice's power from the slice's own report.

Slice, revision A
-----------------

Whole run on the present testbench, about 77 minutes with 3 jobs: ``SIGNOFF PASS l2_slice: 28
passed``. Setup +2.9 ps at SS, hold +9.6 ps at FF, IR 0.95% (estimate), mutants 26 of 30 and 17
of 20, coverage 100% of lines and 98.3% of branches, power 126.9 mW at TT on the workload
(estimate), DRC clean on 54 of 270 windows.

Slice, revision B
-----------------

Whole run, started alone at 15:34 with 3 jobs beside the top's run, about 90 minutes:
``SIGNOFF PASS l2_slice_eco: 29 passed``. Setup +2.2 ps at SS, hold +9.6 ps at FF, IR 0.95%
(estimate), frozen with 62 cells added, 33 moved, 26 resized and none removed (goals at most 150
and 300), equivalence of the final netlist with revision B's synthesis, mutants 26 of 30 and 16 of
20, coverage 99.9% of lines and 97.9% of branches, power 126.9 mW at TT (estimate), the testbench's
figures as revision A's (3.993 requests a cycle, 3.999 with loads alone, load hit in 9 cycles) and
DRC clean on the sampled windows.

Top, revision A (x6), run alone
-------------------------------

Started again alone at 15:29 with 5 jobs, beside the slices' runs. It could not end within this
revision's session; the checks that finished:

::

    PASS  lock, size, structure, placement, design, crossings, equiv, grid, lvs, coverage,
          power, bench, macros, ir, parasitics, slack, corners
    FAIL  electrical   7 of 13 items passed, 2984 s
            fail slew/func/SS: 1 pins over; worst u_slice6/req_port[1] 0.3084 ns (at most 0.2792)

Slack at sign-off: setup +26.7 ps at SS (``u_column0.u_evict.out_data[69]``), hold +4.5 ps at FF
(``u_slice4/scan_in[10]``). The one slew miss is at the same pin in every mode and corner: a
BUFx24 at the strip drives ``req_port[1]`` of ``u_slice6`` over 153 um of wire (39 fF) across the
south slice, where the router's extraction read 269 ps, under the slice view's 279 ps, so the
closure stage repaired nothing; sign-off's extraction reads such nets slower, as the closure
stage's late net derate already allows for setup.

A first fix, repairing slew and load to a 20% margin in the closure stage's first pass even where no
pin is over the limit, changed nothing: that pass had run on x6 too, since other pins were over,
and it does not reach this pin. The closure stage now reads every slice input's slew against the
limit that the slow slice view gives that pin, and a pin above 75% of it gets a BUFx12f beside the
pin, toward its driver, before the other repairs (``flow/top/eco.tcl``). On x6's routed database
only ``u_slice6/req_port[1]`` qualified (the router's extraction read it at 301 ps with the
closure's late derate; the next slice input at 59%). That is top x7: one cell more, setup +19.1 ps
at SS, hold +2.7 ps at FF in the flow. Its whole run started at 16:40 and could not end within
this revision's session either; what it showed by the end is in the last section.

Top, revision A (x7)
--------------------

Its whole run, started at 16:40 with 5 jobs, had passed these checks within 34 minutes:

::

    PASS  lock, size, structure, design, placement, crossings, equiv, rtl, grid, lvs, macros
    PASS  electrical   13 of 13 items passed, 1983 s
    PASS  slack        42 of 42 items passed, 1994 s
    PASS  corners, parasitics, bench

Setup +26.0 ps at SS (``u_column0.u_evict.out_data[69]``), hold +5.0 ps at FF
(``u_slice4/scan_in[10]``); the slice input that x6 failed now passes.

Then, 58 minutes in, it failed the IR check:

::

    FAIL  ir           0 of 2 items passed, 3469 s
            fail drop/VDD: 5.9994 % (at most 2), 42 mV at u_slice5 (282.453, 330.837)
            fail drop/VSS: 5.999 % (at most 2), 42 mV at u_slice6 (470.421, 330.453)

The grid analysis gives each slice its own whole run's power, 126.9 mW (1.05 W in all), of which
117.2 mW is its SRAMs: their typical Liberty power with the specification's 6, 2 and 1 mW a macro
added. x6's run had started before the slice's run wrote its report, so it gave each slice only its
Liberty power, and passed. The analysis puts each slice's current on one M1 node at the slice's
centre (``ir/VDD.voltage.csv`` lists ``u_slice5`` once, at 282.45, 330.84 um), which is where the
worst drop lies; the top's own clock buffers in the channel beside the north slices read up to
18.3 mV (2.6%). The own check (``make top-ir``) reads 1.79% with 86 mW a slice and its
own resistances for M8 and M9, where sign-off takes the kit's, so it reads the grid too kindly.
Scaled to the slices' logic and the specification's SRAM figures alone (about 70 mW), the drop would
still be near 3.3%. The top's grid over the slices needs more straps on M7 to M9 and more vias down
to the slices' M6 pins; that change, and the own check's resistances, are for the next top
(``signoff/pending``).

By the time this revision was made, x7's run had also passed ``gatesim`` (3,634 s) and ``routing``
(4,833 s); the clock and constraint audits, DRC, mutants, levels and goals had not ended, and the
run was stopped with the session.

