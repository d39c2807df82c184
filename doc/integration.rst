Niter-L2 integration notes
==========================

Niter-L2 is delivered as one hard block, ``l2_top``, 789.0 by 408.0 um in
ASAP7, with eight instances of the hardened slice ``l2_slice`` inside it. Both
revisions (the base and the late change to the repair priority) have the same
outline and pins, so you can place either one, and each comes with its own
views. The behaviour at the pins is given in the Niter-L2 interface, and this
note covers what you need to place, connect and supply the block.

Pins
----

All functional pins sit on the south edge on M5, evenly spaced, in the order of
the cluster interconnect. From west to east the groups are:

.. list-table::
   :header-rows: 1
   :widths: 10 40 15

   * - Order
     - Group
     - Pins
   * - 1
     - ``core0_req_*``, then ``core0_rsp_*``
     - 330
   * - 2
     - ``core1_req_*``, then ``core1_rsp_*``
     - 330
   * - 3
     - ``core2_req_*``, then ``core2_rsp_*``
     - 330
   * - 4
     - ``core3_req_*``, then ``core3_rsp_*``
     - 330
   * - 5
     - ``mem_miss_*``, ``mem_fill_*``, ``mem_evict_*``
     - 344
   * - 6
     - ``apb_*``
     - 82
   * - 7
     - ``pclk``, ``presetn``
     - 2

Within a group the signals are in order of their names (``addr``, ``be``,
``id``, ``ready``, ``valid``, ``wdata``, ``write`` in a request group), and the
bits of a bus run from bit 0 at the west end. The 1,748 south pins are
placed at a pitch of 0.384 um (eight M5 tracks). The pin order file of the
hand-off (``l2_top.pins.csv``) gives the edge, order, layer and coordinates of
every pin as the layout has them.

The north edge holds 525 pins: ``clk``, ``rst_n`` and ``scan_en`` at its
centre together with the top's own 69 scan inputs and 69 scan outputs, and the
24 scan inputs and 24 scan outputs of each slice above the slice's column. The block therefore
has 2,273 signal pins.

Clocks and timing
-----------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 30 40

   * - Clock
     - Pin
     - Period
     - Notes
   * - clk
     - north
     - 888 ps (10 ns in scan shift)
     - drives the core domain, the slices and the memory channel
   * - pclk
     - south
     - 10 ns
     - asynchronous to clk, drives the APB port only

The port budgets below are the delays outside the block. They count from the
clock at the top level's own registers, which hold every port: the register
whose clock arrival is nearest the mean arrival over the top's registers, at
each corner. The slices' registers do not take part, because no port reaches
them directly and their clocks arrive up to 77 ps later at FF. The top's sign-off
sees only the top's registers (the slices are macros there), and the flat timing
check of both levels (``make flat-timing``) names the same register, so both
judge the ports from one point. Every port was timed with a BUFx4_ASAP7_75t_L
driver and a 4 fF load, 10 fF on memory channel outputs.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Input delay
     - Output delay
   * - ``core*``
     - 355 ps
     - 355 ps
   * - ``mem_*``
     - 445 ps
     - 445 ps
   * - ``apb_*``
     - 4.0 ns
     - 4.0 ns

Place the memory agent so that its side of the channel fits 445 ps. Every port
is registered inside the block, and no output depends combinationally on an
input, so you can place registers on either side without changing the timing
of the other.

The top's clock tree reaches each slice's ``clk`` pin through a repeater chain
of its own, and the slice's tree then takes the clock to its registers. The
table gives the arrival from the block's ``clk`` pin, midway between the early
and late arrival of the 5% derate. Use it with the slices' timing views, which
count from their ``clk`` pins.

.. list-table:: Clock arrival on the routed layout of revision A (ps)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Point
     - SS
     - TT
     - FF
   * - ``u_slice0`` to ``u_slice3`` ``clk`` pins (south row)
     - 234 to 246
     - 187 to 204
     - 160 to 180
   * - ``u_slice4`` to ``u_slice7`` ``clk`` pins (north row)
     - 259 to 269
     - 203 to 211
     - 170 to 179
   * - slice registers, from the slice's ``clk`` pin (mean)
     - 228
     - 170
     - 138
   * - top registers on ``clk``, from the block's pin (mean)
     - 539
     - 411
     - 338
   * - top registers on ``pclk``, from the block's pin (mean)
     - 130
     - 96
     - 76

The slice pins' figures come from the hand-off's view sessions on top x6, the
means from the whole sign-off runs of slice s6 and top t9, all on the RTL before
the three mends. Each top aims each slice's clock pin at the mean arrival of
that slice's own neighbour registers, less the slice's own latency to its
registers. On the mended RTL, top x10's flow puts the slice pins at 341 to 371
ps at SS and the top registers' mean at 568 ps; its hand-off views have not
been written.

