Top: routing calls and port budgets
===================================

These runs take the top from the clock tree of the frozen RTL (commit 596b216) to GDS, t1 to t3
on the views of slice run s2 and t4 and t5 on those of slice run s4 (see the slice's closure
record), t4 and t5 with the arbiter of commit 9fa596e, whose logic is unchanged. Times are at SS with 5% derates and
propagated clocks, hold at FF unless SS is named. Paths into the slices rest on their views,
whose SRAM arcs are typical only, and are estimates.

Stalled detailed route
----------------------

With 64 rounds in one call the router stalled from its fifth round on at about 760 markers:

::

    Short   M7   283 markers   net19494 / net15777   x = 437.952 um, y 84.9 to 226.2 um
    Short   M7   276 markers   net33947 / net30507   x = 437.568 um, y 84.9 to 226.2 um

Both pairs share one M7 track across the whole height of ``u_slice2``. M7 is the only signal
layer over a slice, so such a wire cannot leave its track there, and the router's local windows
cannot part the pair. The same stall had left 75 markers in the last revision. The route now runs
10 rounds, whose closing repair of small windows took the markers from 311 to 32, and then goes on
from its own wires in calls of 3 rounds while markers are left. A first try that took the nets of
the 32 markers up and routed them anew from new global routes brought back 771 markers and was
stopped. The short calls went from 32 to 2 and then to 0.

Port budgets on extracted wires
-------------------------------

The route stage read the constraints on the clock-tree database, and the final stage before the
SPEF. The register that the port budgets count from, the one nearest the mean clock arrival, was
therefore picked without wires, while sign-off picks it on its extraction. Both stages now extract
and read the constraints again. The repair on extracted routes also prices every net exactly and
repairs slew and load with a tenth in hand.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Markers
     - Final setup (ps)
     - Final hold SS / FF (ps)
     - Cells
   * - make_real3 (last revision)
     - one call of 64 rounds
     - 75
     - -44.8
     - +12.0 / +8.1
     - 90,185
   * - t1
     - same, views of slice s1
     - about 760, stopped
     - not reached
     - not reached
     - 84,844 at global route
   * - t2
     - 10 rounds, then nets taken up again
     - 771 after the first retake, stopped
     - not reached
     - not reached
     - 84,482 at global route
   * - t3
     - 10 rounds, then calls of 3 rounds; constraints read after extraction
     - 0
     - +2.2 (sign-off -29.7)
     - +13.2 / +8.0 (sign-off -3.4 at FF)
     - 86,388
   * - t4
     - delay cells for hold repair alone; 15 ps routed hold margin; slice s4
     - 0
     - +1.7
     - +28.9 / +14.4
     - 99,732
   * - t5
     - scan_en free during the repair on extracted routes
     - 0
     - -2.1
     - +28.7 / +14.3
     - 99,775

Sign-off of t3
--------------

A whole sign-off run of t3 was stopped after 87 minutes, when t4 had replaced it. It had passed
size, design, equiv, placement, grid, power, bench, macros, corners, coverage and ir, and every
item of structure, crossings, lvs and parasitics, where only stale pending rows failed. Its rtl
check ran out of memory again (see below). Timing and limits were open:

::

    setup SS   u_slice7/rsp_valid -> u_column3.data_valid[1]              -29.7 ps   12 ends, TNS -0.15 ns
    hold FF    u_memory.pin_fill[121] -> u_memory.u_fill.fill_data[121]    -3.4 ps    6 ends
    slew SS    u_column0.slice_response[1].stored_port[1]/SE              391 ps     69 pins over 320 ps

The flow had read +2.2 ps on the rising edge of the same path, sign-off -29.7 ps on the falling
one. The path held two HB1xp67 delay cells placed by slew and length repair (83 and 61 ps on the
rise, 106 and 54 ps on the fall). The kit's delay cells had been freed for every repair after the
clock tree, and 918 of them stood as slew and length buffers. They are now freed only around hold
repair. The repair on extracted routes now aims at 15 ps of hold instead of 8 ps.

The slew misses sit on the scan_en tree. The repair on extracted routes took scan_en at its case
value and left that tree alone, as in the slice, so the route stage now frees scan_en before the
repair (t5).

RTL reader
----------

The sign-off rtl check's reader was killed at about 30 GB in both whole runs of the top. It
failed in the technology mapping of 1,536 remainder operations that the arbiter's distance
function unrolls to, each mapped to a divider. With the rotation taken by a mask (commit 9fa596e,
proven equal to the old arbiter module by an equivalence run), the read peaks at 3.1 GB and the
check passes on t4.

Sign-off of t4 and t5
---------------------

The whole run of t4 and the run of t5 with ``--only slack,electrical`` are described in the second
whole-run record. Both miss setup at SS by 24.7 ps on the slices' error outputs into the error
log, on which the flow's extraction reads +1.7 ps (t4) and -2.1 ps (t5), and both meet hold. t5
passes every electrical item, where t4 left 63 slew misses on the scan_en tree.
