Ninth whole runs: both tops on the mended RTL
=============================================

Both tops ran whole on top x11 (runs/top-07-bump-aligned-grid.rst), which holds slice s7 of the
mended RTL, from a copy of the project at the committed testbench. The build was the one that had
made x11, revision B's slice and revision B's top, with the slices' own whole runs of
record signoff-07-seventh-whole-runs (s7) under ``build/signoff``, so that the tops' grid analysis
gave each slice its own run's 126.9 mW and the ``levels`` check found the slice's pass.

Revision A's run started first, on 7 jobs. Revision B's run was started beside it 32 minutes later
on 3 jobs, and the machine's memory limit ended it 14 minutes in: revision A's run then held 20 to
25 GB (its own process 11 GB, two audit sessions of 4 GB each, and grid and DRC sessions),
revision B's 17 GB. Revision B's run had been given the lower priority for the memory limit, so
revision A's run went on untouched. Revision B's second start, on 4 jobs once revision A's DRC had
ended, ran under a memory cap of 26 GB, which counts the page cache too; the cap ended it 39
minutes in, after 20 checks had passed and while its audits ran, although the machine then had
38 GB free. Its third start ran alone on 8 jobs, with no cap.

Revision A (l2_top)
-------------------

The run took 2 hours 1 minute on 7 jobs. The two audit sessions (func and shift at SS) ran from
24 minutes in to the end, single-threaded, and DRC on 648 windows ended 1 hour 43 minutes in.

::

    SIGNOFF PASS l2_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or cause
   * - slack
     - pass
     - setup +8.6 ps at SS (``core3_req_write`` to ``u_request3.data_credit[3]``), hold +5.7 ps
       at FF (``core0_req_write`` to ``u_request0.ready_register``); hold at SS +31.9 ps, from
       ``u_slice1/evict_data[119]``
   * - electrical, parasitics, corners
     - pass
     - worst slew 206.8 ps against 320 ps, worst load 11.7 fF against 23.0 fF
   * - clocks
     - pass
     - clock slew at TT 29.2 ps against 60 ps, port skew of ``clk`` 17.2 ps at SS and 25.6 ps
       at FF against 44.4 ps, clock arrival 571 ps at SS
   * - sdc, constrained, exceptions
     - pass
     - 16 exceptions, each with its reason and each matching paths (1,914 endpoints);
       ``presetn`` and ``rst_n`` are timed by ``set_max_delay`` alone
   * - power, ir
     - pass
     - 1,055 mW on the workload at TT (each slice at its own run's 126.9 mW); drop 9.6 mV
       (1.37%) on VDD at ``u_slice1_clock_delay_0`` and 11.1 mV (1.59%) on VSS at the centre
       of ``u_slice4``, against 2% (estimates, since the SRAMs have typical views only)
   * - drc
     - pass
     - no marker in the judged rules on 648 of the die's 3,239 windows; 607,017 markers lie in
       18 rules that the command leaves unjudged
   * - lvs, routing
     - pass
     - no short and no open among 124,279 nets, every port labelled on its pin
   * - size, design, structure, placement, grid, macros, crossings, equiv, rtl
     - pass
     - 56,023 cells with buffers and ties aside; 23,927 registers proved equal to the RTL
   * - bench, gatesim, goals
     - pass
     - 3.993 requests a cycle (3.999 with loads alone), load hit in 9 cycles; the bench's runs
       took 42 s against the 40 s that the command advises
   * - coverage
     - pass
     - 100% of lines and 98.9% of branches
   * - mutants
     - pass
     - 28 of 30, and 15 of 20 in control logic, the survivors of earlier runs
   * - levels
     - pass
     - ``build/signoff/l2_slice/report.json`` says PASS
   * - lock
     - pass
     -
   * - frozen, antenna, rebuilt, faults, record
     - N/A
     - 18 figures written to ``runs/signoff.csv``

Revision B (l2_top_eco)
-----------------------

The third start took 1 hour 50 minutes on 8 jobs, alone on the machine.

::

    SIGNOFF PASS l2_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Every figure of revision A's run came out the same: setup +8.6 ps at SS, hold +5.7 ps at FF, clock
slew 29.2 ps, drop 1.37% and 1.59%, 1,054.9 mW, DRC clean on the same 648 windows, 16 exceptions
on 1,914 endpoints, mutants 28 of 30 and 15 of 20, 3.993 requests a cycle and a load hit in 9
cycles. ``frozen`` found no change of ports, netlist or clock tree against revision A, and
``levels`` found the pass of revision B's slice run. Coverage is 99.9% of lines and 98.7% of
branches, since revision B's patch adds a line of the repair queue that the bench does not reach.

With the slices' whole runs of record signoff-07-seventh-whole-runs on the same RTL and testbench,
all four configurations, ``l2_slice``, ``l2_slice_eco``, ``l2_top`` and ``l2_top_eco``, pass.
