Slice: clock slew at the register pins
======================================

Slice run s5 starts from the RTL of commit 596b216 and the flow of slice run s4, with one change:
the tree builder aims the register clock pins at 75 ps of slew at SS. Times are at SS with 5%
derates, 10% on the SRAMs and propagated clocks. Sign-off figures come from
``signoff run signoff/l2_slice.toml --only slack,electrical,clocks`` on the same layout. Paths
that touch an SRAM rest on the SRAMs' typical-only views and are estimates.

Cause
-----

The whole sign-off run of s4 failed only its clocks check, at 5 of 8,283 register clock pins:

::

    slew/func/TT   62.582 ps (at most 60), u_repair_queue.g_entry[5].stored_address[28]$_DFF_P_/CLK; 5 of 8283 pins over

The five registers hang on one leaf, a BUFx6f driving 7 registers across about 40 um of the
repair queue (22 fF, 63.5 ps at TT and 76.2 ps at SS on the router's extraction). The tree
builder had aimed at the libraries' slew limit, which is far above the 60 ps that the clock slew
limit allows at TT. A retune of the routed tree by the router's own command changed 899 clock
cells and gave nothing back, so the aim goes to the tree builder instead.

Fix
---

The tree is built with a sink slew aim of 75 ps at SS, where the tree stage times it. The aim
takes a leaf to about four fifths of that, so near 50 ps at TT.

.. list-table::
   :header-rows: 1

   * - Figure
     - s4
     - s5
   * - Largest register clock slew at TT (sign-off)
     - 62.6 ps, 5 pins over
     - 38.6 ps, none over
   * - Tree at the clock-tree stage
     - 214.7 to 246.6 ps, skew 31.9 ps
     - 212.3 to 237.2 ps, skew 24.9 ps
   * - Clock buffers in the final netlist
     - 610
     - 808
   * - Mean register clock arrival at SS (sign-off)
     - 231.1 ps
     - 227.8 ps
   * - Setup at SS, flow / sign-off
     - -1.2 ps / +4.1 ps
     - -7.8 ps / +2.9 ps
   * - Hold, flow / sign-off
     - +9.4 ps / +10.2 ps
     - +10.1 ps / +9.6 ps (FF)
   * - Cells, area
     - 42,062, 6,681 um2
     - 42,796, 6,756 um2

Sign-off passed slack, electrical and clocks on s5; the clocks check failed only on the pending
row that the fix made stale, which is now removed. The flow's own timing of the final stage reads
setup 5 to 10 ps worse than sign-off's on this slice, on output ports of the evict queue
(``evict_data[16]`` at -7.8 ps in the flow, +25.4 ps at sign-off), so the closure stage's target
was left as it was.

Not run here: the whole sign-off run of s5 is recorded in the third whole-run record.
