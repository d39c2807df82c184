Niter-L2 design review
======================

Before design work started, the plan was checked by working concrete cases
through it: ordinary operation, limits, errors and reset, and the area, pin and
timing budgets. Each row below is a fault that was shown with a failing case.
Every row is fixed in the specification, and each is covered by a testbench run
(``test=NAME``) or by a run of the flow with its record under ``runs/``. Rows
R14 to R18 came later, when the workload, placed timing and synthesis of the
built design changed its architecture, and those changes were checked in the
same way. Rows R19 to R24 come from a second reading of the plan against the
requirements. Each was run as a directed test on the built design, and four of
them were already handled there. Rows R25 to R31 come from working cases through
the plan of the 8x4 response crossbar (R24) once its RTL was written. R25 and R27
are judged by the top's layout, and R26 stays open with its measured figure.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A store to line M misses and takes way 2. A load to another beat of M
       one cycle later misses again, picks way 2 again, and its fill
       overwrites the answered store. Two lines of one set, and a store that
       hits a chosen victim, fail the same way.
     - high
     - Requests are matched by line against open misses and wait for the
       fill. A miss reserves its victim and updates the pseudo-LRU when it is
       allocated, ways held by open misses are not chosen, and a hit on a way
       being evicted waits.
     - ``test=misses``, ``test=meet``, the pipeline model
   * - R2
     - Partial stores to bytes 0 to 3 and 4 to 7 of one beat, one cycle
       apart. The second merges into the old beat from its own lookup while
       the first is still buffered, and the first store's bytes are lost.
     - high
     - A store merges into the youngest store-buffer entry of its beat, or
       else into the beat from its lookup.
     - ``test=partial``, the reference model, the pipeline model
   * - R3
     - Loads from slices 0 and 7 reach their response registers together for
       one port. The port takes one, and the next load of slice 7 overwrites
       the other.
     - high
     - Each slice has a 4-entry response queue and issues a lookup only when
       the queue can hold all responses in flight.
     - ``test=meet`` (four ports reading two slices with ``rsp_ready``
       toggling)
   * - R4
     - Two ports send to slice 3 in one cycle. The loser cannot be held,
       because the grant is made 580 um away and ready must reach the pin
       within 510 ps. With one register a port, random targets give 3.27
       requests a cycle against 4.
     - high
     - Each port has a 4-entry request buffer, sent out of order across slices
       and in order to one slice. A central arbiter matches buffered requests
       to slices one stage ahead of the payload, with ready from registered
       occupancy. R15 and R17 later moved the buffers to the centre.
     - ``test=workload``, requests a cycle at least 3.96
   * - R5
     - A grant from column 3 to port 0 and back takes about 878 ps against
       863 ps, and a held response from slice 7 to port 0 about 940 ps. A
       repeater register cannot sit inside such a loop.
     - high
     - No flow control crosses the strip and returns in one cycle. Grants,
       readies and credits are registered, and queues cover what is still in
       flight. A load hit took 8 cycles of the 9 allowed, and takes 9 since
       R15.
     - ``test=latency`` (load-hit cycles at most 9),
       ``runs/top-01-placed-timing``
   * - R6
     - Each store read the parity row and wrote it a cycle later, two cycles of
       each copy's parity macro. Full-beat stores at half a request a slice a
       cycle then need 1.25 cycles of work a copy a cycle, and the block
       settles near 3.2 requests a cycle.
     - high
     - A store's lookup reads tags, the four ways' beat and the parity row, and
       checks the tags and the beat of every valid way and of every way whose
       fill has already written that beat. The store carries the row image, so
       a drain is one write cycle a copy, and other writes to the row refresh
       the images.
     - ``test=workload`` (store-heavy mix), ``test=partial`` (burst as deep as
       the store buffer), the pipeline model (row images)
   * - R7
     - At the cut between columns 1 and 2 the buses need about 2,800 horizontal
       wires against 2,551 M4 and M6 tracks in a 70 um strip, and over a slice
       the top has only vertical M7.
     - high
     - Each column shares one response, one miss and one evict bus between its
       two slices. The strip is 85 um, so the worst cut uses at most 65% of its
       tracks, and the top is about 745 by 365 um (752.9 by 382.3 um as
       built).
     - ``runs/top-01-placed-timing`` (strip cut at global route)
   * - R8
     - Load L to beat X finds an error in copy A. A younger store S to X
       drains into copy A before L's replay reads copy B, and the repair then
       writes the old data over S with good parity.
     - high
     - While a load waits for its replay, no younger store drains to its beat.
       A repair is dropped when it is queued, or later, if a store-buffer
       entry, a store in flight or a fill covers its beat.
     - ``test=errors`` (store to the beat one cycle after the error), both
       Murphi models
   * - R9
     - A tag repair for way 2 waits while a miss refills way 2 with another
       line. The repair then writes the old tag into copy A as valid, and a
       later load returns the wrong line without an error.
     - high
     - Repairs are keyed by copy, set, way and beat. A tag repair is dropped
       on any write to its tag entry, matched at the macro write ports.
     - ``test=tag_error``, both Murphi models
   * - R10
     - ``rst_n`` alone during traffic. A fill requested before the reset
       arrives after it under a reused miss tag, tags stay valid over cleared
       state, and an answered store written into one copy only leaves the
       copies different.
     - high
     - The memory agent is reset with ``rst_n``. After the reset each slice
       writes zero tags into all sets of both copies while its ready is low.
       Dirty data is lost, and the specification says so.
     - ``test=core_reset`` (mid-traffic, request in the first cycle after
       ready returns)
   * - R11
     - With a toggle handshake, ``rst_n`` alone clears the core side's seen
       toggle and a completed APB write is performed again. ``presetn`` alone
       loses an access that then completes without an error.
     - high
     - During either reset the other side's expected toggle follows the
       synchronized value it sees, and an access open when a reset starts
       does not complete without an error.
     - ``test=apb_reset``, ``test=core_reset``
   * - R12
     - Under the late change a repair gets one cycle ahead of reads, but a
       read-then-write parity update needs two, so the repair never ends. With
       credits there is also no ready to deassert.
     - medium
     - A repair entry carries its parity row, so a repair write is one cycle a
       copy. The slice's ready is registered, and the late change deasserts it
       for one cycle.
     - ``test=meet,repair_depth`` on both revisions (``repair_six`` stays
       below six outstanding repairs), the pipeline model's run of the later
       revision
   * - R13
     - Feeding the top at single points on a 40 um pitch scales to 2.8 to
       3.6% drop at 2.6 W/mm2, against the top's 2.0% share.
     - medium
     - Each bump is modelled as the feed points under its 16 um pad, and the
       top grid is analysed with the slices' power once the slice has a routed
       run.
     - ``make top-ir`` and the slice's whole sign-off run. The split is not
       met yet: the slice drops 1.45% against 1.0% and the top 1.99% against
       2.0% (an estimate at activity 0.1).

   * - R14
     - With half of the requests stores at random slices, one response bus a
       column carries the loads and the store responses of both slices, and
       the block settles near 3.5 requests a cycle against 3.96.
     - high
     - Each column has a narrow acknowledgement bus for store responses
       beside its data bus, and the slice tells which bus its next response
       needs.
     - ``test=workload``
   * - R15
     - The grant loop from a port to the arbiter at the centre and back, with
       the match in the same cycle, takes about 1.5 ns against 863 ps.
     - high
     - Requests wait in buffers at the centre of the strip, and the match of
       buffered requests to slices gets a cycle of its own from registered
       state. This uses the ninth cycle of the load hit that the plan held in
       reserve.
     - ``runs/top-01-placed-timing``, ``test=latency`` (``FIGURE
       load_hit_cycles``)
   * - R16
     - The slice's ready is registered again at the centre, so two requests
       can still arrive after it falls. With four request-queue entries the
       slice holds ready low too often, and the workload reaches 3.90
       requests a cycle.
     - medium
     - The slice's request queue has six entries.
     - ``test=workload``
   * - R17
     - The plan sized the top at about 5,000 flops. Credit loops of 3 to 4
       cycles need 12 centre entries a port and 2 response slots a port and
       column to reach 3.96 requests a cycle, which gives about 19,600 flops
       and 52,000 cells.
     - medium
     - Accepted. The top stays within its limit of 54,000 synthesized cells.
     - the top's synthesis, recorded in ``runs/top-01-placed-timing``
   * - R18
     - A north slice's ``rsp_valid`` runs down over its south neighbour to the
       column arbiter in the strip, and ``rsp_ready`` runs back up in the same
       cycle: about 300 um of wire and 862 ps against 863 ps, placed at -341 ps.
     - high
     - Each slice's response waits in a register of its own below the column,
       and the column decides a cycle ahead which response leaves, so
       ``rsp_ready`` is a flop. The load hit keeps its 9 cycles.
     - ``runs/top-02-registered-strip``, ``test=latency``, ``test=meet``
   * - R19
     - Copy A has a bad beat in way 3 and copy B one in way 1. A load that
       hits way 0, good in both copies, is cancelled by the error in A, and
       the replay from B is cancelled again, so it ends with ``err`` = 1.
       With random SRAM contents at power-up, every way of a row carries
       parity errors until it is written.
     - high
     - Every lookup checks the four tags, and the beat of every valid way and
       of every way whose fill has already written that beat. A load is
       cancelled only by a tag error or an error in the beat of the way it
       hits. An error in another way is answered from the first copy and queued
       as a repair read of the other copy. A store still needs the whole parity
       row, so it replays on any error that its lookup finds.
     - ``test=two_way_errors``, ``test=power_up_parity`` (with
       ``+sram_random``), the reference model
   * - R20
     - A store to clean line X hits and is answered. Loads move the
       pseudo-LRU to X's way and a miss takes it as victim while the store is
       still buffered, so the store is lost or written into the new line.
     - high
     - Already in the design: an eviction starts only when no store-buffer
       entry holds the victim's set and way, so the evict reads the line
       after the store is in both copies, and a later store to the way waits
       for the fill.
     - ``test=victim_store``
   * - R21
     - A dirty evict of X waits in the top while a later miss of X reaches
       the memory channel first and fetches stale data.
     - high
     - Already in the design: the slice offers no miss while it holds evict
       beats, and the column gives a miss ready only when every evict beat of
       that slice has transferred at ``mem_evict``.
     - ``test=evict_order``
   * - R22
     - A store drains into copy B only while copy A is busy. A second store
       to another way of that row takes its parity byte from A, so B is
       written with an old parity byte, and a later replay from B fails.
     - high
     - Already in the design: the row image is the lookup row with the
       youngest buffered byte of each way laid over it, each copy drains
       oldest first, and a store always takes a new entry with the whole
       merged beat.
     - ``test=drain_copies``
   * - R23
     - A buffered store drains and leaves between a second store's lookup and
       its merge, so the second store merges into the old beat and erases the
       first store's bytes.
     - high
     - Already in the design: the merge base is searched in the compare
       stage, after the read, and a load cannot issue while a lookup of its
       set is in flight.
     - ``test=drain_merge``
   * - R24
     - Loads with addresses spread at random over the slices load each
       column's response bus to 100%, so the column queues fill and the block
       reaches about 3.6 loads a cycle, not four.
     - high
     - The response crossbar is 8x4. Each slice's response register drives
       a bus of its own with a valid for each port, and each port keeps two
       slots for each slice and takes one response a cycle in turn. About 580
       more wires across the worst cut take the strip from 85 to 110 um, and
       the top is planned at about 57,000 cells.
     - ``test=loads_random``, the workload's loads-alone window (``FIGURE
       requests_per_cycle_loads``), ``test=latency``
   * - R25
     - The response of slice 7, in its register below column 3, goes straight
       into the response register of port 0, about 550 um away, at edge 8 of
       the load hit. After the run along the strip (600 to 700 ps of 863 ps),
       the same cycle holds the turn among 12 sources on valids that arrive
       with the data, its fan-out to 135 select bits and the 8:1 select. The
       boundary timing table had no row for this path, and the load hit has no
       cycle in which a register could be added.
     - high
     - The path has a row in the boundary timing table (680 ps along the
       strip, 183 ps at the port) and is kept as built. If it misses, an
       arrival goes straight into the port register only when it is the port's
       only candidate, and arrivals that compete go into their slots, where
       the turn works from registers.
     - placement and global route of top run x1; ``test=latency``,
       ``loads_random`` and ``test=workload`` again if the fallback is taken
   * - R26
     - The four ports send full-beat stores alone to random slices. Each
       column's acknowledgement bus then carries on average one store response
       a cycle for its two slices, which is all that it can carry, so every
       cycle in which it stands idle is lost.
     - medium
     - Open. Stores alone reach 3.629 requests a cycle against 3.96. Sending
       store responses on the slice's own bus into its data slots would remove
       the column acknowledgement buses, the 8 acknowledgement slots at each
       port and 56 wires from the worst cut (2,496 left), and cut the turn to 8
       sources. It is not taken in this revision, because the top layout with
       the crossbar (top run x1) is built from the present RTL.
     - ``test=stores_random`` with seed 10 (``FIGURE
       store_requests_per_cycle`` 3.629 in the four-state simulator, 3.558
       in Verilator; 3.574 to 3.592 with seeds 1, 2, 3 and 11)
   * - R27
     - At an M7 strap column between columns 1 and 2, the supply via stacks
       take about 28% of the M4 and M6 tracks. The 85 um strip's worst cut
       used 79.3% of the tracks that they leave free, above 65%, and the
       110 um strip is sized at the same ratio to all tracks.
     - medium
     - The strip stays at 110 um. The 85 um strip routed at that ratio with
       no overflow and no DRC violation (top t9), at 61.1% of all M4 and M6
       tracks. The 110.16 um strip has 4,016 tracks for 2,552 wires, 63.5%
       against the 85 um strip's 64% by the same estimate. Holding the free
       tracks to 65% would need about 150 um of strip.
     - top global route with no overflow (top run x1)
   * - R28
     - The plan still gave the top as 752.87 by 382.86 um in the slice's
       floorplan. The outline joins the limits at RTL freeze, so a stale
       figure could be the one that is locked. The loads-alone target and the
       result of ``loads_random`` had the same fault and were corrected when
       their runs were made.
     - low
     - The slice's floorplan gives 752.87 by 407.97 um (307,148 um2), 3.662
       is given as the result of one data bus a column, and loads alone are
       given as 3.999 from ``test=workload`` with seed 1.
     - floorplan of top run x1 (752.868 by 407.970 um, strip 110.16 um)
   * - R29
     - The plan put the top at about 57,000 cells, but its own terms on the
       earlier 52,000 give about 58,600, and its 2,700 cells of selects are
       low. The four new 2:1 head selects at each port take 4 x 4 x 135 =
       2,160 cells alone, and widening four 135-bit selects from 4 to 8
       sources takes about 1,080 more.
     - low
     - The plan counts the added cells term by term (about 7,100, so about
       57,000 from the 49,915 synthesized without the crossbar). It also
       states that the top is then more than three times the 18,000 cells of
       the requirements, and the block about 317,000 synthesized cells
       against the 210,000 placed cells that they give.
     - synthesis of top run x1: 58,001 cells and 23,918 flops, within
       114,000
   * - R30
     - Port 0 holds ``core0_rsp_ready`` at 0 while slice 3 has more loads for
       it than port 0's register and slice 3's two slots hold. Slice 3's next
       response for port 0 waits in its single response register, so a later
       load from port 1 to slice 3 gets no response until port 0 takes
       responses again. The interface said only that every slice has its own
       response path to every port.
     - low
     - The interface states that a slice sends its responses for all ports in
       order through one register, so that a port that holds ``rsp_ready`` at
       0 can hold back other ports' responses from the same slice, and the
       meetings table has the case. The hold ends when the port takes
       responses again.
     - ``crossbar`` (other ports go on while the held port's responses fit
       its slots); no run holds a slice's responses beyond the slots
   * - R31
     - The interface gives a fixed turn among 12 sources at a port, a bound of
       11 and a worked example with ``rsp_ready`` held at 0, but the reference
       model accepts any order of a port's responses, and no run checked the
       turn or the bound.
     - low
     - The testbench's monitor checks the turn and the bound of 11 at every
       port once a test has let the port's responses settle in its slots.
     - ``crossbar``, in the run ``test=random,crossbar`` with seed 11: each
       port holds ``rsp_ready`` at 0 until all eight slices hold a load
       response for it, and the responses must leave in slice order
   * - R32
     - Each port loads at full rate from a slice of its own, and two of those
       slices share a column. The crossbar was to let the two slices of a
       column answer two ports in every cycle, but the block settles at 2.93
       requests a cycle against 3.96.
     - high
     - Open, cause found. ``column_pairs`` loads from four lines a slice, one in each of four
       sets, and the slice's request queue holds a lookup while another of its set is in flight.
       A fresh entry judges that hazard on the compare and check stages as they stand, three
       cycles after the issue, as the plan says. A waiting entry reads ``saved_hazard``, which is
       loaded from ``next_hazard`` a cycle early and still counts a check-stage lookup that leaves
       at that edge, so it waits four cycles. With the ready loop's three registers the queue
       holds only three entries at full rate, and over four sets a cycle model of the queue gives
       0.76 loads a cycle against 0.91 with the plan's three cycles. In the simulator a candidate
       change in the slice alone (``next_hazard`` keeps the check-stage term only when that lookup
       returns, allocates a miss or a store-buffer entry) raises ``column_pairs`` from 2.93 to
       3.49, and with a 12-entry queue to 3.995; the sign-off bench passes with it, loads alone
       stay at 3.99 and the load hit at 9 cycles. It changes the frozen slice, so the slice, its
       layout and revision B's splice must be made again; its timing is not checked.
     - ``column_pairs`` with seed 11, kept out of the sign-off list while it
       fails (``signoff/pending``)

The same check found these sound: the slice's macro fit (165.8 of 176 um wide,
126 of 132 um high), the SRAM read with tag compare and way select (about
700 ps of 863 ps, an estimate on the typical-only SRAM timing view), one-way
runs along the strip (600 to 700 ps), the pin count, the port budgets and
chains of 380 flops.

The APB register file has its own run, ``test=apb``, which covers the
registers, the log, the counters and ``apb_irq``.
