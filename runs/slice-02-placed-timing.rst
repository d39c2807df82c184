Slice: placed timing at the slow corner
=======================================

Placement was timed at SS with 5% derates (10% on the SRAMs, whose view is
typical only) and 25 ps of uncertainty, with ideal clocks.

The first placement of the real RTL missed by 70 ps (TNS -50 ns, 1,600
endpoints). The worst paths started at req_valid, which arrives 680 ps into the
cycle and selected 190-bit payloads and clock-gate enables in every request
queue entry, so it needed a buffer tree to about 1,000 pins. Other long paths
ran from the store buffer and the miss unit through the issue choice to the
macros' address and enable pins (15 to 22 levels plus up to 250 um of wire), and
from miss_ready and fill_valid into queue state.

::

    u_request_queue  req_valid -> g_entry[*].stored        -70 ps
    u_issue_b        entry_valid -> u_data_b3/addr_in      -35 ps
    u_miss_unit      miss_ready -> state                    -9 ps

Fix
---

The request queue loads its arrival slot every cycle and lets req_valid set
only the valid and order bits; every late input now reaches only flops or
selects between precomputed values. The tag macros were moved to the outer
sides of the data macros' channel mouths, with the parity macro on the seam
between a copy's two mouths, which took the tag-to-compare path from -36 ps to
met. Timing repair runs at placement.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ns)
     - Hold, ideal clocks (ps)
     - Placed cells
     - Row utilization
   * - first RTL
     - -70
     - -50
     - not read
     - not read
     - not read
   * - reworked RTL, moved macros
     - +20.8
     - 0
     - +19.9
     - 37,327
     - 60.4%

The worst path left is the request queue entry through the issue choice to
u_data_b3's address pins, 17 levels over 180 to 280 um, at +19 ps before the
clock tree. Not run: clock tree, routing, extraction.
