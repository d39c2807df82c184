Slice: clock tree, routing and views
====================================

These runs take the slice from the placed database to an extracted layout, its
GDS and the timing views that the top reads. Times are at SS with 5% derates,
10% on the SRAMs and propagated clocks, on the router's own extraction at the
final stage. Hold is the worse of SS and FF. Paths that start or end at an SRAM
are estimates, because the SRAM view is typical only. Runs 1 to 5 use the RTL
of commit 9461de2, run 6 the RTL of commit 9909c09, run 8 commit
76b9fc6, and runs 10 and 11 commit 596b216. Scratch trials carry names such as
c1 or e5.

The clock tree is built with the SS and FF libraries loaded, clock wires on M5,
a 30 ps skew target and LVT buffers. The SRAM clock pins are taken off the tree
before it is built. Each SRAM then gets two BUFx12f of its own, fed from the
ungated branch whose arrival is nearest the mean register arrival less 15 ps,
so the macros are clocked slightly ahead of the registers around them. One
buffer must sit at the pin, because the SRAM clock pin is 25 fF and a BUFx4
there gave 85 ps of slew. A first trial that hung the SRAMs straight on the
gated nets clocked them at 300 to 570 ps and was dropped.

Clock-gate enables from ports
-----------------------------

With propagated clocks a clock gate's clock pin is reached 130 to 145 ps before
the registers it gates, and ICGx2 needs 54 to 57 ps of enable setup at SS. An
enable that depends on a port in the same cycle cannot then meet the 680 ps
input budget. On the first tree (c1):

::

    req_valid   -> u_request_queue.g_entry[*].u_payload_gate.u_icg/ENA   -138 ps
    evict_ready -> u_miss_unit.u_evict_queue.g_entry[*].u_gate.u_icg/ENA  -82 ps

After routing, run 1 still missed on six request-queue gates (-97 to -71 ps)
and two evict-queue gates (-67 and -33 ps). The RTL was changed so that no port
reaches a clock-gate enable. The free arrival slot's gate opens every cycle and
req_valid sets only the valid and order bits. The evict queue's gates open for
anything that may move in, and the pop chooses in front of the data flops. In
run 6, the first on the changed RTL, these ends were gone.

Channel blockages and detailed routing
--------------------------------------

The first detailed route (c1) stopped at 31,488 violations after nine rounds
and 12 minutes, with hot spots at x 21 to 25 um and y 30 to 42 um, and
extraction refused the result. Global routing had hidden this. At a capacity
adjustment of 0.10 it reported no overflow, while at 0.25 it stayed at about
4,000 tracks of overflow after 50 rounds, in the band beside the parity macros.

The cause was the floorplan's 30% placement blockages in the macro channels.
The router's legalizer treats a partial blockage as a full one. Cells moved
into a channel went back to y = 55.08 um with the blockage in place and stayed
at y = 80 um without it, so the channels held no cells and the band beside them
ran at 96 to 100% local density in 10 um bins. The blockages are now deleted
after global placement, which has already spread the cells around them. In e3
the channels held about 25% a bin, the band peaked at 73% and global routing at
0.25 finished without overflow. Run 1 then routed with 0 violations in 18 s, and
every later run has done the same.

Hold margin on the req_valid trunk
----------------------------------

Run 2 raised the hold margin from 10 to 15 ps. Hold repair then put three hold
buffers, about 80 ps, on the req_valid trunk, whose minimum input delay is only
20 ps after the mean clock arrival. req_valid to ready_held (-46 ps) and to
valid[5] (-37 ps) failed as well, and the final TNS went from -0.65 ns in run 1
to -1.17 ns. The margin is back at 10 ps.

SRAM clock lead
---------------

Sign-off of run 1 found seven hold misses at FF into u_data_b0's write data
(-4.7 ps, estimate) from u_issue_b.entry_beat_data. The launching register sits
behind a clock gate and arrives early at FF (120 ps), against the macro's
late-derated 154.5 ps, so the macro was 34 ps behind it at FF while it was
15 ps ahead at SS.

Runs 2 and 3 hung the SRAMs by a rule that also looked at FF, with a 20 ps
lead. Run 3 ended far worse than run 1 (table below). e4 repeated run 3 without
the extra repair step added in run 2 and read -121.2 ps and -4.50 ns, so that
step was not the cause. e5 repeated it with the SS-only rule and the 15 ps lead
and gave run 1's figures to the last digit. The FF-aware rule hangs more macros
on high, long nets and cost about 18 ns of TNS at global route, so the SS-only
rule with 15 ps stays. The FF hold misses were closed by the scan order below.