Resets
------

``rst_n`` and ``presetn`` are asserted asynchronously and released through
synchronizers inside the block, each in its own clock domain. Keep both clocks
running while a reset is asserted. Hold ``rst_n`` low for at least 40 ns and
``presetn`` for at least four pclk cycles.

The memory agent must be reset with ``rst_n``, from the same source or from a
reset that is asserted with it. After a core reset the block uses its miss tags
again from the start, so a fill still owed to a miss from before the reset would
be taken as the answer to a new miss. The agent must also keep the ordering
rules of the Niter-L2 interface, section Memory agent, in particular that an
evict of which it has taken all four beats is ordered ahead of any later miss to
the same line.

A core reset is a cold reset of the cache. Dirty lines are lost, so assert
``rst_n`` alone only when the cluster can lose the cache's contents.

Power
-----

The block has one supply pair, VDD and VSS, with pins on the M9 mesh. The top's
grid uses M1 and M2 rails in the strip, M7 straps over the whole block with a
pair on each slice's centre line, and M8 and M9 above. The slices connect
through their M6 pins to the M7 straps.

Static IR drop was analysed for at most 2.0% in the top and 1.0% in each slice,
3% together. The top's analysis assumes that the block is fed through the
cluster's bumps, one rail's bumps 40 um apart, and that each bump feeds the M9
straps at all points under its 16 um pad. If your bump plan is sparser or feeds
through fewer points, the drop in the top rises and must be analysed again.

The feed points are listed under ``power.sources`` in ``signoff/l2_top.toml``.
VDD bumps are centred at x = 14.485 + 40i um and y = 20 + 40j um, so that a
column of them runs over every slice's centre line, and VSS bumps 2.5 um east
and 20 um north of them. Each bump feeds five points 4 um apart
along the M9 strap of its rail under its pad.

.. list-table:: Static IR drop by level (estimates, since the SRAMs have typical views only)
   :header-rows: 1
   :widths: 12 10 48 30

   * - Level
     - Share
     - Worst drop
     - Run
   * - Slice
     - 1.0%
     - 0.95% on VDD and VSS, at the tag macro ``u_tag_a0``
     - whole sign-off run of slice s7
   * - Top
     - 2.0%
     - 1.37% on VDD and 1.59% on VSS, with each slice at its own run's 126.9 mW
     - whole sign-off run of top x11
   * - Both
     - 3%
     - at most 2.32% on VDD and 2.54% on VSS, the sums of the figures above
     -

The analysis adds the following power to each SRAM macro. Use the same figures
for the chip's power plan.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Macro
     - Power each
     - Count in the block
     - Total
   * - fakeram_256x128
     - 6 mW
     - 64
     - 384 mW
   * - fakeram7_256x32
     - 2 mW
     - 16
     - 32 mW
   * - fakeram7_64x28
     - 1 mW
     - 64
     - 64 mW
   * - All
     -
     - 144
     - 480 mW

Scan
----

Every flop but the two reset synchronizers is on a scan chain, and each chain
stays in one clock domain and holds at most 400 flops. ``scan_in`` and
``scan_out`` are 261 bits wide, numbered alike.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Bits
     - Clock
     - Chains
   * - ``24k+23:24k``
     - clk
     - the 24 chains of slice k (k = 0 to 7), so bits 23:0 belong to
       ``u_slice0`` and bits 191:168 to ``u_slice7``
   * - 259:192
     - clk
     - the top's own 68 chains
   * - 260
     - pclk
     - the top's chain on the APB clock

Slices 0 to 3 stand in the south row of columns 0 to 3 and slices 4 to 7 in the
north row, so the ports of slices k and k+4 sit above column k. ``scan_en`` is
shared by both clocks and also forces every clock gate open. To shift, hold
``scan_en`` high and run both clocks at 10 ns. In functional operation hold
``scan_en`` and every ``scan_in`` bit low.


Hand-off
--------

``make handoff`` gathers one revision into ``build/handoff/REVISION/``, with a
folder for each level (``l2_slice``, ``l2_top``). It takes both levels as they
are built and starts no layout stage, so run ``make`` first. A missing file
stops it. It copies what the layout flow wrote and writes only what the flow
does not: the constraints by mode, the top's abstract and timing views, the
pin order and the power table. ``MANIFEST.csv`` lists every file with its size,
SHA-256 and the file or script that it came from.

