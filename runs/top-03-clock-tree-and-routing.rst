Top: clock tree and routing
===========================

These runs take the top from placement to an extracted layout and GDS, timed
against the slices' views at SS with 5% derates and propagated clocks. Hold is
given at FF unless SS is named. make_final1 and make_final2 used slice views
made from a scratch slice clock tree. make_real1 used the views of slice run 1,
and make_real3 those of slice run 8. Paths inside the slices that touch an SRAM
are estimates, because the SRAM view is typical only.

Clock tree without the slices
-----------------------------

With the slices' clock pins on the tree, the tree balanced the top's registers
against each slice's insertion delay. On views from a scratch slice tree
(run_cts2) the top's registers spread from 351 to 684 ps, its clock gates sat
193 ps ahead of their registers, and hold repair stopped at its buffer limit
with 15,492 hold buffers and 16,114 failing ends (worst -108 ps). Views with an
ideal slice clock were worse, because their clock pin carried every slice
flop's clock pin (about 1 pF) and gave 942 ps of leaf slew.

The slices' clock pins are now taken off before the tree is built. Alone, the
top's tree reached 420 to 453 ps with 33 ps of skew. Each slice is then fed by
a repeater chain of its own from a BUFx24 on the clk port net beside the root,
with a BUFx16f every 80 um along the channel and a BUFx24 at the end. The
target at a slice's clock pin is the top's mean register latency at SS less
the slice view's insertion delay, taken as the mid-point of its minimum and
maximum clock-tree path at the third slew point. The top's tree is delayed by
whole BUFx16f at its root until the latest slice can be met, and early slices
get buffers at the head of their chain.

.. list-table::
   :header-rows: 1

   * - Run
     - Top tree latency (ps)
     - Top skew (ps)
     - Buffers ahead of the root
     - Slice view insertion delay (ps)
     - Target at the slice pin (ps)
     - Slice pins from target (ps)
   * - make_final2
     - 441 to 482
     - 41.6
     - 7
     - not read
     - 343.5
     - -21.5 to +7.1
   * - make_real1
     - 450 to 481
     - 30.5
     - 4
     - 193.6
     - 346.2
     - -23.3 to +10.7
   * - make_real2
     - 445 to 485
     - 39.8
     - 5
     - 203.8
     - 347.8
     - -20.3 to +11.0
   * - make_real3
     - 464 to 493
     - 29.2
     - 4
     - 204.4
     - 346.7
     - -16.1 to +12.2

Hold repair uses the kit's HB1 to HB4 delay cells with a hold margin of 8 ps.
The scan chains are reordered by clock leaf after the tree, as in the slice,
which on make_final2's placement took the hold buffers from 15,864 to 7,094 and
the cells from 90,167 to 81,210.

Response port gates
-------------------

After the first tree (make_final1) the response ports' slot gates took
coreN_rsp_ready into their enables:

::

    core0_rsp_ready -> u_response0.column[1].u_data_queue.slot_register[0].u_gate.u_icg/ENA   -71.9 ps

Five ends a port missed by 59 to 72 ps. The gate's clock pin is reached 215 ps
before the registers it gates (401 ps against a mean of 616 ps), and ICGx2 needs
53 ps of enable setup. Of the 508 ps that the port budget leaves, about 240 ps
remain for logic, and the enable logic takes 300 ps. No tree or placement
change recovers that.

Each two-slot response queue is now a ring with read and write pointers. Every
arrival is written at the write pointer, so a slot's gate opens on arrival and
pointer, both registered. The pointers and the count are plain flops that take
coreN_rsp_ready late, and only the port's output registers (135 bits a port)
got hold muxes. A first version with hold muxes in front of every slot
synthesized to 56,731 cells, over the 54,000 limit, and was withdrawn. With the
ring the top synthesized to 48,599 cells, and its first layout (run3) met setup
after the tree with +3.9 ps.

Placement and repair changes
----------------------------

The first runs showed three more faults, which are fixed as follows:

* The slices were placed at raw coordinates, and 4,374 slice pins lay off the
  top's tracks, so detailed routing stopped at once. The slices are now placed
  as macros, which moves them 6 to 12 nm onto the tracks.
* Design repair at global route added 14,572 buffers for crosstalk that no limit
  asks for, and left 121,120 cells, -142 ps and an overflow of 6,433. It is no
  longer run at global route, since placement has already repaired slew and
  load.
* The rows below the south pin band were removed (no rows below y = 1.135 um).
  The 1 um deep M5 pins there blocked every supply via stack of the first rail.
  make_final2 ended detailed routing with 100 M5 spacing markers between those
  pins and the VSS via stacks at y = 1.08 um.

