Second whole sign-off runs
==========================

Both levels went through a whole run of the sign-off command, in modes ``func`` and ``shift``, with
``--record``. The slice run read slice run s4 (records slice-04-closure-and-grid), the top run the
routed top t4 (records top-04-routing-calls-and-budgets), placed on the views of s4 and merged
with its GDS. Both were built from the frozen RTL with the arbiter change of commit 9fa596e, and
judged with the testbench of commit 1973614. The runs read a copy of the project whose ``build/``
named those layouts, so the ``lock`` check printed N/A there; CI runs it on the project itself.
Before the runs, the pending rows of checks that were expected to pass were taken out.

Slice
-----

The run took 125 minutes on three jobs, beside the top's run.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or cause
   * - placement, design, size, structure, grid, crossings, lvs, equiv, routing, electrical,
       parasitics, corners, rtl, power, bench, macros, exceptions, constrained, sdc, drc
     - pass
     - routing clean, slew and load met, power 127.0 mW
   * - slack
     - pass
     - setup +4.1 ps at SS, hold +10.2 ps
   * - ir
     - pass
     - 0.95% on VDD and 0.94% on VSS against 1.0%, at the tag macro ``u_tag_a0`` (estimate, with
       the SRAMs' typical views)
   * - gatesim
     - pass
     - 24 of 24 items: every run on the synthesized and final netlists, from three random starts
       and all ones
   * - coverage
     - pass
     - 100% of lines and 98.3% of branches
   * - mutants
     - pass
     - 27 of 30 and 17 of 20 in control logic
   * - clocks
     - fail
     - clock slew at TT 62.6 ps against 60 ps at 5 register clock pins of
       ``u_repair_queue.g_entry[5]``; tree, port skew and the other corners met
   * - lock, frozen, rebuilt, antenna, levels, goals, faults, record
     - N/A
     - 17 figures written to ``runs/signoff.csv``

The verdict line was ``SIGNOFF FAIL l2_slice (not signed off): 25 passed; failed: clocks``. The
clock slew was met on the last revision's slice, whose M5 straps stood twice as far apart; the
closure stage does not resize clock buffers yet.

Top
---

The run was stopped after 150 minutes on four jobs, still judging DRC, mutants, clocks, sdc,
constrained and exceptions, so that this revision could be cut; the top has no verdict line yet.
Its mutants were judged alone with ``--only mutants`` on the RTL and testbench of this revision:
26 of 30 caught (bar 26) and 13 of 20 in control logic (bar 14). What the whole run had judged:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or cause
   * - size, design, structure, placement, crossings, grid, lvs, macros, equiv, power,
       parasitics, corners, routing
     - pass
     - routing clean (0 markers, no opens or shorts); LVS clean
   * - rtl
     - pass
     - the reader finished at 3.1 GB with the arbiter of commit 9fa596e
   * - bench, coverage, gatesim
     - pass
     - 16 of 16 bench items (43 s for all runs, over the 40 s note); coverage met; gatesim 24 of
       24 items, every run from three random starts and all ones on both netlists
   * - ir
     - pass
     - 0.82% on VDD and 0.88% on VSS against 2.0%, at the 855 feed points of each rail, with the
       slices counted by their Liberty power (estimate)
   * - slack
     - fail
     - setup at SS -24.6 ps on 4 endpoints, TNS -33 ps (``u_slice4/err_valid`` to
       ``u_error_log.log_overflow``); hold met
   * - electrical
     - open
     - 63 pins over the 320 ps slew limit at SS, on the scan_en tree of the column registers
       and one slew buffer's input; t5 repairs that tree (below)

Top of this revision
--------------------

t5 differs from t4 only in the route stage, which now repairs the scan_en tree. It was judged
with ``--only slack,electrical``: electrical passed every item, and setup missed by the same
-24.7 ps at SS on the path from ``u_slice4/err_valid`` to ``u_error_log.log_overflow`` (4
endpoints, TNS -33 ps), with hold met by 0.02 ps. The path runs 640 um from the north row to the
strip and ends in two hold buffers (HB2xp67 and HB3xp67, 100 ps together) that the global-route
stage placed; the flow's own extraction read +1.7 ps (t4) and -2.1 ps (t5) on it.

Own checks on t5 and s4
-----------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make flat-timing``
     - fail: setup -0.4 ps at SS (``u_slice0/u_check.err_set[5]`` to the error log), hold +28.7 ps
       at SS and +10.8 ps at FF; the last revision read -43.5 ps and -3.7 ps
   * - ``make boundary-skew``
     - fail: 64.4 ps at ``u_slice2`` and 60.4 ps at ``u_slice3`` at SS against 60 ps, the other
       six slices within it; the last revision read 81.3 ps
   * - utilization, Vt mix, floorplan
     - pass: placed slice 59.8% of the free area, SLVT 21.0% (slice) and 14.8% (top)