.. list-table::
   :header-rows: 1

   * - Run
     - SRAM clock rule
     - Global route TNS before repair (ns)
     - Final WNS (ps)
     - Final TNS (ns)
   * - run 1
     - SS only, 15 ps lead
     - -1.72
     - -97.2
     - -0.65
   * - run 3
     - SS and FF, 20 ps lead
     - -17.35
     - -125.3
     - -4.34
   * - e5
     - SS only, 15 ps lead
     - -1.72
     - -97.2
     - -0.65

Scan order by clock leaf
------------------------

Right after the tree the scan chains are reordered by clock leaf. The flops of
one leaf stay together, and the leaves follow in the order in which the placed
chain first met them. Each chain keeps its head and its last flop, so the scan
ports and the chain membership do not change, and buffers left without a load
are removed (13 in run 5). Most hold buffers had been spent on scan hops
between leaves.

.. list-table::
   :header-rows: 1

   * - Run
     - Hold buffers after the tree
     - Cells after the tree
     - Rows used
   * - run 1, placed chain order
     - 5,473
     - 43,898
     - 66.2%
   * - run 5, order by clock leaf
     - 2,480
     - 40,733
     - 63.7%

Sign-off of run 5 met hold at every corner (+9.3 ps worst), including the SRAM
write-data ends of run 1.

Evict queue
-----------

Every failing end of run 6 was evict_ready into the data flops of the evict
queue's second entry. The queue shifted, so evict_ready reached the load enable
of each of them through 141 ps of logic and buffers after its 680 ps input
delay. A clock-tree option that delays the inputs changed nothing (e8). A delay
buffer after that entry's clock gate was prepared but never measured, because
the RTL changed first. The RTL now keeps the entries in place in a ring, in
which evict_ready moves only the read pointer and the valid bits, and the head
is a mux by the pointer.

Run 8 moved the miss to the other side of the pointer. One read_pointer flop
drove about 170 loads to the evict outputs, with 161 ps of data path (51 ps
clock to output, 58 ps in three buffers, 31 ps in the AO22 and 20 ps in the
output buffer):

::

    evict_ready -> u_evict_queue.g_ring.read_pointer (D)       +3.3 ps
    u_evict_queue.g_ring.read_pointer -> evict_data, evict_line, evict_valid   -24.1 ps

The pointer sits between two 680 ps budgets with little slack on its input side
(+3.3 ps on D, +1.6 ps on SI), so useful skew cannot help. The read pointer now
has one copy for each 20 data bits, nine for the evict queue, and each copy
drives only its own group's muxes. Synthesis keeps the nine copies, as the
routed netlist of run 11 shows.

Constraints read after the parasitics
-------------------------------------

The slice's port budgets count from a reference register's clock arrival, which
is picked when the constraints are read. In run 8 the final stage read the
constraints before the SPEF, so the reference was picked without wires. Its
report showed the read-pointer misses above, while sign-off of the same layout
read -12.9 ps on five ends from req_wdata[94] and did not see them. The final
stage and the views now read the constraints again after the SPEF. On run 10
the final stage read -22.6 ps and sign-off -23.6 ps on the same path, so the two
now agree within about 1 ps. Run 11 also reads them again after the estimates
at the clock-tree and route stages (tried as e9), which took the final TNS from
-3.26 ns to -1.45 ns.

Slew at scan enable
-------------------

Sign-off found scan-enable pins over the 320 ps slew limit at SS after
routing, up to 433 ps in run 6. The route stage first took 10% margins on slew
and load. It now repairs with the ports' case values and 20% margins, and once
more after hold repair. Run 10 had one pin left over, the scan enable of the
store buffer's entry 5 clock gate at 321.4 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Cells
     - Rows used
     - Final WNS (ps)
     - Final TNS (ns)
     - Hold (ps)
     - Worst ends
   * - run 1
     - first complete pass
     - 46,178
     - 68.1%
     - -97.2
     - -0.65
     - +4.6
     - req_valid to the payload gates
   * - run 2
     - hold margin 15 ps
     - 48,477
     - 70.8%
     - -92.1
     - -1.17
     - +3.05
     - req_valid trunk
   * - run 3
     - SRAM clock rule with FF
     - 46,850
     - 69.5%
     - -125.3
     - -4.34
     - +6.7
     - not read
   * - run 5
     - scan order by clock leaf
     - 43,194
     - 65.9%
     - -99.7
     - -0.96
     - +9.1
     - evict_ready and req_valid to gates
   * - run 6
     - RTL of commit 9909c09
     - 41,020
     - 63.8%
     - -19.1
     - -1.95
     - +9.8
     - evict_ready to entry 1 data
   * - run 8
     - evict queue ring
     - 41,380
     - 64.7%
     - -24.1
     - -3.19
     - +9.4
     - read_pointer to evict outputs
   * - run 10
     - read pointer copies
     - 42,477
     - 65.6%
     - -22.6
     - -3.26
     - +8.3
     - fill_data[40] to u_miss_unit.staged[40]
   * - run 11
     - constraints reread at every stage
     - 41,472
     - 64.1%
     - -20.2
     - -1.45
     - +9.4
     - read_pointer copies to evict outputs

