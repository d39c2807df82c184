Revision B: the late change spliced into the routed slice
=========================================================

The first patch stage (``runs/eco-01-revision-b-patch.rst``) compared revision A's routed netlist
with a new synthesis of the changed RTL and corrected it in rounds on random patterns. It added 506
cells, missed setup by 345 ps and was not equivalent. This record replaces it with the usual way of
a functional ECO: the change is written once as logic between nets that revision A already has,
synthesized alone, and spliced in at those nets.

Method
------

``eco/repair_priority.sv`` holds what revision B adds (Niter-L2 specification, Late change), in
terms of revision A's nets: the count of outstanding repairs from the repair queue's registers, the
two write registers' held repairs, the two new registers ``repair_first`` of each copy, the
cycle's ``repair_ahead``, and the one-cycle fall of ``req_ready`` and its copy ``ready_held``.
Synthesis maps it alone (``tools/synth_change.tcl``) to budgets read from revision A's routed
timing (``eco/repair_priority.sdc``): 54 cells.

``eco/splice.json`` names each port's net. Register outputs and inputs are found by name. The
conditions that revision A computes in unnamed gates (each copy's ``write_now``, ``fill_load``,
each copy's ``repair_valid``, and the lookup stall ``fill_hold || buffer_full``) are found by
``scripts/eco_splice.py``: the probe netlist (revision A's RTL with those conditions brought out to
ports by ``eco/probe.patch``, synthesized as the slice) and revision A's final netlist are
simulated from the same values at every register, macro output and port, and a net whose value
equals the probe port's on 4,096 patterns of one seed and again on another is taken. Two of the
seven were found only as complements (``write_now`` of copy b, and the stall), which cost one
inverter and nothing respectively.

Revision A holds a copy's lookups while ``pending_x && stall``, and synthesis folded that term
into the 16 gates that select each queue entry's copy, so there is no net to OR the new register
into. The splice moves the three terms in those gates instead: every pin on the stall's nets goes to
``stall || repair_first_a || repair_first_b``, and every pin on copy x's pending nets goes to
``pending_x && (stall || repair_first_x)``, whose product is revision B's hold. 35 pins moved.

Before anything is placed, the script applies the patch to its model of the netlist and compares
all 18,658 endpoints with the changed RTL's synthesis on two more pattern sets: none differs.

Runs
----

All on slice run s6's closed routed database (``make eco-slice``, commit of this record).

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Setup at SS after the patch stage
     - After closure, final
   * - 1
     - change synthesized for area, each new cell at the centre of what it connects to (4 passes)
     - -429.8 ps
     - stopped
   * - 2
     - budgets for the change's synthesis (``eco/repair_priority.sdc``)
     - -243.3 ps
     - -226.8 ps
   * - 3
     - nets of the late paths weighted 8 in the placement, 30 passes
     - -51.7 ps
     - -7.8 ps (revision A: -7.8 ps)

In try 1 the stall path gained 125 ps through two new x1 gates, and the new register's path took
``write_now`` of copy b through five weak gates with slews up to 270 ps. In try 2 the stall path
gained one AOI21 (33 ps), but the late path still ran from the write registers (y = 40 um) up to
the count beside the repair queue (y = 75 to 115 um) and back, since every cell sat at the mean of
all its pins. Weighting the nets that carry ``write_now``, ``repair_valid`` and ``req_ready``'s next
state keeps the cells of the late paths near those nets and the new registers; the count's three
early compares take the long wires.

Try 3 (final)
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision B
     - Limit
   * - cells added, removed, resized, moved; nets routed again (sign-off ``frozen``)
     - 62, 0, 26, 33; 617
     - at most 150 added and 300 moved
   * - frozen ports, clock tree, pins, pin order, outline
     - pass; the clock tree's only changes are the two new registers, listed with their reason
     -
   * - equivalence of the final netlist with the changed RTL's synthesis (sign-off ``equiv``)
     - pass (6 of 6 items)
     -
   * - setup at SS, hold at FF (flow, final)
     - -7.8 ps, +10.1 ps
     - revision A -7.8 ps, +10.1 ps (+2.9 ps at sign-off)
   * - macros' places against revision A (``make eco-checks``)
     - 18 of 18 unchanged
     -

The new registers joined the ungated clock leaves of ``u_store_buffer.waiting[2]`` and
``older[16]`` beside them, and were stitched into those registers' scan chains.
