Top: registered column handshake and fill path
==============================================

After the request match got its own cycle, the worst top paths at placement were the north
slices' response handshake and the memory channel's fill path:

::

    u_slice4/rsp_valid        -> u_slice4/rsp_ready     ~300 um round trip   -341 ps
    fill ready path           -> mem_fill_ready                              -229 ps
    u_memory.u_fill.fill_data -> u_slice4/fill_data      657 um              -162 ps

A north slice's pins sit 149 um above its south neighbour's, so its rsp_valid ran down over the
south slice on M7 to the column arbiter in the strip and its rsp_ready ran back up in the same
cycle. The fill data ran from the memory pins at the east end to the west columns in one cycle.

Fix
---

Each slice's response now waits in one register below its column, and the column decides a
cycle ahead which response leaves, so rsp_ready is a flop and no path returns across the slice.
The latency is unchanged (column register at edge 7, port register at edge 8). Fills pass a
two-beat skid at the memory pins, whose ready is a flop, and a registered router stage; a fill
takes one cycle longer, which no requirement limits. The order between ports in the first match
round is registered from the next pointers. Two store-data slots per port were given back to pay
for the new registers.

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesized cells
     - Flops
     - Placed WNS (ps)
     - Placed TNS (ns)
     - Global-route WNS (ps)
     - Strip cut
   * - before
     - 52,160
     - 19,644
     - -341
     - -11.7
     - -336
     - 61.1%
   * - after
     - 52,300
     - 19,422
     - +11.2
     - 0
     - -70
     - 60.2%

Left at global route: the grant registers to slices 3 and 7 (470 to 617 um, -70 ps), the column's
bus select to the port response registers (300 um, -67 ps), the evict skid's ready to its data
(-50 ps) and fill_valid into u_slice0 (-36 ps). These are for the clock-tree and routing stages,
which are not run yet. The testbench passes all 12 runs on this RTL, with 3.977 requests a cycle
on the workload run and a 9-cycle load hit.
