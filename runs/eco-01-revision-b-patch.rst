Revision B: the functional patch of the routed slice
====================================================

Revision B (the late change to the repair priority, Niter-L2 specification, Late change) is made
by a script on revision A's closed routed slice (``build/l2_slice/eco.odb``, slice run s6). The
patched RTL is synthesized with revision A's script; ``scripts/eco_patch.py`` compares that
netlist with revision A's final netlist and writes the patch, and ``flow/slice/patch.tcl``
applies it, places the new cells, routes the touched nets and writes the database from which
revision A's closure, fill, GDS and view stages continue (``make eco-slice``).

Finding the patch
-----------------

Synthesis rebuilds the whole netlist, so the two netlists share register names and little else.
The script simulates both on 4,096 random patterns, a quarter of them with each value equally
likely and the rest biased to 1 or to 0 so that conditions of many terms come true, from the same
values at every register, macro output and port, with ``scan_en`` held at 0. An endpoint
(register input, macro input or output port) whose value differs has changed function.

.. list-table::
   :header-rows: 1

   * - Try
     - Method
     - Endpoints changed
     - Cells added
   * - 1, a made-up change of one flop in the issue logic
     - copy each changed endpoint's cone of the new netlist down to nets that revision A has
     - 405
     - 865
   * - 2, first patch of revision B
     - the same
     - 549
     - 1,441
   * - 3
     - inner nets first: one routed net whose replacement fixes most endpoints, then cones
     - 549
     - 1,146
   * - 4
     - in rounds, the change that fixes most wrong endpoint bits for each new cell, with one
       gate between the routed net and a net of the new netlist where that is cheaper
     - 549
     - 171 and 2 registers
   * - 5, with the count of registers only (below)
     - the same, and for an endpoint left over, one gate with two joined nets of the new netlist
     - 529
     - see below

The changed endpoints are mostly the lookup's captured request (``u_check.compare_request``) and
the SRAM addresses, which follow which request issues. A handful of inner nets carry the change:
the issue conditions of the queue entries and the copy holds. In try 4 the largest steps were a
net with 4 loads that set 108 endpoints right for 7 new cells, and one with 2 loads that set 114
right for 13.

Timing of the first patch
-------------------------

Applied and routed (no routing marker, no cell of revision A moved), try 4 missed setup by 560 ps:

::

    u_response_queue.g_shift.g_entry[2].stored_valid (clk to output 102 ps) -> INVx4 -> rebuffer
      -> 14 new cells of the count and its compare -> u_issue_a.repair_first/D          -560.4 ps

The RTL counted the write registers that keep a repair past the cycle, and whether a register
writes in the cycle waits on the lookup's choice, so the ten-input count and its compare came
after that choice. The count now takes the registers that hold a repair, and the cycle's writes
only choose among its compares with six, seven and eight at the end (``eco/rtl.patch``, as committed
in 5118b13). ``crowded`` is the same in every cycle, because a register that writes its repair holds
one.

Revision B's slice with the count of registers only
---------------------------------------------------

On that patched RTL, 529 endpoints change. The rounds fix 527 of them, on the
patterns that they were found from, with 25 inner nets and about 30 cells. ``req_ready`` and its
copy ``ready_held`` are left: they fall in the cycle after a repair is written ahead, and the
condition "this copy writes a repair now" has no single net in revision A, while the patterns
hold only two or three cases of it. Their cones are copied from the new netlist, about 470
cells. The patched slice then went through revision A's closure, fill, GDS and view stages with
no routing marker and no cell of revision A moved.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision B
     - Limit or revision A
   * - cells added, removed, moved (``signoff run ... --only frozen``)
     - 506, 27, 0
     - at most 150 added and 300 moved
   * - setup at SS, hold at FF (flow, final)
     - -345.4 ps, +10.2 ps
     - -7.8 ps, +10.1 ps (s6, +2.9 ps at sign-off)
   * - equivalence with the new netlist (``--only equiv``)
     - fails: 4,923 of 8,285 registers' next states and 180 of 1,494 macro inputs differ
     - proved

The worst setup path runs from ``u_issue_a.repair_first`` through six corrections in series on
revision A's issue path into ``u_issue_b.entry_tag_word[6]``: the rounds placed their gates where
they fixed most bits, not where the path had time.

The equivalence failure is the script's. Simulated again from another seed, the patched netlist
and the new netlist differ at 420 endpoints. Each correction was chosen to agree with the new
netlist only on the patterns where the routed net's value is seen at a wrong endpoint, and it was
accepted when it lowered the count of wrong bits on the same 4,096 patterns, so it can fit those
patterns and miss the function. Revision B is therefore not built: the next steps are to accept a
correction only where it also lowers the wrong bits on an independent set of patterns and a proof
of its net holds, to prefer corrections next to registers, and to find the repair-written
condition of ``req_ready`` from revision A's write enables. The ``[frozen]`` table of
``signoff/l2_slice_eco.toml`` must also list the two new registers under ``clock_tree`` and the
dead cells that the patch removes under ``placement``, each with its reason.