.. list-table:: Files of each level (``LEVEL`` is ``l2_slice`` or ``l2_top``)
   :header-rows: 1
   :widths: 28 47 25

   * - File
     - Content
     - Written by
   * - ``LEVEL.gds``
     - layout with the kit's cells; the top's holds the slice's. The SRAMs
       are empty cells, because the kit has no layout for them.
     - the GDS merge of the flow
   * - ``LEVEL.lef``
     - abstract with pins and obstructions
     - slice: its views stage; top: the hand-off
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing views at SS, TT and FF on the extracted wires, without the port
       drivers, one corner a session
     - slice: its views stage; top: the hand-off, with the slice's view of the
       same corner
   * - ``LEVEL.v``
     - routed netlist. The slice's leaves out taps and fill, and the top's keeps
       its decap and fill cells as instances without connections.
     - the final stage
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - the router's extraction of the final layout. The kit's extraction rules
       have one corner, so the three names are links to one file.
     - the final stage
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the constraints of each mode, read on the final layout with its
       parasitics at SS and FF and written out whole. Each port delay names the
       register whose clock it counts from (``-reference_pin``), and the
       driving cell names no library, so one file serves every corner.
     - the hand-off
   * - ``LEVEL.pins.csv``
     - edge, order along the edge, layer and coordinates of every signal pin,
       then the shapes of the supply pins
     - ``scripts/pin_order.py``, from the DEF

Beside the levels stand ``power.csv`` and ``runs/``, which holds the runs table
(``README.rst``) and the sign-off figures (``signoff.csv``). ``power.csv``
gives the SRAM power of each level by the specification's figures (6, 2 and
1 mW for each 256x128, 256x32 and 64x28 macro), with the macros counted in the
DEF: 60 mW in a slice and 480 mW in the block. It also gives each level's power
from its sign-off run under ``build/signoff``, marked ``not run`` where that run
left no report, and the last figure recorded in ``runs/signoff.csv``. A slice's
sign-off power is that of one instance in the testbench's workload at TT. The
top's counts its own cells alone, since the slices' views carry no power.

Revisions
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 44 48

   * - Revision
     - Repair priority
     - Layouts
   * - A
     - base: a repair write waits for a cycle in which its copy has no lookup
     - slice run s7 and top run x11 on the mended RTL
       (``runs/slice-07-mended-rtl.rst``, ``runs/top-07-bump-aligned-grid.rst``);
       both pass their whole sign-off runs
   * - B
     - late change: once a slice's repair queue holds six entries, the next
       repair takes its copy ahead of lookups and the slice takes no request
       for one cycle
     - the change spliced into the routed slice of A
       (``runs/slice-07-mended-rtl.rst``: 57 cells added, none moved, proved
       equal to revision B's RTL), inside the top of A; both pass their whole
       sign-off runs

``make handoff`` writes both revisions: revision A with the defaults below,
then revision B into ``build/handoff/B`` with its own slice database, views,
top GDS and sign-off reports. The top's database, netlist and parasitics are
the same in both. One revision alone is ``make handoff-revision`` with the
variables on the command line.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Variable
     - Default (revision A)
   * - ``HANDOFF_REVISION``
     - ``A``
   * - ``HANDOFF_SLICE_DATABASE``
     - ``build/l2_slice/final/l2_slice.odb``; its DEF, netlist, SPEF and GDS
       are taken from beside it, under the same name
   * - ``HANDOFF_SLICE_VIEWS``
     - ``build/l2_slice/views``, the slice's LEF and Liberty
   * - ``HANDOFF_TOP_DATABASE``
     - ``build/l2_top/final/l2_top.odb``, with its files beside it
   * - ``HANDOFF_TOP_GDS``
     - the GDS beside the top's database; revision B's is
       ``build/l2_top_eco/l2_top.gds``, the top of A around revision B's slice
   * - ``HANDOFF_SLICE_REPORT``, ``HANDOFF_TOP_REPORT``
     - ``build/signoff/l2_slice/report.json``, ``build/signoff/l2_top/report.json``

What was not checked
~~~~~~~~~~~~~~~~~~~~

* Both pairs pass their whole sign-off runs on the mended RTL
  (``runs/signoff-07-seventh-whole-runs.rst`` for the slices,
  ``runs/signoff-09-top-whole-runs.rst`` for the tops). DRC in those runs
  judged a sample of windows (648 of the top's 3,239), not the whole die.
* The SRAMs have a typical view only, derated by 10%, so every slack through a
  macro, the power and the IR drop are estimates. Their layout is not in the
  GDS, so DRC and LVS inside them are not checked.
* The sign-off command does not compare a timing view with its layout. The
  top's views and both levels' constraint files were written for the hand-off
  and were read by no sign-off run. The view writer also leaves out exceptions
  with ``-through`` or ``-to``, so a view can be tighter than the layout.
* Where a level's whole run left no report under ``build/signoff``, the
  hand-off's ``power.csv`` gives its sign-off power as ``not run``, beside the
  figure recorded in ``runs/signoff.csv``.
