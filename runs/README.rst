Runs
====

Each row is a run that decided something. Times are at the slow corner (SS, 0.63 V, 100 C) with
5% derates, 10% on the SRAMs, and 25 ps of setup and 10 ps of hold uncertainty. Runs without a
clock tree use ideal clocks, later runs use propagated clocks, and runs that reach the final stage
are timed on the router's extraction of their routes. A sign-off figure of the same layout
follows in parentheses. Hold is the worse of SS and FF for the slice and is at FF for the top.
Overflow is global-route overflow. DRC counts the violations that detailed routing leaves, and
the sign-off decks are described in the records. Area is standard-cell area without macros (the
slices count as macros of the top). A figure on a path that starts or ends at an SRAM is an
estimate, because the SRAM view is typical only. The records give the paths and the fixes.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - slice, first RTL
     - placement
     - -70
     - -50
     - not read
     - not run
     - not run
     - not read
     - slice-01-first-synthesis, slice-02-placed-timing
   * - slice, reworked RTL
     - placement
     - +20.8
     - 0
     - +19.9
     - not run
     - not run
     - 6,197
     - slice-02-placed-timing
   * - slice, final RTL of this revision
     - placement
     - +8.7
     - 0
     - +18.8
     - not run
     - not run
     - 6,169
     - slice-02-placed-timing
   * - top, first RTL
     - global route
     - -669 (placed), -692 (global route)
     - -570
     - not read
     - near the slices' pins
     - not run
     - 9,033
     - top-01-placed-timing
   * - top, centre buffers and acknowledgement buses
     - global route
     - -341 (placed), -336 (global route)
     - -11.7
     - not read
     - 2 gcell edges
     - not run
     - 12,559
     - top-01-placed-timing
   * - top, registered column handshake and fill path
     - global route
     - +8.7 to +11.2 (placed), -70 (global route)
     - 0 (placed), -1.16 (global route)
     - not read
     - 2 gcell edges
     - not run
     - 12,770
     - top-02-registered-strip
   * - slice run 1, clock tree and routing
     - GDS and views
     - -97.2 (-106.6)
     - -0.65 (-0.69)
     - +4.6 (-4.7 at FF, estimate)
     - none
     - 0
     - 6,986 (sign-off)
     - slice-03-clock-tree-and-routing
   * - slice run 6, RTL of commit 9909c09
     - GDS and views
     - -19.1 (-18.1)
     - -1.95 (-1.53)
     - +9.8 (+8.9)
     - none
     - 0
     - 6,604 (sign-off)
     - slice-03-clock-tree-and-routing
   * - slice run 8, evict queue ring
     - GDS and views
     - -24.1 (-12.9)
     - -3.19 (-0.03)
     - +9.4 (+9.2)
     - none
     - 0
     - 6,678 (sign-off)
     - slice-03-clock-tree-and-routing
   * - slice run 10, read-pointer copies
     - GDS and views
     - -22.6 (-23.6)
     - -3.26 (-1.29)
     - +8.3 (met)
     - none
     - 0
     - not read
     - slice-03-clock-tree-and-routing
   * - slice run 11, slice of this revision
     - GDS and views
     - -20.2 (-3.3)
     - -1.45 (-0.01)
     - +9.4 (+9.1)
     - none
     - 0
     - 6,620
     - slice-03-clock-tree-and-routing
   * - top make_real1, slice views of run 1
     - GDS
     - -94.6 (-36.5)
     - -2.75
     - -6.4 (+9.3)
     - 2 crowded gcell edges
     - 0
     - 15,625
     - top-03-clock-tree-and-routing, checks-01-own-checks
   * - top make_real3, slice views of run 8
     - GDS
     - -44.8 (global route -16.7)
     - -0.11 (global route -0.04)
     - +8.1 (global route +8.3)
     - none
     - 75
     - 14,748
     - top-03-clock-tree-and-routing
   * - slice, whole sign-off run of run 11
     - sign-off
     - -3.3
     - -0.01
     - +9.1
     - none
     - 0 (DRC deck clean)
     - 6,620
     - signoff-01-first-whole-runs
   * - top, whole sign-off run of make_real3 with decap fill
     - sign-off
     - -45.5
     - -0.19
     - -8.0
     - none
     - 75 (42 shorts and 2 opens in the GDS)
     - 14,748
     - signoff-01-first-whole-runs
   * - slice s2, closure stage on extracted wires
     - GDS and views
     - -18.6 (+2.6)
     - -1.41 (0)
     - +12.4 (+11.9)
     - none
     - 0
     - 6,686
     - slice-04-closure-and-grid
   * - slice s4, M5 straps every 2.7 um, slice of this revision
     - GDS and views
     - -0.5 (+4.1)
     - 0 (0)
     - +9.4 (+10.2)
     - none
     - 0
     - 6,681
     - slice-04-closure-and-grid
   * - top t3, short routing calls, slice views of s2
     - GDS
     - +2.2 (-29.7)
     - 0 (-0.15)
     - +8.0 (-3.4)
     - none
     - 0
     - 14,507
     - top-04-routing-calls-and-budgets
   * - top t4, delay cells for hold alone, slice views of s4
     - GDS
     - +1.7
     - 0
     - +14.4
     - none
     - 0
     - 15,817
     - top-04-routing-calls-and-budgets
   * - top t5, scan_en tree repaired, top of this revision
     - GDS
     - -2.1
     - 0
     - +14.3
     - none
     - 0
     - 15,820
     - top-04-routing-calls-and-budgets
   * - slice s5, clock slew aim of 75 ps at SS
     - sign-off
     - -7.8 (+2.9)
     - -0.09 (0)
     - +10.1 (+9.6)
     - none
     - 0 (DRC deck clean)
     - 6,756
     - slice-05-clock-slew, signoff-03-third-whole-runs
   * - top t6, hold cells on late paths removed, 15 ps setup aim, slice views of s5
     - GDS
     - +17.0 (+7.7)
     - 0 (0)
     - +8.0 (+7.9)
     - none
     - 0
     - 15,042
     - top-05-hold-cells-and-closure
   * - top t7, only hold cells with one load removed
     - GDS
     - +14.8
     - 0
     - +14.0
     - none
     - 0
     - 15,493
     - top-05-hold-cells-and-closure
   * - top t8, closure stage for slew and load
     - sign-off
     - +14.4 (+7.5)
     - 0 (0)
     - +14.1 (+10.9)
     - none
     - 0
     - 15,494
     - top-05-hold-cells-and-closure, signoff-03-third-whole-runs
   * - slice s6, grid vias at the SRAM pin edge removed, slice of revision A
     - sign-off
     - -7.8 (+2.9)
     - -0.09 (0)
     - +10.1 (+9.6)
     - none
     - 0 (DRC deck clean)
     - 6,756
     - slice-06-pin-edge-vias, signoff-04-fourth-whole-runs
   * - top t9, top t8 with the GDS of slice s6, before the crossbar
     - sign-off
     - +14.4 (+7.5)
     - 0 (0)
     - +14.1 (+10.9)
     - none
     - 0 (DRC deck clean)
     - 15,494
     - slice-06-pin-edge-vias, signoff-04-fourth-whole-runs
   * - slice s6, fifth whole run, into one folder with the top
     - sign-off
     - (+2.9)
     - (0)
     - (+9.6)
     - none
     - (DRC deck clean)
     - 6,756
     - signoff-05-fifth-whole-runs
   * - top x1, first crossbar RTL, 110 um strip, stopped in routing
     - detailed route
     - -77.6 at placement, ideal clocks
     - not read
     - not read
     - none
     - not finished
     - not read
     - top-06-crossbar-layouts
   * - top x2, final crossbar RTL, slices aimed at their neighbours' mean
     - GDS
     - +20.9 (+16.9)
     - 0
     - +15.3 (+14.5)
     - none
     - 0
     - 17,863
     - top-06-crossbar-layouts
   * - top x4, slice targets shifted by the flat check
     - GDS
     - +15.3 (-7.3)
     - 0
     - +8.1 (+7.9)
     - none
     - 0
     - 16,777
     - top-06-crossbar-layouts
   * - top x5, x4 with a margin on the nets into the slices, top of this revision
     - GDS
     - +15.8 (+0.8)
     - 0
     - +4.1 (+3.6)
     - none
     - 0
     - 16,644
     - top-06-crossbar-layouts
   * - slice, revision B, first patch (popcount after the lookup's choice)
     - route
     - -560.4
     - not read
     - +7.0
     - none
     - 0
     - not read
     - eco-01-revision-b-patch
   * - slice, revision B, count of registers only
     - GDS
     - -345.4
     - -178.3
     - +10.2
     - none
     - 0
     - 6,810
     - eco-01-revision-b-patch
   * - top x6, x5's committed flow rebuilt from an empty build on another machine
     - GDS
     - +19.7
     - 0
     - +2.6
     - none
     - 0
     - 16,590
     - signoff-06-sixth-whole-runs
   * - slice, revision B, splice try 1 (change synthesized for area, unweighted placement)
     - route
     - -429.8
     - -17.0
     - +9.2
     - none
     - 0
     - not read
     - eco-02-revision-b-splice
   * - slice, revision B, splice try 2 (the change synthesized to budgets)
     - GDS
     - -226.8
     - -0.54
     - +10.2
     - none
     - 0
     - 6,763
     - eco-02-revision-b-splice
   * - slice, revision B, splice try 3 (late nets weighted in placement), revision B on s6
     - GDS
     - -7.8
     - -0.10
     - +10.1
     - none
     - 0
     - 6,763
     - eco-02-revision-b-splice
   * - top x7, x6 with the slow slice input buffered in the closure stage
     - GDS
     - +19.1
     - 0
     - +2.7
     - none
     - 0
     - 16,590
     - signoff-06-sixth-whole-runs
   * - slice s7, mended RTL, first closure
     - GDS
     - +0.01 (-1.3 at sign-off)
     - 0
     - +12.3
     - none
     - 0
     - 6,703
     - slice-07-mended-rtl
   * - slice s7, input ports buffered, hold cells recovered, clock tree locked in the closure
     - GDS
     - +0.38
     - 0
     - +12.4
     - none
     - 0
     - 6,703
     - slice-07-mended-rtl
   * - slice, revision B on s7, stall followed below its product
     - GDS
     - +0.22
     - 0
     - +12.2
     - none
     - 0
     - 6,715
     - slice-07-mended-rtl
   * - top x8 on s7's views
     - GDS
     - +39.7
     - 0
     - +15.0
     - none
     - 0
     - 18,351
     - slice-07-mended-rtl
   * - top x9, slices 0 and 1 aimed 6 ps later
     - GDS
     - +19.4
     - 0
     - +11.1
     - none
     - 0
     - 16,993
     - slice-07-mended-rtl
   * - top x10, x9 with the bare input port buffered in the closure stage
     - GDS
     - +19.4
     - 0
     - +11.1
     - none
     - 0
     - 16,993
     - slice-07-mended-rtl
   * - slice s7, seventh whole run (revision A PASS; revision B failed its function checks on a missing bench copy)
     - sign-off
     - +0.38 (+1.3)
     - 0
     - +12.4 (+12.0)
     - none
     - 0 (DRC deck clean on 54 windows)
     - 6,703
     - signoff-07-seventh-whole-runs
   * - revision B on s7, eighth whole run (PASS with the patched bench copy)
     - sign-off
     - +0.22 (+2.2)
     - 0
     - +12.2 (+12.0)
     - none
     - 0
     - 6,715
     - signoff-08-revision-b-whole-run
   * - top x11, columns on the bump pitch and an M7 pair on each slice's centre line, mended
       error log
     - GDS
     - +16.1 (+8.6)
     - 0
     - +9.9 (+5.7)
     - none
     - 0
     - 18,670
     - top-07-bump-aligned-grid
   * - slices s7 and revision B on s7, ninth whole runs on the mended error log and its test
     - sign-off
     - +0.38 (+1.3), +0.22 (+2.2)
     - 0
     - +12.4 (+12.0), +12.2 (+12.0)
     - none
     - 0 (DRC deck clean on 54 windows)
     - 6,703, 6,715
     - top-07-bump-aligned-grid
   * - top x11, whole run of revision A on the mended RTL
     - sign-off
     - +16.1 (+8.6)
     - 0
     - +9.9 (+5.7)
     - none
     - 0 (DRC deck clean on 648 windows)
     - 18,670
     - signoff-09-top-whole-runs
   * - top x11 around revision B's slice, whole run of revision B
     - sign-off
     - +16.1 (+8.6)
     - 0
     - +9.9 (+5.7)
     - none
     - 0 (DRC deck clean on 648 windows)
     - 18,670
     - signoff-09-top-whole-runs
   * - top floorplan with columns 187.97 um apart (10 um channels) on x11's grid, drop analysis
       only: 2.39% on VDD and 2.45% on VSS with the slices alone
     - floorplan
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
     - top-08-channel-limit
