Top: layouts of the 8x4 response crossbar
=========================================

These runs take the top with the 8x4 response crossbar (the RTL of commit 0278375) to GDS
around the views of slice run s6. Times are at SS with 5% derates and propagated clocks, hold at
FF unless SS is named, and come from the flow's own extraction unless a sign-off run is named. Paths
into the slices rest on their views, whose SRAM arcs are typical only, and are estimates.

Floorplan and strip
-------------------

The eight slice buses need a 110 um strip (Niter-L2 specification, Floorplan), which the floorplan
rounds to 110.16 um: the die is 752.87 by 407.97 um (307,148 um2), 1.85:1 with the long edge south.
Global route of the placement measures the worst vertical cut of the strip:

::

    Strip cut: worst 55.5% of the M4 M6 tracks (2213 wires of 3990) at x = 393.3 um, limit 65%
    Strip cut: worst 72.4% of the tracks that supply vias leave (2074 wires of 2866) at x = 397.3 um

t9's 85 um strip read 61.1% and 79.3% and routed clean, so the taller strip has room to spare.
Detailed routing of x2 ended with no marker after 286 s, against 10,000 M7 shorts for several
rounds in t9 and x1. Those shorts are pairs of nets that the router gives one M7 track over a slice
(scan ports of the north edge among them); they clear from the fifth round on.

Runs
----

x1 used a first state of that RTL, before the port's output register took its load behind one
gate, and was stopped in detailed routing once that change came. It showed the placement's worst path, the column's miss skid
(u_column0.u_miss.in_ready to out_data, -77.6 ps with the placement's estimates), which the later
stages repair; the response arrival path that review row R25 feared reads +34.5 ps there.

x2 is the final RTL with slice clocks aimed at the mean arrival of each slice's own neighbour
registers, and every hold cell a candidate for recovery after routing.

.. list-table::
   :header-rows: 1

   * - Stage (x2)
     - Setup SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Cells
   * - synthesis
     - estimate met
     -
     -
     - 56,199 (23,918 flops)
   * - placement
     - -12.6 (ideal clocks)
     -
     -
     - 79,826
   * - clock tree
     - -2.7
     - +14.9
     - +8.0
     - 87,723
   * - global route, repaired
     - +5.5
     - +14.9
     - +8.0
     - 95,261
   * - routed, hold cells recovered, repaired
     - +21.1
     - +17.3
     - +14.3
     -
   * - closure stage
     - +21.0
     - +35.4
     - +15.2
     - 111,530
   * - final
     - +20.9
     - +35.5
     - +15.3
     - 111,530

The tree of the top's registers spans 486 to 513 ps (27 ps of skew). Static IR drop with the
plan's feed points (``make top-ir``, 86 mW a slice, estimate): 1.80% VDD and 1.69% VSS against
the top's 2.0%; the feed points of ``signoff/l2_top.toml`` were made again from x2's M9 straps
(950 VDD and 855 VSS points, two more bump rows than the 382.86 um die had).

Flat timing across both levels (``make flat-timing``, s6 inside x2) passes: setup +15.3 ps at SS,
hold +10.1 ps at FF, every slice's boundary hold at FF at +21.3 ps or more.

Boundary skew
-------------

x2 failed the boundary skew check on the north slices:

::

    FAIL  ss: u_slice4 boundary skew -86.5 ps (at most 60), u_slice4/u_response_queue...stored[89] -> u_column0.slice_response[1].stored_response[86]
    FAIL  ss: u_slice6 boundary skew 86.3 ps (at most 60), u_column2.slice_reset_n[1] -> u_slice6/last_written_a[2]
    FAIL  ff: u_slice4 boundary skew 68.5 ps (at most 60)

Split by direction (the check now prints the range of skews into each slice and out of it), every
slice's registers came after the top registers that they meet, the north slices by about 50 ps at
SS:

.. list-table::
   :header-rows: 1

   * - Slice
     - Into the slice, SS (ps)
     - Out of the slice, SS (ps)
     - Shift that balances SS and FF
     - Largest skew then
   * - u_slice0
     - -0.6 to 58.2
     - -50.3 to 4.3
     - -27.0
     - 31.3
   * - u_slice2
     - -5.6 to 41.6
     - -44.3 to -10.1
     - -19.3
     - 25.0
   * - u_slice4
     - 31.4 to 83.0
     - -86.5 to -30.2
     - -48.9
     - 37.7
   * - u_slice7
     - 29.1 to 84.1
     - -85.6 to -46.3
     - -52.4
     - 33.2

Two causes add up. The target took the view's mid latency of the slice's tree, while the registers
that meet the strip sit late in it (about 25 ps for every slice), and the north slices' clocks run
over the south slices on M7, which the placement's estimate of the clock wires reads short (about
another 23 ps). A third try, x3, aimed at the midpoint of the earliest and latest neighbour
instead of their mean; the neighbours spread only 27 ps at the tree, so it changed little and was
stopped. x4 keeps the midpoint and shifts each slice's target by the balancing shift above (the
table in ``flow/top/slice_clocks.tcl``), from x2's placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - x2
     - x4
   * - largest boundary skew, SS
     - 86.5 ps (u_slice4), four slices fail
     - 41.1 ps (u_slice4), all pass
   * - largest boundary skew, FF
     - 68.5 ps (u_slice4), four slices fail
     - 42.4 ps (u_slice0), all pass
   * - flat timing, setup SS / hold FF
     - +15.3 / +10.1 ps
     - +15.0 / +8.1 ps
   * - final, flow: setup SS / hold SS / hold FF
     - +20.9 / +35.5 / +15.3 ps
     - +15.3 / +20.8 / +8.1 ps
   * - sign-off ``--only slack,electrical``: setup / hold
     - +16.9 / +14.5 ps, electrical pass
     - -7.3 / +7.9 ps, electrical pass
   * - cells (with taps)
     - 111,530
     - 96,908
   * - static IR drop, 86 mW a slice (estimate)
     - 1.80% VDD, 1.69% VSS
     - 1.79% VDD, 1.70% VSS