The final stage of make_final2 read +53.7 ps of setup and -83.7 ps of hold at
SS. These figures are void. The final script extracted the routes but never
read the SPEF, so the timer saw no wires. The final stage now writes the SPEF
and reads it back once per corner. The router's own repair on extracted routes
was added after detailed routing at the same time. In make_real1 it took setup
from -20.0 to +6.1 ps on its own selective extraction.

Slice clock-pin slew
--------------------

With the SPEF read, make_real1 missed by 94.6 ps at its final stage (TNS
-2.75 ns, hold -6.4 ps):

::

    u_slice0/fill_ready  -> u_memory.u_fill              412 um   -94.6 ps
    u_slice0/miss_line   -> u_column0.u_miss.skid_data    84 um   -77.8 ps
    u_slice4/rsp_port    -> u_column0.data_north                   -64.9 ps
    u_slice6/err_*       -> u_error_log.holding           36 um   -62.9 ps

u_slice0's clock pin had 114 ps of slew, because the last buffer of its chain,
a BUFx16f, drove 145 um of wire over the south slice. The slice's clock to
fill_ready then read 476 ps instead of about 330 ps. The last buffer of every
chain is now a BUFx24. In make_real3, the first run with it that reached the
final stage, the fill_ready path is no longer among the 40 worst strip paths.

Sign-off of the same layout (flow_top_2) reads -36.5 ps of setup at SS on
u_slice4 to u_column0.data_north[0..3] and on u_slice0 to the clock gate of
u_memory.u_fill, +124 ps at TT and +187 ps at FF. Its hold is +26.0 ps at SS,
+14.7 ps at TT and +9.3 ps at FF. If you compare the two, note that sign-off
reads 58 ps better in setup than the final stage on the same layout, and the
difference is not explained yet.

Global route on the real slice views
------------------------------------

On the views of the placed slice the top missed by 70 ps at global route. On
the real views, make_real2 met at global route with +7.0 ps (TNS 0, hold +8.0
ps, +21.4 ps at SS, 86,951 cells and one crowded gcell edge). Its clock-tree
stage repaired on global routes. make_final2 and run3 had read about -220 ps at
the first global route before repair, on fill_data to u_slice0 over 650 um
through weak buffers sized on placement estimates.

.. list-table::
   :header-rows: 1

   * - Path at global route
     - Length (um)
     - make_real2 slack (ps)
   * - u_buffer2.grant_request to u_slice4/req_wdata
     - 501
     - +7.0
   * - u_buffer0.grant_request to u_slice7/req_tag
     - 643
     - +12.7
   * - u_memory.u_fill.fill_data to u_slice0/fill_data
     - 433
     - +18.4

The worst strip cut of make_real2's placement uses 61.1% of the M4 and M6
tracks (1,891 of 3,097 at x = 403.6 um) and 77.0% of the tracks that the supply
vias leave.

make_real3 went back to the clock-tree stage of make_real1 (see below) and
read -16.7 ps at global route (TNS -44 ps, hold +8.3 ps, 89,944 cells, no
crowded edge):

::

    u_memory.u_fill.fill_data -> u_slice4/fill_data    578 um   -16.7 ps
    u_buffer1.grant_request   -> u_slice7/req_wdata    586 um    -8.3 ps
    u_buffer0.grant_request   -> u_slice7/req_tag      646 um    -5.4 ps

Detailed routes that did not converge
-------------------------------------

make_real1 routed clean in 9 minutes. make_real2 went from 30,891 markers to
12,007 and 11,612, then stayed near 11,600 for four iterations (07:31 to 08:11)
and was stopped. 11,508 of them were M7 shorts. About 60 pairs of long nets
each shared one M7 track over the south slices, 283 markers a pair, for example
the nets of scan_in[103] and scan_out[103]. Global routing had reported only
one crowded gcell edge. The one flow change against make_real1 was the global
route at the clock-tree stage, with congestion allowed and repair on its
estimate. The cause was not found, and that change was taken back. The BUFx24
at the chain end stays.

