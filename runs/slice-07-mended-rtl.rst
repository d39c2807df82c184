Slice and top on the mended RTL
===============================

Slice run s7 and top run x8 are the first layouts of the RTL with three faults mended: one port's
load and store to one beat performed out of order, one parity error spread to the other copy by a
store's row image, and the error counters cleared apart from the log. Revision B's late change was
spliced again into s7. All three were laid out from an empty build with the committed flow.

RTL mends
---------

Each mend came with a testbench test that failed on the old RTL in both simulators and passes on
the new one (``tests/README.rst``). ``make bench-mend-cases`` puts each fault back into a copy of
the RTL (``tests/cases/request_queue_move_gap.patch``, ``filled_way_unchecked.patch``,
``log_clear_split.patch``) and sees its test fail:

::

    bench-mend-cases: port_order on request_queue_move_gap: BENCH FAIL cycle 823: port 1 load
        00500004c7 accepted 669 returned e1e680fa...8c, byte 0 = 8c fits no order
    bench-mend-cases: row_image on filled_way_unchecked: BENCH FAIL cycle 775: port 1 store
        007e882291 id 33 answered with err 1
    bench-mend-cases: clear_report on log_clear_split: BENCH FAIL cycle 11034: clear_report: 4
        trials split the log from the counters

* Request queue: a request that waited in the return queue and moves into the queue
  (``held_move``) becomes the oldest entry only at the next edge. An entry of its set settled
  without it in that cycle and could issue first, so a store overtook its port's older load of the
  same beat. ``next_hazard`` now counts the moving request's set. Requests returned by the check
  stage are counted through ``check_set``, new arrivals through their own fresh hazard, and the
  return queue's head through the ready check, so no other entry path has the gap.
* Lookup: a store's row image takes the parity byte of every way from the lookup copy and is
  written into both copies. A way whose fill had begun but whose tag was not yet valid was not
  checked, so an injected error in its filled beat reached the other copy. The miss unit now gives
  each open miss's written beats, and both copies flag a parity mismatch in those beats as they do
  for valid ways. The store then replays from the other copy and the bad copy is repaired. The
  repair's row comes from the replayed copy and is checked the same way.
* Error log: on a clear the counters restart at that cycle's additions, and the holding registers
  drop the reports held since before the clear, which the counters had taken before it.

Slice s7
--------

The RTL adds one compare a queue entry and a mask of filled ways, and the slice closed as s6 did
at the flow's own stages. Sign-off then found two misses that the flow did not see:

::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: req_wdata[94]
    fail setup/func/SS: -0.001345 ns (at least 0), req_set[1] to
         u_request_queue.g_entry[3].stored[160]$_DFF_P_/D

Logic rebuilt in routing had joined four gates to the port net of ``req_wdata[94]``. The setup
path was a port budget into the request queue's payload through a hold buffer (32 ps), while the
capture register's gated clock arrives 44 ps before the register at the mean arrival that the
budget counts from. The closure stage now puts a buffer beside each input pin whose net reaches
logic (three in s7: ``req_wdata[94]``, ``rst_n``, ``scan_en``), leaves the port nets alone after
that, and stops if one is bare at its end. It also removes hold buffers with one load on paths
under 5 ps of setup slack while their hold slack stays above 20 ps (3 of 11 in s7), with the
procedure that the top's route stage uses, now in ``flow/common/hold_cells.tcl``.

Revision B's first closure on s7 then moved one clock tree buffer by 54 nm, and its ``frozen``
check holds the tree against revision A:

::

    fail clock_tree: 1 changes: clkbuf_0__09713_ (was BUFx16f_ASAP7_75t_L ... at 92.394 3.24 R0,
         is BUFx16f_ASAP7_75t_L ... at 92.448 3.24 R0)

The closure stage of both revisions now locks the 909 cells of the clock tree (found from the clk
port through buffers, inverters and clock gates) while the repair legalizes, and releases them
after. s7 was laid out again with that stage.

.. list-table::
   :header-rows: 1

   * - Slice
     - Cells
     - Setup, flow (ps)
     - Hold, flow (ps)
     - Sign-off ``slack`` and ``electrical``
   * - s7, first closure
     - 41,765
     - +0.01
     - +12.3
     - setup -1.3 ps, one bare input
   * - s7, ports buffered and hold cells recovered
     - 41,763
     - +0.35
     - +12.4
     - pass, setup +1.4 ps, hold +12.0 ps
   * - s7, clock tree locked in the closure
     - 41,763
     - +0.38
     - +12.4
     - whole run PASS, setup +1.3 ps, hold +12.0 ps (signoff-07-seventh-whole-runs)

Synthesis gave 32,365 cells (8,283 flops), placement 37,414 at 59.6% of the free area.

