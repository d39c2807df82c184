Niter-L2 design review
======================

Before design work started, the plan was checked by working concrete cases
through it: ordinary operation, limits, errors and reset, and the area, pin and
timing budgets. Each row below is a fault that was shown with a failing case.
All but R24 are fixed in the specification, and each is covered by a testbench run
(``test=NAME``) or by a run of the flow with its record under ``runs/``. Rows
R14 to R18 came later, when the workload, placed timing and synthesis of the
built design changed its architecture, and those changes were checked in the
same way. Rows R19 to R24 come from a second reading of the plan against the
requirements. Each was run as a directed test on the built design, and four of
them were already handled there.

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
     - A store's lookup reads tags, the four ways' beat and the parity row and
       checks each valid way. The store carries the row image, so a drain is one
       write cycle a copy, and other writes to the row refresh the images.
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
     - ``test=repair_six`` on both revisions, the pipeline model's run of
       the later revision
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
     - A load is cancelled only by a tag error or an error in the beat of the
       way it hits, and the beats of invalid ways are never checked. An error
       in another valid way is answered from the first copy and queued as a
       repair read of the other copy. A store still needs the whole parity
       row, so it replays on any error in a valid way.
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
     - Open. Half stores reach the target, because store acknowledgements
       have their own bus. Eight data buses need about 560 more wires across
       the strip's worst cut (77% of its M4 and M6 tracks against 65%), a
       taller strip and more cells than the top's limit allows.
     - ``test=loads_random`` (fails, listed in the open items)

The same check found these sound: the slice's macro fit (165.8 of 176 um wide,
126 of 132 um high), the SRAM read with tag compare and way select (about
700 ps of 863 ps, an estimate on the typical-only SRAM timing view), one-way
runs along the strip (600 to 700 ps), the pin count, the port budgets and
chains of 380 flops.

The APB register file has its own run, ``test=apb``, which covers the
registers, the log, the counters and ``apb_irq``.
