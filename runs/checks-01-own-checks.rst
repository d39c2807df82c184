Own checks: first figures on the layouts
========================================

Flat timing links the top's netlist with the netlist of each slice in place of
its views, and times the whole block at SS and FF. Each level brings its best
stage: routed netlist and SPEF, else the clock-tree database with estimated
parasitics, else the placed database with ideal clocks. Clocks are propagated
once both levels have trees. The figures below come from the check runs named
in each table, on the layouts that existed at the time. No check has yet run on
the pair of this revision (slice run 11 with a routed top on its views).

Flat timing
-----------

.. list-table::
   :header-rows: 1

   * - Check run
     - Slice layout
     - Top layout
     - Setup SS (ps)
     - TNS SS (ns)
     - Hold SS (ps)
     - Hold FF (ps)
   * - placed pair
     - placed, 02:33
     - placed, 06:14
     - +8.6
     - 0
     - +8.6
     - -2.7
   * - first routed pair
     - run 1, 06:31
     - first routed top, 06:34
     - -59.5
     - -0.44
     - -19.7
     - -13.6
   * - 07:25
     - run 3, 07:05
     - make_real1, 07:17
     - -94.0
     - -2.69
     - +12.2
     - -11.4
   * - 08:18
     - run 8, 08:06
     - make_real1, 07:17
     - -40.7
     - -0.35
     - +23.5
     - -1.7

At placement the only misses were hold at FF on the top's input ports, which
have no hold repair before the tree. On the first routed pair the worst setup
path crossed the boundary from u_slice0's fill_ready into the clock gate of the
fill skid in u_memory.u_fill. On the 07:25 pair it was the same signal into
u_memory.u_fill.fill_valid[0] (-94.0 ps). make_real1's own final timing shows
the same miss (-94.6 ps), caused by the slow clock edge at u_slice0's clock pin
(Top: clock tree and routing, section Slice clock-pin slew).

The 08:18 run, with the evict queue ring in the slice, found the slice's evict
outputs reaching a clock-gate enable in the top's column:

::

    u_slice0 evict read_pointer -> u_column0.u_evict.u_main_gate ICG ENA   -40.7 ps
    u_slice6 evict read_pointer -> u_column*.u_evict.out_data              -22.2 ps
    u_slice4 evict read_pointer -> u_column*.u_evict.out_data              -20.7 ps
    u_slice2 evict read_pointer -> u_column*.u_evict.out_data              -14.2 ps

The gate opened on a transfer, so it needed the slice's evict_valid within the
same cycle. The merge skid in the column now opens its main and skid gates on
its registered in_ready. in_valid reaches only the valid flops and the data
select. The change applies to both the miss and the evict skids of every
column. Flat timing on a top layout with this change has not run yet.

At 07:25 the FF hold misses were top scan inputs wired straight into slice scan
flops, with a minimum input delay of 0 (-11.4 ps). The path of the -1.7 ps at
08:18 was not read.

Boundary skew
-------------

The skew at the boundary is the clock arrival at the capture register less the
arrival at the launch register, both late and with the same derate, for every
path between a slice register and a top register. Clock gates are left out,
because their clock is taken ahead of the registers by design. The bound is
60 ps, that is 30 ps of port-register spread for each of the two levels.

.. list-table::
   :header-rows: 1

   * - Check run
     - Layouts
     - Largest at SS (ps)
     - Largest at FF (ps)
     - Result
   * - first routed pair
     - slice run 1, first routed top
     - -95.4 at u_slice2, every slice over
     - 57.4
     - fail
   * - 07:25
     - slice run 3, make_real1
     - -61.3 at u_slice2
     - -44.9
     - fail
   * - 08:18
     - slice run 8, make_real1
     - 59.9 at u_slice4
     - 42.0
     - pass