make_real3 ran without it. It went from 37,439 markers through 18,009, 8,030,
1,440 and 656 to 536 by 08:36, and then fell only slowly, staying between 442
and 466 from the 9th to the 18th round. About 270 of them were M7 shorts of one
net pair over slice 2, on the track at x = 408.64 um. It is the same kind of
stall as in make_real2, on a smaller scale. The router stopped by itself after
18 rounds and 50 minutes with 321 markers left. The repair on extracted routes
then ran, the router started again on the nets that the repair had changed, and
the layout was finished with 75 markers left.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Cells
     - Markers left
   * - make_final2
     - final, timed without wires
     - void
     - void
     - void
     - 97,287 at global route
     - 100
   * - make_real1
     - GDS
     - -94.6
     - -2.75
     - -6.4
     - 100,182
     - 0
   * - make_real2
     - detailed route, stopped
     - +7.0 at global route
     - 0 at global route
     - +8.0 at global route
     - 86,951 at global route
     - about 11,600
   * - make_real3
     - GDS, not clean
     - -44.8
     - -0.11
     - +8.1
     - 90,185
     - 75

The GDS of make_real1 holds 323 cells. It was merged with the slice GDS of
08:07 from slice run 8, whose outline is 140.94 um tall, while make_real1 was
placed with the run 1 views of 140.67 um. That GDS must be merged again with
the slice that the top was placed with before it is used.

Final stage of make_real3
-------------------------

make_real3 reached the final stage at 09:18 with 90,185 cells (14,748 um2),
setup -44.8 ps at SS (TNS -0.11 ns) and hold +12.0 ps at SS and +8.1 ps at FF.
The router's repair on extracted routes had read +22.0 ps on its own
extraction. The worst paths now run from the request buffers at the centre to
u_slice6:

::

    u_buffer0.grant_request -> u_slice6/req_wdata   394 um   -44.8 ps
    u_buffer1.grant_slice   -> u_slice6/req_wdata   274 um   -41.3 ps
    u_buffer1.grant_request -> u_slice6/req_wdata   400 um   -26.0 ps

The final report also lists 36 pins over their slew limit and 2 over their
capacitance limit. The worst is a hold buffer output at 583 ps against 320 ps,
and the req_wdata inputs of u_slice5 and u_slice6 reach about 408 ps against
the 286 ps of the slice view. Its GDS was merged
with the slice GDS of run 11 (319 cells), whose outline is that of the run 8
views the top was placed with. Its final stage placed 1.85 million filler
cells.

IR drop
-------

The IR trials run at TT with an activity of 0.1, each slice drawn as 86 mW and
855 feed points a rail on the M9 straps, one group for each bump's pad. The
slice power comes from its clock-tree database, so the slice share is an
estimate.

The first trial found 687 mV (98%) in the row at y = 0.81 um, where the south
M5 pins block the rail's via stacks and 654 cells hang on a rail fed from the
die's corners. Without that row the drop was 2.0% on VDD and 2.5% on VSS. With
the rows under the pin band removed and M8 and M9 straps of 2.0 um at 10 and
20 um pitch, the top came within its 2.0% share. On the routed make_real1,
with every clock net toggling, VSS went over again.

.. list-table::
   :header-rows: 1

   * - Trial
     - Database
     - Total (mW)
     - VDD worst
     - VSS worst
     - Worst spots
   * - first
     - make_final2 clock tree
     - 754
     - not read
     - not read
     - 687 mV (98%) in the row at y = 0.81 um
   * - first, without those rows
     - make_final2 clock tree
     - 754
     - 14.0 mV (2.0%)
     - 17.5 mV (2.5%)
     - u_slice5's clock repeaters, strip centre
   * - second, new straps
     - run3 clock tree
     - 759
     - 11.5 mV (1.64%)
     - 11.8 mV (1.69%)
     - slice clock chain heads, a gated leaf
   * - routed
     - make_real1 final
     - 758
     - 12.7 mV (1.81%)
     - 15.4 mV (2.20%)
     - root buffers of the response slot gates

The worst spots of the last two trials are clusters of clock buffers, the VSS
one at 418/36 um. If the sign-off figure, with the workload's activity, is also
over 2.0%, those buffers must be spread or the M7 strap pitch halved.

Sign-off runs
-------------

flow_top_1, on make_final2 with the interim views, was stopped after 56 minutes
in the timing corners because make_real1 had replaced it. flow_top_2 on
make_real1's final gives the timing above. Its antenna and placement checks
pass each item and fail only on their own rows in the list of pending items. It
was stopped before its grid and IR checks ended, because its layout is
superseded. Each timing session reads 1.87 million filler cells and takes 15 to
20 minutes, so the whole run takes over 90 minutes.

Not yet done: a clean detailed route of a layout with the BUFx24 chain end
(make_real3 leaves 75 markers), the slew repair and sign-off of make_real3, the
sign-off IR figure, and a layout placed on the views of the revision's slice
(run 11). After the tree, the unused
core*_req_addr[3:0] inputs are listed as unconstrained endpoints once the input
delays carry a reference pin. The shift mode is timed by sign-off only.
