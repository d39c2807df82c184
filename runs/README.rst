Runs
====

Each row is a run that decided something. Times are at the slow corner (SS, 0.63 V, 100 C) with
5% derates, 10% on the SRAMs, 25 ps of setup and 10 ps of hold uncertainty and ideal clocks,
since no clock tree is built yet. Overflow is global-route overflow, where global routing ran.
No run has reached detailed routing, so there is no DRC count yet. Area is standard-cell area
without macros. The records give the paths and the fixes.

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
