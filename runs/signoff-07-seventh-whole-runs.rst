Seventh whole runs: slices on the mended RTL
============================================

The slices of both revisions on the mended RTL (slice run s7 and revision B's splice into it,
runs/slice-07-mended-rtl.rst) ran whole, side by side with 3 jobs each, from a copy of the
project at the committed testbench. The top x10 had ``slack`` and ``electrical`` only.

Two earlier starts were stopped: the first used a slice design description whose bench list
lacked the new tests, the second failed ``design`` because the new tests reached inside the
design to count their trigger conditions:

::

    fail bench/inside: 6 places where the bench reaches inside the design:
         tb/l2_tb_hazards.sv:82 dut.u_slice3, ... tb/l2_tb_hazards.sv:645 dut.u_error_log ...

The tests now judge those conditions from the ports (a refill of the pair's line seen by the
memory agent, and both outcomes of the clear across the sweep), and still fail on the RTL with the
faults put back.

Revision A
----------

::

    SIGNOFF PASS l2_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +1.3 ps at SS, hold +12.0 ps, IR 0.95% at 126.9 mW (estimate), DRC clean on 54 of 270
windows, mutants 26 of 30 and 17 of 20, coverage 100% of lines and 98.3% of branches, 3.993
requests a cycle, load hit in 9 cycles.

Revision B
----------

::

    SIGNOFF FAIL l2_slice_eco (not signed off): 22 passed; failed: design, bench, coverage,
    mutants, gatesim, power, ir

Every layout and timing check passed: ``frozen`` (57 cells added, none moved, clock tree kept),
``equiv``, ``slack`` (+2.2 ps setup, +12.0 ps hold), ``electrical``, ``drc``, ``lvs``, ``clocks``,
``sdc``, ``constrained`` and ``exceptions``. The function checks failed because revision B's
patched testbench copy (build/eco/tb) did not exist: only CI's steps built it, and this build
started empty. ``power`` and ``ir`` take their activity from the bench and failed with it.
``make signoff`` now builds that copy first. The run was not made again before this revision
was cut; it needs about 75 minutes.

Top x10
-------

``slack`` and ``electrical`` pass (setup +4.5 ps at SS, hold +0.6 ps at FF). The top's function
checks on the committed testbench pass as well (``--only lock,design,bench,coverage,mutants``:
3.993 requests a cycle, coverage 100% and 98.9%, mutants 28 of 30 and 15 of 20). No whole run was
made of either top. The last whole top run, of x7 on the earlier RTL, failed ``ir`` at 6.0%.