In the two failing runs the slices' registers were clocked up to about 95 ps
before the top's grant registers that launch into them. The top's tree was
balanced to the insertion delay of an earlier slice view. If you rely on the
pass at 08:18, note that it is 0.1 ps inside the bound, on a top balanced to
run 1's slice views with run 8's slice in its place.

The bad input raises the clock cell delays of u_slice5 by a late derate of
2.5. A latency set on the slice's clock pins does not move propagated
arrivals, and a derate of 1.5 swung the skew through zero, so the larger
factor is used. It fails as it must (+359.0 ps against -31.3 ps at 08:18).

Scan shift
----------

The scan shift simulation loads and unloads every chain through the scan ports
on the placed or routed netlists. Every run passed, including the chains that
the tree stage reordered by clock leaf.

.. list-table::
   :header-rows: 1

   * - Check run
     - Netlist
     - Chains
     - Flops a chain
     - Scan flops
   * - placed
     - slice, 02:33
     - 24
     - 327 to 345
     - 8,262
   * - placed
     - top with slices, 02:50
     - 249
     - 90 to 346
     - 85,514
   * - 08:18
     - slice run 8
     - 24
     - 340 to 345
     - 8,275
   * - 08:18
     - make_real1 with slice run 8
     - 249
     - 90 to 347
     - 85,682

The bad input opens the scan input of flop 120 on chain 7. Both the chain trace
and the shift fail on it, the shift on 184 of 184 bits.

Reset
-----

The four-state reset simulation starts every register unknown and checks the
control outputs in reset and for 400 cycles after it. It also checks that every
ready output (pready included) is 0 in the last 12 cycles of reset.

.. list-table::
   :header-rows: 1

   * - Outputs
     - Finding
     - RTL change
     - After
   * - slice err_tag
     - unknown in all 412 cycles checked
     - reset, and its next value gated by the lookup
     - pass on RTL and on the slice of run 8
   * - slice rsp_err, rsp_write
     - unknown in all 412 cycles checked
     - gated by rsp_valid
     - pass on RTL and on the slice of run 8
   * - top core0..3_rsp_err
     - unknown in every cycle
     - moved into the port's reset registers
     - pass on RTL, fail on make_real1's netlist

err_tag needed more than a reset. Its next value must also be gated by the
lookup, otherwise it reloads an unknown from the unreset compare register. The
top's rsp_err sat in an unreset register behind a clock gate that is closed in
reset, so a reset alone would not have reached it. make_real1 was built before
that change and still fails. The ready rule passes.

Each bad input fails on the output it names. The first bad input removed the
reset of req_ready and did not fail, because req_ready's next value does not
depend on itself and is known from the first edge in reset. It was replaced by
one that leaves miss_valid without reset.

Utilization
-----------

The slice's utilization is its standard cells (less taps, fillers and decaps)
over the core area that the macros and their row halo (1.08 x 0.54 um) leave.
The bound is taken from placements that have routed clean.

.. list-table::
   :header-rows: 1

   * - Layout
     - Placed
     - Routed
     - Bound in force
     - Result
   * - placed, 02:33
     - 59.8%
     - not run
     - 65% placed
     - pass
   * - slice run 1
     - 59.9%
     - 67.7%
     - 67.7% routed
     - pass
   * - slice run 2
     - 59.9%
     - 70.4%
     - 59.9% placed
     - pass
   * - slice run 8
     - 60.0%
     - 64.4%
     - 60.1% placed
     - pass

A routed bound of 67.7%, from the first slice that routed with 0 violations,
was dropped when run 2 routed just as clean at 70.4%. The bound is now the
placed utilization of the latest placement whose routed slice had 0 router
violations, rounded up to a tenth. It moves only with such a run, which is how
it went from 59.9% to 60.1% with run 8. The routed figure is reported and not
judged, because a clean route is for the router and sign-off to judge. The bad
input, a slice crowded to 77.6%, fails.

Not yet run: every check on the slice of run 11 with a routed top on its views,
flat timing after the column skid change, and the reset simulation of a top
netlist built from the fixed RTL.
