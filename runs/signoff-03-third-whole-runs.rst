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
(``signoff run signoff/l2_slice.toml --only bench,mutants``). The DRC deck judges a sample of
windows, and the top's run below found markers inside a slice copy that this run did not judge,
so the pass does not cover the slice's whole area.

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

Top t8
------

The run read top t8 (records top-05-hold-cells-and-closure) on the views and GDS of slice s5, with
the files of commit 6d3187a and the pending list without the top's setup and mutants rows, on
fourteen jobs. When this revision was cut, after 125 minutes, every check had been judged but
clocks, sdc, constrained and exceptions, whose two audit sessions (func and shift at SS) had run
single-threaded for 85 minutes; DRC alone took 105 minutes. The run printed no verdict line, and
since DRC failed, it can only end in a fail.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or cause
   * - size, design, structure, placement, crossings, equiv, rtl, grid, macros, lvs, power,
       electrical, parasitics, corners, routing
     - pass
     - routing clean, LVS traced to every pin with no short or open, slew and load met
   * - slack
     - pass
     - setup +7.5 ps at SS (``u_slice0/evict_line[9]`` to ``u_column0.u_evict.skid_data[139]``),
       hold +10.9 ps at FF (``scan_in[210]`` to a column register's scan input)
   * - ir
     - pass
     - 0.94% on VDD and 0.85% on VSS against 2.0%, the slices by their Liberty power (estimate)
   * - bench, gatesim, coverage
     - pass
     - 100% of lines and 98.9% of branches
   * - mutants
     - pass
     - 28 of 30 (93.3%) and 15 of 20 in control logic (75%)
   * - drc
     - fail
     - 8 markers of M4.S.2 (M4 spacing 40 nm), pairs of M4 shapes 36 nm apart every 2.304 um at
       the pin edge of the mirrored data macro ``u_data_b1`` inside ``u_slice4``
   * - clocks, sdc, constrained, exceptions
     - not finished
     - the run was stopped with the revision

The deck judged 593 of the top's 2,964 windows. The
eight markers lie inside a slice copy, where the slice's abstract keeps the top's router off M4,
so the shapes come from the slice's own layout: four pins of ``u_data_b1``, whose pins face the
channel to ``u_data_b0``, at slice coordinates x = 150.07 um and y = 59.3 to 66.2 um. The slice's
own whole run also judges a sample of windows and passed, so its PASS does not cover that channel.
A DRC run of the slice on that window, and a repair of the pin access there, are the next step.
