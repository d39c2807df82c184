First whole sign-off runs
=========================

Both levels went through a whole run of the sign-off command, in modes ``func``
and ``shift``, with ``--record``. The slice run read run 11 of the slice (RTL of
commit 596b216), the top run the routed top make_real3 with its final stage run
again with decap fill, on the same slice views and GDS. The top was synthesized
from the RTL just before commit 596b216, so it lacks the column skids' gate
change. The pending list at the start of both runs still held rows of the placed
revision, so several checks failed only on a row that no longer had a miss
under it. Those rows were removed after the runs; the verdicts below are the
runs' own.

Slice
-----

The run took 70 minutes on four jobs, beside the top's run and the CI trial.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or cause
   * - lock, placement, grid, size, structure, design, lvs, equiv, parasitics,
       corners, crossings, routing, macros, bench, exceptions, constrained,
       clocks, sdc, power, rtl, coverage
     - pass
     - power 126.8 mW; coverage 100% of lines and 98.3% of branches
   * - slack
     - open
     - setup at SS -3.3 ps on 5 of 18,163 endpoints (``req_wdata[49]`` into a
       request-queue entry), TNS -11 ps; hold met at SS, TT and FF
   * - ir
     - fail
     - 1.45% on VDD and 1.48% on VSS against 1.0%, at the tag macro
       ``u_tag_a0`` in the west band
   * - gatesim
     - fail
     - every run from the third random start stopped at time 0 on the top's
       response-queue assertion (see below); the other starts and all ones
       passed
   * - mutants, drc, electrical
     - fail on stale rows
     - each passed every item: mutants 26 of 30 and 17 of 20, DRC clean in the
       54 windows drawn (32,642 markers in 11 rules that stock blocks also
       break are not judged), slew and capacitance met
   * - antenna, levels, goals, faults, record, frozen, rebuilt
     - N/A
     - 17 figures written to ``runs/signoff.csv``

The verdict line was ``SIGNOFF FAIL l2_slice (not signed off): 21 passed;
failed: mutants, gatesim, ir, drc, electrical; open: slack``.

The gate-level runs failed on an assertion, not on the netlist. The assertion
``a_arrival_room`` in the top's response queue was sampled at the first rising
edge, when the top's synchronized reset still held its random start value, so
it judged a queue count that no reset had cleared. It now samples at the falling
edge (commit f5be4e0). The netlists are unchanged by that commit, and the check
was not run again.

The IR drop is the first figure for the slice with the macros' power (6, 2 and
1 mW for each 256x128, 256x32 and 64x28 macro). The worst point sits at a tag
macro, far from the M6 pin shapes of the west half.

Top
---

The top's run is described in the table as far as it had gone when this
revision was cut, after 95 minutes: DRC, routing, clocks, mutants and the
figures of the record were still running, with its two timing audits for the
clocks check, so the top has no verdict line yet.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or cause
   * - lock, placement, design, coverage, bench
     - pass
     - coverage 100% of lines and 98.9% of branches
   * - size, equiv, grid, macros, corners, power, ir
     - fail on stale rows
     - each passed every item; IR drop 0.74% on VDD and 0.96% on VSS at the
       855 feed points of each rail, with the slices counted only by the
       power that their Liberty views state
   * - slack
     - open
     - setup at SS -45.5 ps on 8 endpoints (``u_buffer1.grant_slice`` to
       ``u_slice6/req_wdata``), TNS -0.19 ns; hold -2.2 ps at SS and TT
       (``scan_in[234]`` into a column register) and -8.0 ps at FF on 9
       endpoints (``core0_req_wdata`` into ``u_request0``)
   * - electrical
     - open
     - 63 pins over the 320 ps slew limit at SS, worst a hold buffer at 610 ps
       and ``scan_en`` at a column clock gate at 495 ps; one pin at 31.9 fF
       against 23.0 fF
   * - lvs, parasitics
     - open
     - 42 shorts and 2 opens, from the 75 markers that the router left over the
       south slices; the two open nets have no parasitics
   * - structure
     - open
     - 16 unread inputs, the byte offset ``core*_req_addr[3:0]``, now listed
       under ``[[allow]]`` with its reason
   * - crossings
     - open
     - 948 crossings without an entry; the configuration now lists the APB
       handshake, the resets, the held access fields and read data, and the
       scan input, each with its scheme and reason
   * - rtl
     - open
     - the check's reader was killed for memory at 709 s, with the slice run
       and the CI trial beside it
   * - gatesim
     - open
     - every run stopped on the slices' RTL assertions from the all-ones and
       random starts, which judge a slice before its pipelined reset arrives;
       meet and repair_depth on the final netlist from one random start also
       found an error in its read back, not analysed yet

Neither new entry of the top's configuration was judged by a run. The slack at
the top is that of the slices' Liberty views, so paths inside the slices are
left out: flat timing (``make flat-timing``) reads -43.5 ps of setup and -3.7 ps
of hold across the hierarchy on the same layouts.