The top's registers arrive 2 buffers later in x4, because the earlier slice targets need more
delay ahead of the top's tree. x4 recovered 4,248 of 15,234 hold cells after routing and ended with
fewer than x2.

Cells by kind
-------------

The routed top holds about twice the cells of its netlist. By kind, from the final DEF (fill and
the slices aside):

.. list-table::
   :header-rows: 1

   * - Kind
     - t9
     - x2
   * - logic
     - 30,704
     - 31,108
   * - registers and clock gates
     - 19,698
     - 24,162
   * - hold cells
     - 27,123
     - 31,394
   * - repeaters (repair and port buffers)
     - 21,272
     - 22,468
   * - clock buffers
     - 2,002
     - 2,362
   * - taps
     - 5,772
     - 7,353

A census of t9's hold cells (``scripts/hold_census.tcl`` on its final database) found 17,354 of
27,123 that kept more than 15 ps of hold slack at FF without their own delay, so the route stage
now offers every hold cell to the recovery, not only those on late paths. x2 recovered 3,490 of
14,476 there, but the repairs on extracted routes that follow, with 15 ps of hold margin, put back
more than they took, and the census of x2's final database finds only 3,532 of 31,394 with more
than 25 ps to spare. Of x2's hold cells, 24,360 end at scan inputs (11,406 in t9), where the shift
path from one flop to the next has no logic, and 6,509 at data inputs (15,400 in t9). The scan hops
of the 68 top chains, ordered by clock leaf, are where the count can still come down; it is not
recovered further in this revision.

Sign-off of x4
--------------

``signoff run signoff/l2_top.toml --only slack,electrical`` on x4 passed electrical and missed
setup on one endpoint of 50,589:

::

    setup/func/SS -0.007312 ns, u_buffer1.grant_request[173]$_DFF_P_/QN to u_slice7/req_tag[15]

The flow read at least +15.3 ps there. The path ends at a north slice's pin after a long net over
the south slice on M7, which the router's extraction reads faster than sign-off's (up to 10 ps
was seen on t5), and x4 clocks the north slices about 50 ps earlier than x2 did, which takes that
much from every path into them. x2 met the same paths at +16.9 ps. The closure stage needs a margin
on the nets into the slices, or a scripted change of the last buffers of such paths on the routed
top.

x5 is x4 with that margin: its closure stage derates the late delay of the 22,730 nets within three
cells of a slice's input by 1.25, from x4's routed database.

.. list-table::
   :header-rows: 1

   * - Figure
     - x4
     - x5
   * - closure stage, flow: setup SS / hold FF
     - +16.1 / +8.1 ps
     - +16.0 / +3.8 ps (setup with the derate)
   * - final, flow: setup SS / hold FF
     - +15.3 / +8.1 ps
     - +15.8 / +4.1 ps
   * - sign-off ``--only slack,electrical``: setup / hold
     - -7.3 / +7.9 ps
     - +0.8 / +3.6 ps, electrical pass
   * - flat timing, setup SS / hold FF
     - +15.0 / +8.1 ps
     - +15.8 / +3.9 ps
   * - largest boundary skew, SS / FF
     - 41.1 / 42.4 ps
     - 41.0 / 42.3 ps
   * - cells (with taps)
     - 96,908
     - 95,090

x5 is the top of this revision; its layout picture is ``runs/l2_top_routed.png`` (drawn from x4,
whose placement and routing x5 keeps but for the closure stage's edits). Hold at FF is now the
narrower margin at sign-off, +3.6 ps.
