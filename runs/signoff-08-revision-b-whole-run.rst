Eighth whole run: revision B's slice on the mended RTL
=====================================================

Revision B's slice (the late change spliced into slice run s7, runs/slice-07-mended-rtl.rst) ran
whole with 3 jobs, from a copy of the project at commit a3ad7e7, after ``make eco-tb`` had built
its patched testbench copy. The seventh run of the same layout had failed its function checks
only because that copy was missing (runs/signoff-07-seventh-whole-runs.rst). Nothing in the layout
changed between the two runs.

::

    SIGNOFF PASS l2_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  frozen       6 of 6 items passed
    PASS  mutants      2 of 2 items passed
            86.667 % (at least 85), 26 of 30 caught
            85 % (at least 70), 17 of 20 caught (2 others proved equivalent)
    PASS  ir           2 of 2 items passed
            0.95114 % (at most 1), 6.66 mV at u_tag_a0.u_macro

Figures of this run: setup +2.2 ps at SS, hold +12.0 ps at FF, 37,086 timed endpoints, IR 0.95% on
VDD and VSS at 126.9 mW (an estimate: the SRAMs have a typical model only), coverage 99.9% of lines
(859 of 860) and 97.9% of branches (238 of 243), 3.993 requests a cycle, 3.999 with loads alone, and
9 cycles a load hit. The run took 53 minutes by its own clocks (mutants ended at 3,162 s).

With revision A's whole run of the seventh round, both revisions of the slice now pass sign-off on
the mended RTL. Neither top has had a whole run on it.

The top's IR drop
-----------------

The analysis script that sign-off writes for a block lists its layer resistances; at the slice
they are 0.38 to 0.401 ohm a square for M6 to M9 and 6.3 to 8.2 ohm a cut for V6 to V8. The top's
own estimate (``make top-ir``) sets M8 and M9 to 8.4 and 8.9 milliohm a square, about 48 times
lower, because the kit's timing RC file gives those layers no value. That is why the own estimate
read 1.79% where x7's whole run read 6.0%: with the sign-off resistances, the top's M8 and M9
straps over the slices carry each slice's 126.9 mW from the bumps across tens of squares. The fix
for the next top is a denser M8/M9 mesh over the slices (and the own estimate with the same
resistances); it was not made in this session.
