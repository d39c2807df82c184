Top: first placements and the request path
==========================================

The top was synthesized against the placed slice's abstract and timing view
and placed in the strip, timed at SS with 5% derates and 25 ps of uncertainty,
ideal clocks.

First RTL
---------

The first top RTL matched requests to slices with a serial greedy search, port
by port, about 40 logic levels deep, fed by the slices' req_ready and feeding
grant registers at the ports. Placed, it missed 888 ps by 669 ps (TNS
-570 ns), with the grant loop running from a far slice to the centre and back
to a port:

::

    u_slice7/req_ready -> u_request0.grant_request   559 um   1,382 ps   -669 ps
    u_column0.credit   -> u_slice4/rsp_ready          396 um             -583 ps

Removing the rows in the column channels took global-route overflow from 5,580
congested gcells to two gcell edges, and timing repair at placement took WNS
from -669 to -519 ps. Neither touches the loop.

Second RTL
----------

The match got a cycle of its own: requests wait in buffers at the centre of the
strip and are matched from registered state, using the ninth cycle of the load
hit that the plan holds in reserve. Store acknowledgements got a narrow bus per
column. The arbiter loop is gone; what is left runs through the north slices'
response handshake and the memory channel:

::

    u_slice4/rsp_valid        -> u_slice4/rsp_ready        ~300 um   862 ps   -341 ps
    u_slice4/rsp_valid        -> u_column0.data_available   441 um   856 ps   -137 ps
    u_arbiter.pointer         -> u_buffer3.grant_request    265 um   862 ps   -100 ps
    u_buffer1.grant_request   -> u_slice7/req_beat          628 um   783 ps    -95 ps
    u_memory.u_fill.fill_data -> u_slice4/fill_data         657 um   769 ps    -44 ps

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesized cells
     - Flops
     - WNS (ps)
     - TNS (ns)
     - Worst strip cut (M4+M6)
   * - first RTL
     - 37,684
     - 12,351
     - -669
     - -570
     - 59.2%
   * - second RTL
     - 53,191
     - 19,632
     - -341
     - -11.7
     - 61.1%

The second run stitched its chains with a relaxed limit of 600 flops in a
scratch copy, because 19,538 clk flops need at least 52 chains of 380 and the
RTL then had 36; the RTL now has 56. The strip cut stays under the 65% that the
plan allows, but the supply via stacks at each M7 strap column take about 28%
of the M4 and M6 tracks there, and of the tracks left the worst cut uses 79.3%.

Not run: clock tree, routing, extraction, the top's equivalence check.