Revision B on s7
----------------

On s7, synthesis left the lookup stall (``fill_hold || buffer_full``) as one net with three loads
and read the pending terms again below the stall's product, so the splice moved 8 pins and the
patched netlist differed from revision B's synthesis at 275 endpoints (the copy-A macros' address
and enables). The splice now simulates the stall through its probe net where it inverts it, and
takes the gates up to three levels below the product into the region before it grows upward. It
moved 14 pins and added 55 cells and 2 registers, and both pattern sets (seeds 102 and 103)
compared equal at all 18,658 endpoints. The patch moved no cell, and its closure none either with
the clock tree locked. Revision B's slice has 41,871 cells, setup +0.22 ps and hold +12.2 ps in
the flow. Its ``frozen`` and ``equiv`` checks pass.

Top x8
------

The top was laid out from synthesis on s7's views: 56,257 synthesized cells, 117,488 after the
closure stage with taps, repeaters, hold cells, fill and decaps, setup +39.7 ps and hold +15.0 ps
at FF in the flow, no routing marker. The own checks on s7 and x8 passed scan shift (24 and 261
chains), the four-state reset at RTL and both netlists, flat timing (setup +40.4 ps at SS, hold
+12.4 ps at FF), utilization (59.6% placed, 64.7% routed) and the SLVT share (21.1% and 10.9%).
Boundary skew failed at two slices:

::

    FAIL  ss: u_slice0 boundary skew 61.5 ps (at most 60) over 2445 register pairs,
          u_slice0/u_miss_unit.miss_line[25]$_DFF_P_/QN -> u_column0.u_miss.out_data[27]$_DFF_P_/D
    FAIL  ss: u_slice1 boundary skew 62.0 ps (at most 60) over 2445 register pairs,
          u_slice1/u_miss_unit.u_evict_queue.g_ring.g_slot[0].stored[119]$_DFF_P_/QN -> ...

Both slices send to their columns too early, and their largest skew the other way was smaller,
so the top's clock targets of slices 0 and 1 move 6 ps later (``slice_clock_shift`` in
``flow/top/slice_clocks.tcl``) and the top was laid out again from its clock tree as x9.

Top x9
------

In x9 the clock pins of slices 0 and 1 arrive at 371.4 and 362.5 ps at SS (365.6 and 353.6 ps in
x8). The route stage needed its extra calls this time (12,169 markers after the first five rounds,
nearly all M7 shorts over the south slices, then 0), and the closure stage left no marker. x9 has
99,075 cells, setup +19.4 ps and hold +11.1 ps at FF in the flow.

.. list-table::
   :header-rows: 1

   * - Own check on s7 and x9
     - Result
   * - Scan shift
     - pass: 24 slice chains of up to 346 flops, 261 top chains of up to 351
   * - Four-state reset
     - pass at the RTL and both final netlists
   * - Flat timing
     - pass: setup +19.3 ps at SS, hold +11.1 ps at FF
   * - Boundary skew
     - pass: 56.5 ps at SS and 39.3 ps at FF, both at u_slice1 (62.0 and 48.4 ps in x8)
   * - Utilization and SLVT share
     - pass: 59.6% placed, 64.7% routed; SLVT 21.1% (slice) and 12.4% (top)

Top x10
-------

Sign-off of x9 passed ``slack`` (setup +4.5 ps at SS, hold +0.6 ps at FF) and failed
``electrical`` on one port:

::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: core0_rsp_ready

As in the slice, logic rebuilt in routing had joined the port's own net. The top's closure stage
now buffers such inputs just inside their pins, with the kit's delay cells counted as buffers (a
first version that counted only BUF cells buffered 612 ports whose nets reach hold cells), and
stops if one is left. x10 is x9 from the closure stage on, with that one buffer: 99,078 cells,
setup +19.4 ps and hold +11.1 ps at FF in the flow. The own checks on s7 and x10 pass as on x9
(flat timing +19.0 ps setup at SS, +11.1 ps hold at FF, boundary skew 56.5 and 39.3 ps), and
revision B's own checks on its slice inside x10 pass too (flat setup +9.3 ps, SLVT 21.0%, the 18
macros in revision A's places).

``signoff run --only slack,electrical`` on x10 passes both (42 of 42 and all electrical items):

::

    PASS  slack        42 of 42 items passed, 1379 s
    figures: period_ns=0.888 setup_slack_ns=0.00448 hold_slack_ns=0.000631

Sign-off reads 15 ps less setup and 10.5 ps less hold than the flow's own extraction, so the hold
margin at FF is thin (+0.6 ps). The top's whole run was not made: it takes about five and a half
hours, longer than was left.
