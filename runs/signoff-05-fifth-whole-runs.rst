Fifth whole sign-off runs
=========================

``make signoff`` ran both levels side by side into one ``build/signoff``, on a copy of the project
with the newly locked limits (commit cd6bd24), slice run s6 and top t9, before the 8x4 response
crossbar.
The slice's run had four jobs and the top's seven.

Slice s6
--------

The run took 75 minutes and printed ``SIGNOFF PASS l2_slice: 27 passed``, one more than in the
fourth runs because the newly locked goal on the die area is met.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup, hold
     - +2.9 ps at SS, +9.6 ps at FF
   * - die area
     - 25,077 um2 against at most 25,080 (the 50% start)
   * - IR drop
     - 0.95% VDD, 0.95% VSS against 1.0% (estimate, typical-only SRAM views)
   * - mutants
     - 26 of 30 and 16 of 20 in control logic
   * - coverage
     - 100% of lines, 98.3% of branches
   * - power
     - 127.1 mW at TT on the workload run (estimate)

The bench of this run is the one before the crossbar tests, so the slice needs its whole run again
on the present testbench.

Top t9
------

The top's run was killed by the machine's memory limit after 21 minutes (exit 137), at 9.8 GB, while
three testbench builds of 4 GB each ran beside it. It printed ``PASS`` for ``equiv`` and nothing
else, so t9 has no second verdict. The crossbar top replaces t9 in any case. A top run takes about
five and a half hours, so it must start in the first hour of a session, with nothing else on the
machine that needs more than a few GB.
