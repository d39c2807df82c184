Third whole sign-off runs
=========================

Each level went through a whole run of the sign-off command, in modes ``func`` and ``shift``, with
``--record``. Every layout was built from the frozen RTL with the arbiter change of commit 9fa596e.
The runs read a copy of the project whose ``build/`` named the layout, so the ``lock`` check
printed N/A there; CI runs it on the project itself.

Slice s5
--------

The run read slice run s5 (records slice-05-clock-slew) with the files of commit 4e03c92, and took
95 minutes on three jobs beside two runs of the top.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or cause
   * - design, size, structure, placement, grid, crossings, equiv, rtl, routing, macros,
       parasitics, corners, electrical, sdc, constrained, exceptions, lvs
     - pass
     - routing clean (0 of 44,462 nets open), slew and load met
   * - slack
     - pass
     - setup +2.9 ps at SS (``fill_data[45]`` to ``u_miss_unit.staged[45]``), hold +9.6 ps at FF
   * - clocks
     - pass
     - clock slew at TT 38.6 ps against 60 ps, port skew 27.3 ps against 44.4 ps
   * - drc
     - pass
     - 0 violations of the 258 rules
   * - ir
     - pass
     - 0.95% on VDD and 0.95% on VSS against 1.0%, at ``u_tag_a0`` (estimate, with the SRAMs'
       typical views)
   * - power
     - pass
     - 127.1 mW at TT on ``test=workload,seed=1`` (estimate; 117.2 mW of it in the SRAMs)
   * - bench, gatesim
     - pass
     - every run on RTL, and on the synthesized and final netlists from three random starts and
       all ones
   * - coverage
     - pass
     - 100% of lines and 98.3% of branches
   * - mutants
     - pass
     - 26 of 30 and 16 of 20 in control logic
   * - lock, frozen, rebuilt, antenna, levels, goals, faults, record
     - N/A
     - 17 figures written to ``runs/signoff.csv``

The verdict line was ``SIGNOFF PASS l2_slice: 26 passed``. The testbench changed after this run
(commit 8091f94); with it the slice's bench check passes and its mutants stay at 26 and 16
(``signoff run signoff/l2_slice.toml --only bench,mutants``).

Top t5
------

The run read top t5 (records top-04-routing-calls-and-budgets) on the views of slice s4, with the
testbench of commit 5b29e92, on six jobs. It was stopped after about 210 minutes, with 298 of the
593 DRC windows judged and clocks, sdc, constrained and exceptions still open, so that the
machine could take the run of t8, which replaces t5.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or cause
   * - size, design, structure, placement, crossings, equiv, bench, lvs, rtl, power, coverage,
       grid, macros, ir, electrical, parasitics, corners, gatesim, routing
     - pass
     - as in the second whole run of t4, with the scan_en tree now within the slew limit
   * - slack
     - open
     - setup -24.7 ps at SS, ``u_slice4/err_valid`` to ``u_error_log.log_overflow``, 4 ends
       (see top-05-hold-cells-and-closure)
   * - mutants
     - open
     - 26 of 30, and 13 of 20 in control logic against 14, with the testbench of that commit
   * - drc, clocks, sdc, constrained, exceptions
     - not finished
     - stopped
