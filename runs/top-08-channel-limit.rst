Top: the channels between slice columns against the 12 um limit
================================================================

The requirements (Targets, Outline) hold every channel between partitions to at most 12 um. The
top of this revision, x11, stands its slice columns five bump pitches (200 um) apart, so that a
VDD bump column runs along every slice's centre line (runs/top-07-bump-aligned-grid.rst). With
the 177.93 um slice its channels between columns are 22.07 um in the plan. This record holds the
floorplan check on x11 and the drop analysis that decided whether a floorplan with channels of at
most 12 um can meet the top's 2% share in this revision.

Floorplan check of x11
----------------------

``make check-floorplan`` holds every channel between partitions, between columns and between
rows, to at most 12 um. On x11's placement (``2_place.def``) it fails on one item, the column
channels:

::

    pass  columns 199.968 to 200.016 um apart, whole bump pitches of 40.0 um
    FAIL  channels 10.26 to 22.09 um (at most 12.0)
    top: 1 check(s) failed

The three column channels measure 22.09, 22.09 and 22.04 um from the slices' placed origins; the
row channel is 10.26 um. All other items of the check pass.

Drop analysis at 10 um channels
-------------------------------

The top's floorplan stage was run with two settings changed: the columns 187.97 um apart (the
least that leaves a 10 um channel on the site grid, channels 10.04 um, die 752.87 by 407.97 um)
and the M9 straps offset so that the bump columns stand where the farthest centre line is
nearest. The grid is x11's: M7 straps 10 um apart alternating, an M7 pair on each slice's centre
line, M8 2 um every 6 um, M9 1.5 um every 5 um. The static drop was then solved in OpenROAD's
analysis on the floorplan's DEF with sign-off's resistances (M8 and M9 at M7's 0.401 ohm a
square) and each slice at 126.9 mW, the slices alone, as for the floorplan analyses of
runs/top-07-bump-aligned-grid.rst. There x11's grid read 1.14% and 1.58% in this analysis, and
1.37% and 1.59% at sign-off with the top's own cells.

VDD bumps then stand at x = 27.21 + 40i um, VSS bumps 2.5 um east of them. With any three column
channels of 10 to 12 um, equal or not, one of the four centre lines lies at least 13.97 um from the
nearest bump column of a rail wherever the bumps stand (a search in 0.1 um steps of the channels
and 0.01 um steps of the bump offset); with VSS 2.5 um beside VDD, 15.2 um on one rail here.
Channels of 1 to 12 um would still leave 9.5 um.

.. list-table:: Worst drop on each slice, slices alone (mV; 14 mV is 2%)
   :header-rows: 1

   * - Slice
     - Centre line to the VDD and VSS bump columns (um)
     - VDD, fed on one strap a bump
     - VSS, fed on one strap a bump
     - VDD, fed on every strap under the pad
     - VSS, fed on every strap under the pad
   * - u_slice0, u_slice4
     - 12.7, 15.2
     - 16.1, 15.9
     - 15.0, 17.1
     - 12.5, 12.0
     - 12.3, 14.1
   * - u_slice1, u_slice5
     - 15.2, 12.7
     - 16.7, 16.6
     - 14.3, 16.4
     - 13.4, 13.1
     - 11.3, 13.1
   * - u_slice2, u_slice6
     - 3.2, 0.7
     - 11.5, 10.9
     - 4.8, 6.1
     - 8.1, 7.3
     - 4.5, 5.6
   * - u_slice3, u_slice7
     - 8.8, 11.3
     - 14.0, 13.8
     - 13.8, 15.9
     - 9.9, 9.3
     - 10.9, 12.7
   * - Worst
     -
     - 2.39%
     - 2.45%
     - 1.92%
     - 2.01%

The feed of the sign-off configuration is five points along one strap a bump. Feeding every M9 strap of the rail under the 16 um pad as well (three
straps) was solved only to bound what a finer pad model could give. Both exceed the 2% share
before the top's own cells, which added 0.23% on VDD at x11.

The M8 and M9 straps already stand at the deck's limits (2 um wide at most, 1 um apart at that
width), and the drop follows the distance from each centre line to its bump column. On columns
188 um apart, the denser M7 variants of runs/top-07-bump-aligned-grid.rst read 12.7 to 16.7 mV at
the slices away from a bump column. No grid was found on a floorplan with channels of at most
12 um that brings the farthest slices under the 2% share.

Wider slice trials
------------------

Columns 200 um apart leave channels of at most 12 um only with a slice at least 188 um wide. Two
slice layouts of the same netlist tried that, with the macro row's four pin channels 12.7 um wide
instead of 10 um (slice 188.73 um wide), each in a build of its own:

.. list-table::
   :header-rows: 1

   * - Slice
     - Core (um)
     - Start utilization
     - Placed
     - Setup after the clock tree
     - Global route: share of the die above what detailed routing can fill, tightest spot
     - Detailed route
   * - s7 (10 um pin channels)
     - 175.77 x 138.78
     - 49.9%
     - 59.6%
     - +0.19 ps
     - 3.0%, 114% at (128.8, 10.3) um
     - no marker
   * - 12.7 um pin channels, pins 0.144 um apart
     - 186.57 x 131.22
     - 49.5%
     - 60.1%
     - -5.31 ps
     - 11.7%, 137% at (136.8, 3.4) um
     - 63 markers after 14 rounds; stopped
   * - the same with pins 0.192 um apart (140 um of the south edge)
     - 186.57 x 131.22
     - 49.5%
     - 59.4%
     - +2.21 ps
     - 9.1%, 138% at (136.8, 2.3) um
     - 54 markers after 11 rounds; stopped

At 50% start utilization a slice that wide is as low as its macro stack allows (131.22 um of core,
the data and parity macros and 4 um of rows), so the rows under the parity macro shrink from
11.6 um to 4 um, and the wires between the south pins and the macro channels crowd there. Neither
layout routed. A wider slice therefore also needs a new macro floorplan, and with it new whole
runs of all four configurations; neither is in this revision.

Decision
--------

The floorplan stays x11's, and the channels between columns are listed as a miss in
``signoff/pending`` (``top_channels_between_columns``) and in the README's targets. The floorplan
check fails on x11, and ``make signoff``, which runs it after the sign-off runs, fails with it, so
the design is not signed off. Channels of at most 12 um with the bump column on every centre line
need columns a whole number of bump pitches apart and a slice 188 to 190 um wide that routes,
which the trials above did not reach. The sign-off runs of x11 stand as recorded in
runs/signoff-09-top-whole-runs.rst.
