Fourth whole sign-off runs
==========================

Each level went through a whole run of the sign-off command, in modes ``func`` and ``shift``, with
``--record``, on the files of commit 998dcae. Both layouts come from the frozen RTL with the
arbiter change of commit 9fa596e. The runs read a copy of the project whose ``build/`` named the
layouts, so the ``lock`` check printed N/A there; CI runs it on the project itself.

Slice s6
--------

The run read slice run s6 (record slice-06-pin-edge-vias) and took 69 minutes on five jobs beside
the run of the top.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or cause
   * - design, size, structure, placement, grid, crossings, equiv, rtl, routing, macros,
       parasitics, corners, electrical, sdc, constrained, exceptions, lvs
     - pass
     - LVS traced to every pin with no short or open after the via removal, slew and load met
   * - slack
     - pass
     - setup +2.9 ps at SS, hold +9.6 ps at FF, as in s5
   * - clocks
     - pass
     - clock slew at TT 38.6 ps against 60 ps, port skew 27.3 ps
   * - drc
     - pass
     - no marker in the judged rules, on 54 of the 270 windows
   * - ir
     - pass
     - 0.95% against 1.0% (estimate, with the SRAMs' typical views), unchanged by the 109 vias
   * - power
     - pass
     - 127.1 mW at TT on ``test=workload,seed=1`` (estimate)
   * - bench, gatesim
     - pass
     - the bench's runs took 46 s against the 40 s that the command advises
   * - coverage
     - pass
     - 100% of lines and 98.3% of branches
   * - mutants
     - pass
     - 26 of 30 and 16 of 20 in control logic, the same survivors as in s5
   * - lock, frozen, rebuilt, antenna, levels, goals, faults, record
     - N/A
     - 17 figures written to ``runs/signoff.csv``, equal to those of s5

The verdict line was ``SIGNOFF PASS l2_slice: 26 passed``.

Top t9
------

The run read top t9 (top t8 of record top-05-hold-cells-and-closure with the GDS of slice s6) on
eight jobs and took 5 hours 30 minutes. DRC ended after 3 hours 8 minutes. The clock and
constraint audits ran for 4 hours 35 minutes, in two single-threaded sessions (func and shift at
SS) that trace the paths of every port, once before and once after the exceptions.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or cause
   * - size, design, structure, placement, crossings, equiv, rtl, grid, macros, lvs, power,
       electrical, parasitics, corners, routing, goals
     - pass
     - routing clean, LVS traced to every pin with no short or open, slew and load met
   * - drc
     - pass
     - no marker in the judged rules on 593 of the 2,964 windows, the same windows in which t8
       showed the 8 M4.S.2 markers
   * - slack
     - pass
     - setup +7.5 ps at SS (``u_slice0/evict_line[9]`` to ``u_column0.u_evict.skid_data[139]``),
       hold +10.9 ps at FF (``scan_in[210]`` to a column register's scan input)
   * - clocks
     - pass
     - clock slew at TT 28.4 ps against 60 ps, port skew 16.9 ps at SS against 44.4 ps
   * - sdc, constrained, exceptions
     - pass
     - 16 exceptions, each with its reason and each matching paths (1,166 endpoints)
   * - ir
     - pass
     - 0.94% on VDD and 0.85% on VSS against 2.0%, the slices by their Liberty power (estimate)
   * - bench, gatesim, coverage
     - pass
     - 100% of lines and 98.9% of branches
   * - mutants
     - pass
     - 28 of 30, and 15 of 20 in control logic
   * - levels
     - fail
     - ``l2_slice: no run of its own has judged this GDS``
   * - lock, frozen, rebuilt, antenna, faults, record
     - N/A
     - 18 figures written to ``runs/signoff.csv``

The verdict line was ``SIGNOFF FAIL l2_top (not signed off): 27 passed; failed: levels``. The
levels check looks for the slice's own run under ``build/signoff``. The run read a copy of the
project whose ``build/signoff`` held only the top, and the slice's whole run of s6, which passed
on the same GDS and RTL, had been written to another folder. With that report copied into the
top's ``build/signoff``, ``signoff run signoff/l2_top.toml --only levels`` passed:

::

    PASS  levels       1 of 1 items passed, 32 s
    (l2_slice: build/signoff/l2_slice/report.json says PASS)

``make signoff`` writes both runs to one folder, so the miss comes from how this run was set up,
not from the design. It stands in ``signoff/pending`` until a whole run of both levels into one
folder replaces it.

Both runs used the testbench of commit 998dcae. The test ``repair_burst`` came later (commits
b840202 and 8cf3810). With it, the sign-off command's function checks in a clean clone
(``make ci-function``) passed bench and coverage on both levels, with mutants at 26 of 30 and 16
of 20 in the slice and 28 of 30 and 15 of 20 in the top.