Run 11 is the slice of this revision. It keeps the synthesis and placement of
run 10 (32,421 cells and 8,283 registers, die 177.93 x 140.94 um).

.. list-table::
   :header-rows: 1

   * - Run 11 stage
     - Cells
     - Rows used
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Notes
   * - placement
     - 37,816
     - 60.0%
     - +32.4
     - 0
     - +19.8
     - ideal clocks
   * - clock tree
     - 40,206
     - 62.7%
     - -14.9
     - -0.57
     - +10.0
     - latency 220.1 to 241.0 ps, skew 21.0 ps
   * - global route, before repair
     -
     -
     - -58.2
     - -3.60
     - -6.4
     - no overflow
   * - global route, after repair
     - 41,472
     - 64.1%
     - -34.2
     - -2.59
     - +9.0
     -
   * - detailed route
     -
     -
     -
     -
     -
     - 0 violations in 44 s, 0 antenna violations
   * - final, extracted
     - 41,472
     - 64.1%
     - -20.2
     - -1.45
     - +9.4
     - 6,619.8 um2 of cells, 523,975 um of wire

The worst end of run 11 is a read-pointer copy driving the evict outputs:

::

    u_evict_queue.g_ring.read_pointer[0] -> evict_data[19]   clock at 297.7 ps   -20.2 ps
    u_evict_queue.g_ring.read_pointer[6] -> evict_line[5]                         -18.7 ps

The copy is clocked at 297.7 ps through seven buffer levels, while the
reference register for the output budget is clocked at about 226 ps, so the
copy loses about 70 ps to the tree before its 139 ps of data path.

Run 11's views give a clock-tree path of 265.8 ps (max) and 142.6 ps (min) in
the slow view, 199.1 and 116.0 ps in the typical view and 162.8 and 100.4 ps in
the fast view, at the first slew point. The median clock-to-output is 354.9 ps
slow, 256.1 ps typical and 200.8 ps fast. The LEF is 177.93 x 140.94 um, and
the GDS holds 267 cells with the three SRAM cells left empty.

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - Sign-off run
     - Layout
     - Setup SS (ps)
     - Setup TT (ps)
     - Ends missing
     - Hold (ps)
     - Electrical at SS
   * - flow_slice_1
     - run 1
     - -106.6, req_valid to payload gate
     - -26.8
     - 15 of 18,121
     - -4.7 at FF (estimate)
     - pass
   * - flow_slice_2
     - run 5
     - -107.6, evict_ready to gate
     - -23.9
     - 373 of 18,121
     - +9.3
     - 13 pins at 322 ps
   * - flow_slice_3
     - run 6
     - -18.1, evict_ready to entry 1 data
     - +36.9
     - 162 of 18,143
     - +8.9
     - 42 pins, up to 433 ps
   * - flow_slice_4
     - run 8
     - -12.9, req_wdata[94] to a request queue entry
     - +34.0
     - 5 of 18,147
     - +9.2
     - 20 pins, up to 353 ps
   * - flow_slice_5
     - run 10
     - -23.6, fill_data[40] to u_miss_unit.staged[40]
     - not read
     - 242 of 18,163
     - met
     - 1 pin at 321.4 ps
   * - flow_slice_6
     - run 11
     - -3.3, req_wdata[49] to request queue entry 3
     - met
     - 5 of 18,163
     - +9.1
     - pass

The clock check passed on run 1 (mean register latency 233.7 ps at SS, skew
49.8 ps, port skew 17.1 ps, slew 35.8 ps) and on run 6 (239.1 ps, 63.8 ps, 29.1
ps and 47.2 ps). On flow_slice_1 to flow_slice_5 the placement, grid, routing,
antenna, macro, parasitics and corner checks pass each item. The DRC and LVS
decks on the GDS of run 8 pass each item, with the SRAMs taken as black boxes
by their LEF pins. DRC covered 54 of the die's 270 windows, and its 33,534
markers in 10 rules that stock blocks break as well are not judged. LVS traces
the metal and checks no devices. These checks still fail the verdict on their
own rows in the list of pending items, which must be removed before the verdict
can pass.

If you compare figures, note that sign-off read 8 to 10 ps worse in setup than
the final stage on runs 1 and 5, and agreed with it within 1 ps on run 10's
fill_data path. On run 11 sign-off passes the read-pointer paths to the evict
outputs, which the final stage still reads at -20.2 ps. The cause of that
difference is not known yet.

flow_slice_5 was stopped before its clock check ended, because run 11 had
replaced its layout. Not yet read: the whole sign-off run on run 11, the
equivalence of the routed slice and the slice's IR drop. Run 11 still misses
setup, by 3.3 ps in sign-off and 20.2 ps in the final stage.
