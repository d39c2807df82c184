Niter-L2 integration notes
==========================

Niter-L2 is delivered as one hard block, ``l2_top``, 752.9 by 382.3 um in
ASAP7, with eight instances of the hardened slice ``l2_slice`` inside it. Both
revisions (the base and the late change to the repair priority) have the same
outline, pins and timing views, so you can place either one. The behaviour at
the pins is given in the Niter-L2 interface, and this note covers what you need
to place, connect and supply the block.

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

Within a group the signals follow the order of the ``l2_top`` port list, and
the bits of a bus run from bit 0 at the west end. The 1,748 south pins are
placed at a pitch of 0.384 um (eight M5 tracks).

The north edge holds 501 pins: ``clk``, ``rst_n`` and ``scan_en`` at its
centre together with the top's own 57 scan inputs and 57 scan outputs, and the
24 scan inputs and 24 scan outputs of each slice above the slice's column. The block therefore
has 2,249 signal pins.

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

The port budgets below are the delays outside the block, measured from the mean
arrival of the clock at the block's port registers. Every port was timed with a
BUFx4_ASAP7_75t_L driver and a 4 fF load, 10 fF on memory channel outputs.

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
grid uses M1 and M2 rails in the strip, M7 straps over the whole block, and M8 and
M9 above. The slices connect through their M6 pins to the M7 straps.

Static IR drop was analysed for at most 2.0% in the top and 1.0% in each slice,
3% together. The top's analysis assumes that the block is fed through the
cluster's bumps, one rail's bumps 40 um apart, and that each bump feeds the M9
straps at all points under its 16 um pad. If your bump plan is sparser or feeds
through fewer points, the drop in the top rises and must be analysed again.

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
``scan_out`` are 249 bits wide, numbered alike.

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
   * - 247:192
     - clk
     - the top's own 56 chains
   * - 248
     - pclk
     - the top's chain on the APB clock

Slices 0 to 3 stand in the south row of columns 0 to 3 and slices 4 to 7 in the
north row, so the ports of slices k and k+4 sit above column k. ``scan_en`` is
shared by both clocks and also forces every clock gate open. To shift, hold
``scan_en`` high and run both clocks at 10 ns. In functional operation hold
``scan_en`` and every ``scan_in`` bit low.
