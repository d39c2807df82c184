Niter-L2 specification
======================

Niter-L2 is the second-level cache of one four-core cluster in a fault-tolerant
transaction server processor. It holds 128 KB of data in eight slices, and each
slice keeps every line twice, in copy A and copy B. A load reads one copy. When
that copy shows a parity error, the load is executed again from the other copy
and the bad copy is rewritten from the good one, so a single upset costs a
replay rather than a machine check. The block is built in ASAP7 for 1.125 GHz at
the slow corner, as one slice partition placed eight times under a top level.

Three ideas come from the PA-8500 processor paper. The tags are duplicated and
protected by parity, and the copy without an error supplies the address and the
state (section 2.5). Errors are detected beside the hit path, and the access is
executed again once the line has been put right (section 2.5). Four ways are
read together, from single-port arrays with separately addressable tags
(section 2.2).

What the requesters, the memory agent and software see is given in the Niter-L2
interface. This specification covers how the block is built.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Requirement
     - Plan
   * - Core clock at SS, 0.63 V, 100 C
     - 1.125 GHz (888 ps)
     - 888 ps, hold also at FF
   * - APB clock, scan shift
     - 100 MHz
     - 10 ns, asynchronous to clk
   * - Load hit at the requester port
     - within 9 cycles
     - 8 cycles
   * - Sustained requests across slices
     - 4 a cycle
     - at least 3.96 a cycle, random slice targets
   * - Slice size
     - about 24,000 cells, 18 SRAMs
     - 6 store-buffer entries (6 to 12 allowed)
   * - Top size of its own
     - about 18,000 cells
     - checked at each synthesis
   * - Scan chains
     - at most 400 flops
     - at most 380 flops before the late change
   * - SLVT share at each level
     - at most 35% of cells
     - LVT as the main flavour
   * - Static IR drop per rail
     - 3%
     - 1.0% slice, 2.0% top
   * - Channels between partitions
     - at most 12 um
     - 10 um

The first synthesis of the slice, with 8 store-buffer entries, gave 32,867 cells
and 8,169 flops against the planned 24,000 cells. The store buffer and the
repair queue held 1,688 flops each and the request queue 1,373. The store buffer
was therefore set to 6 entries, the lowest value that the architects accept.


Units
-----

Slice
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Contents
   * - Request queue
     - 4 entries, one request a cycle. Requests stay in order and are issued
       from the oldest.
   * - Issue (one per copy)
     - Chooses for each copy and cycle what the macros do: a lookup, a fill
       write, a store-buffer drain, a repair write or an evict read. Drives
       address, enable, write enable and write data from registers beside the
       data macros.
   * - Lookup (one per copy)
     - 25-bit compare of the four tags with valid, and the 4:1 select of the
       beat and its parity byte, into the compare register.
   * - Check
     - Parity of the four tags and of each valid way's beat, one stage after
       the select. Cancels a request for a replay or a wait.
   * - Store buffer
     - 6 entries. Each holds a merged beat, its way and address, and a parity
       row image for each copy.
   * - Repair queue
     - 8 entries. Each holds the copy, set, way and beat (or tag) to rewrite,
       the good data or tag, and the row image of its copy.
   * - Miss unit
     - 4 miss entries, victim choice, evict readout and fill write.
   * - Pseudo-LRU
     - 3 bits for each set.
   * - Response queue
     - 4 entries. A lookup issues only when the queue can hold every response
       in flight.
   * - Reset walk
     - Writes zero tags into the 64 sets of both copies after reset.

Top
~~~

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Unit
     - Contents
     - Placement
   * - Request port (one per port)
     - 4-entry request buffer, sent out of order across slices and in order
       to one slice. Ready from registered occupancy.
     - strip, at the port's pins
   * - Request arbiter
     - Matches buffered requests to slices, at most one a cycle for each port
       and each slice, only to slices whose ready is 1.
     - strip, centre
   * - Column (one per column)
     - Response arbiter between the two slices of the column, one data bus
       and one store-acknowledge bus. Reset register of each slice.
     - strip, below the column
   * - Response port (one per port)
     - Response buffer under credits and the port response register.
     - strip, at the port's pins
   * - Memory channel
     - Miss arbiter, fill router by tag, evict arbiter that keeps a grant for
       the four beats of a line. One miss and one evict bus per column.
     - strip, at the memory pins
   * - APB port and registers
     - APB registers on pclk, the toggle handshake, core-domain registers,
       error log, counters and injection.
     - strip, at the APB pins
   * - Reset control
     - Reset synchronizers for rst_n and presetn.
     - beside the clock and reset pins


Slice operation
---------------

Macros of a copy
~~~~~~~~~~~~~~~~

Each copy has four 256x128 data macros (one per way, one beat per row), one
256x32 parity macro and four 64x28 tag macros. A parity row holds the parity
bytes of all four ways for one set and beat. The macros have one port, read
before write, and no write mask. A lookup therefore reads the four tags, the
four ways' beat and the parity row of its set and beat, exactly as a load does,
and every write into a parity row writes all four bytes from an image.

A lookup reads copy A when ``set[0]`` is 0 and copy B when it is 1, so that
consecutive sets spread the reads over both copies. Stores and fills write both
copies. A load hit passes the registers listed in the Niter-L2 interface,
section Load-hit timing. Its read with tag compare and way select fits one
cycle, about 700 ps of the 863 ps left after uncertainty. That figure is an
estimate, because it rests on the typical-only SRAM timing view (218 ps from
clock to read data).

Issue
~~~~~

Each copy does one of these a cycle, in this order of priority:

#. a fill write (a fill writes both copies of a beat in the same cycle),
#. the lookup of the oldest waiting request, if it may issue,
#. an evict read of a victim beat,
#. a drain of the oldest store-buffer entry not yet written into this copy,
#. a repair write into this copy.

A request does not issue while:

* its line has an open miss entry, or is held in a way chosen as a victim,
* it is a load and a store to its beat is in the store buffer or in the lookup
  pipeline,
* it is a store and the store buffer cannot take it and every store already in
  the lookup pipeline,
* the response queue cannot take every response in flight.

Store buffer
~~~~~~~~~~~~

A store is answered once it has entered the store buffer at the check stage. It
merges its enabled bytes into the youngest entry of the same beat, or else into
the beat from its own lookup. A store that misses allocates its line and waits in
the store buffer until the fill has been written. Its entry then takes the
filled beat under its own bytes, even when the store covers the whole beat.

Each copy drains on its own, oldest entry first, in cycles in which that copy
has no lookup or fill. A drain writes the data, the whole parity row and the tag
entry (valid and dirty) in one cycle. An entry leaves when both copies have been
written and no store to the same row is in the lookup pipeline, so a store in
flight always finds the entries that it must merge with.

Because the copies drain at different times, a parity row can differ between
them for a while. Each entry therefore keeps a row image for each copy. A new
entry copies both images from the youngest older entry of the same row, or else
takes both from its own lookup. A write into a row of one copy updates that
copy's image in every entry and in every store in the lookup pipeline that holds
the row.

Misses
~~~~~~

A request that misses allocates a miss entry if one is free and a victim way can
be chosen. The victim is an invalid way if there is one, else the pseudo-LRU
choice, but never a way that an open miss entry holds or that has store-buffer
entries. The pseudo-LRU state is updated at allocation. A dirty victim is read out
and sent as four evict beats, and the miss is sent only after the memory agent
has taken the last of them. A load that misses waits for the fill and is then executed again.

A request whose line was filled after its lookup, or whose line gained an open
miss entry after its lookup, is cancelled and executed again, because its hit or
miss result is stale.

Errors, replay and repair
~~~~~~~~~~~~~~~~~~~~~~~~~

When the check stage finds an error, the request is cancelled and executed
again from the other copy. All younger requests in the lookup pipeline are
cancelled with it and issue again in order behind it, which keeps the order of
requests to one beat through a replay. The other copy's tags give the address
and state and its data the beat. The replay's read also takes the good tag, or
the good beat and row, for the repair.

The repair enters the repair queue when the replay completes, unless a
store-buffer entry or a store in the lookup pipeline covers its target, or the
queue is full. A later lookup then finds the error again. A data repair is
dropped, in the queue or still in the pipeline, when a store to the same row
enters the store buffer or a drain or a fill writes the row. A tag repair is dropped when a store to its line enters the
store buffer or when anything writes its tag entry. The matches against a store
are made where it enters the request queue and the store buffer, and the matches
against writes at the macro write ports. The match of an arriving store against
the repair queue is one of the two paths fixed at one cycle.

In the base revision a repair write waits for a cycle in which its copy has no
read. A repair write is one cycle, because the entry carries its row.

Reset walk
~~~~~~~~~~

After the slice's reset input is released, the walk writes a zero tag entry into
each way of both copies, one set a cycle, 64 cycles in all. A zero entry has
correct parity and is invalid. req_ready and fill_ready stay 0 until the walk
has ended.


Model checking
--------------

The replay and repair rules were checked in two Murphi models before the slice
RTL was final. You run them with ``make model``, which also runs the Python
reference model's self-test. Each verifier is compiled from the model checker's
C output with ``-O2 -mcx16`` and runs on two threads. The whole target takes
about five minutes, half of it in the C compiler.

.. list-table::
   :header-rows: 1
   :widths: 22 48 15 15

   * - Run
     - Size
     - States
     - Time
   * - Messages
     - one beat in two copies, two ports, three requests, two upsets, two
       entries in each queue, two byte lanes
     - 586,513
     - 8 s
   * - Pipeline
     - one set, two ways, three lines of one beat, three requests, one upset,
       four request-queue entries, two store-buffer, repair and miss entries
     - 1,035,630
     - 125 s
   * - Pipeline, two upsets
     - as above with two lines, two requests and two upsets
     - 141,214
     - 14 s
   * - Pipeline, later revision
     - as above with two lines, repairs ahead of lookups
     - 245,581
     - 28 s

The message model runs loads, stores, fills, evicts, errors, replays and repairs
on one beat held in two copies, as atomic steps in any order, against a memory
agent with separate miss, fill and evict channels. A fill without an open miss,
a second miss for one line, a drain or repair into an invalid line, and a
response without a request are errors.

The pipeline model steps the slice one clock cycle at a time with the issue
priority, the stalls and the bypasses above. Each cycle the environment can
deliver a request, a fill and a parity upset.

Both models check that a load never returns a stale beat, that requests to one
beat retire in the order received, that once the block is idle every good copy
and the memory hold the newest data, that the good tags of the two copies agree,
and that every request can still be answered from every state. The pipeline
model also checks that no parity byte is stale except through an upset, and that
no line is held in two ways.

Each rule below was found necessary by a counterexample when it was taken out of
a model, and each counterexample is repeated by a testbench run.

.. list-table::
   :header-rows: 1
   :widths: 36 44 20

   * - Rule
     - Counterexample without it
     - Run
   * - A load waits for a store to its beat that is still in the lookup
       pipeline.
     - A load issued one cycle after a store to its beat returns the old beat.
     - ``test=partial``
   * - A store-buffer entry leaves only when no store to its row is in the
       lookup pipeline.
     - Two partial stores to one beat, one cycle apart. The first drains into
       both copies and leaves before the second merges, which then merges into
       its own stale lookup.
     - ``test=partial``
   * - A request whose line was filled after its lookup is executed again.
     - A store issued just before the fill of its line is written misses and
       takes a second way for the line.
     - ``test=misses``
   * - A cancel sends the younger lookups back behind it.
     - A load that misses is sent back while a younger request to its beat,
       already in the pipeline, completes ahead of it.
     - ``test=misses``
   * - A store issues only when the store buffer can take it.
     - The store buffer overflows.
     - ``test=partial``
   * - Repair drops also reach a repair still in the pipeline.
     - A replay reads the tag of copy B in the cycle in which a store drains
       into copy A. The tag repair then clears the dirty bit in copy A, and the
       line is later replaced without an evict.
     - ``test=tag_error``
   * - A repair is queued only when no store-buffer entry or store in flight
       covers its own target.
     - A load's replay queues the repair of another way of its set while the
       store to that way has drained into one copy only.
     - ``test=errors``
   * - Each entry keeps a row image for each copy.
     - Stores to two ways of one row drain into the copies at different times,
       and a parity byte that is correct for one copy is written into the
       other.
     - ``test=partial``
   * - A new entry takes its images from the youngest older entry of its row.
     - A store looks up copy A while copy B is ahead by an older drain, and
       writes a stale parity byte into copy B.
     - ``test=partial``
   * - A write into a row refreshes that copy's image in every entry.
     - A drain writes a parity byte that a fill has since changed.
     - ``test=misses``
   * - No victim is a way with store-buffer entries.
     - A store waiting to drain loses its data when a miss to another line
       takes its way.
     - ``test=misses``
   * - A tag repair is dropped when a store to its line is held or in flight.
     - Copy A's tag, already dirty, is upset. A second store replays from copy
       B before copy B is dirty, and the repair clears the dirty bit in copy
       A.
     - ``test=tag_error``
   * - A store-buffer entry of a line with an open miss waits for the fill.
     - A full-beat store drains before the fill, which then overwrites it.
     - ``test=misses``
   * - A miss waits until the agent has taken its line's evict.
     - The agent serves the miss from memory before it has the evict.
     - ``test=misses``
   * - A store drops the repairs of its row when it enters the store buffer.
     - A repair queued before the store writes the old beat after the store
       has drained.
     - ``test=errors``
   * - A tag repair is dropped on any write to its tag entry.
     - A tag repair queued before a replacement makes the old line valid
       again.
     - ``test=tag_error``
   * - A load waits for a store-buffer entry of its beat.
     - The load reads the macros before the entry has drained.
     - ``test=partial``

Some rules of the plan were not needed in the models, and all stay in the design
because each costs little. No younger store drains to the beat of a load that
waits for its replay, which already follows from the cancel of younger lookups.
Three rules cannot fail at the pipeline model's size: no victim is a way held by
an open miss, a request that hits a way being evicted waits, and a write into a
row also refreshes the stores still in the lookup pipeline. In the model a load
that misses holds up the request queue until its fill, and a store that misses
holds its way through its store-buffer entry, so none of these cases arises. An
RTL that lets requests pass a waiting miss needs all three.

The models leave out the response queue and rsp_ready, lines of several beats
(so the beat order of fills and evicts), the choice of copy by set, the core
reset, the injection register and the top. The pipeline model uses one set,
issues strictly in order, and lets the agent take evicts at once. The message
model takes each lookup as one step.


Floorplan
---------

Slice
~~~~~

The slice's pins sit on the south edge, centred. Its eight data macros stand in
one row along the north edge, copy A in the west half and copy B in the east
half, mirrored about the centre line. Within a copy, ways 0 and 1 face each
other across one pin channel and ways 2 and 3 across another, so that each
channel takes the pins of two ways. The way select of a copy sits in its two
channels, with the final select and the compare register between them. The tag
and parity macros of a copy stand in the band below its data macros. The front
end (request queue, store buffer, repair queue, miss unit and response queue)
fills the centre of the band, near the pins. The data macros stay in R0 or MY,
because their pins are on M4 on one vertical edge.

.. list-table:: Macros of one slice
   :header-rows: 1
   :widths: 28 22 10 20 20

   * - Macro
     - Size (um)
     - Count
     - Area each (um2)
     - Area (um2)
   * - fakeram_256x128
     - 16.72 x 84.0
     - 8
     - 1,404.5
     - 11,235.8
   * - fakeram7_256x32
     - 8.36 x 42.0
     - 2
     - 351.1
     - 702.2
   * - fakeram7_64x28
     - 14.63 x 6.0
     - 8
     - 87.8
     - 702.2
   * - Total
     -
     - 18
     -
     - 12,640.3

The width follows from the data row: 8 x 16.72 um of macros, four pin channels
and a 2 um gap at the centre line. With channels of 8 um the row is 167.8 um, and
with the 10 um that the flow uses it is 175.8 um. The height follows from the
data macros (84 um), the band below them (the 42 um parity macro beside four
stacked 6 um tag macros) and the area for the cells. The slice starts at 50%
utilization, counted as cell area over the core area that the macros and their
halos leave free. The plan was about 176 by 132 um. The first synthesis (8
store-buffer entries, 4,861 um2 of cells) gave a core of 175.8 by 136.6 um and a
slice of 177.9 by 138.8 um with its 1.08 um margin. The outline is fixed at RTL
freeze from the synthesis of that RTL.

Top
~~~

The slices stand in four columns and two rows above a strip along the south edge
that holds all of the top's logic. Column k holds slice k in the south row and
slice k+4 in the north row, all in R0. The functional pins sit on the south edge
in the cluster interconnect's order, ports 0 to 3 from west to east, then the
memory channel, APB, pclk and presetn. clk, rst_n and the scan ports sit on the
north edge. The north slices' wires cross the south slices on M7, the only signal
layer that the top has over a slice.

The outline is derived from the slice (width w, height h), 10 um channels, the
85 um strip and a 5.5 um edge margin:

* width = 4w + 3 x 10 + 2 x 5.5, which is 745 um for the planned slice and
  752.7 um for the first one,
* height = 85 + 2h + 10 + 5.5, which is 364.5 um for the planned slice and
  378.1 um for the first one.

The strip is sized by its worst vertical cut, between columns 1 and 2, where the
wires must use at most 65% of the horizontal M4 (48 nm pitch) and M6 (64 nm
pitch) tracks. An 85 um strip has 1,770 M4 and 1,328 M6 tracks, 3,098 in all,
so 2,013 wires fit.

.. list-table:: Wires across the cut between columns 1 and 2
   :header-rows: 1
   :widths: 44 12 12 16

   * - Bus
     - Bits
     - Buses
     - Wires
   * - Request payload of each port (runs the whole strip)
     - 187
     - 4
     - 748
   * - Column data response (to the ports on the other side)
     - 138
     - 4
     - 552
   * - Column store acknowledge
     - 10
     - 4
     - 40
   * - Column miss, west columns
     - 35
     - 2
     - 70
   * - Column evict, west columns
     - 163
     - 2
     - 326
   * - Fill bus from the memory pins
     - 136
     - 1
     - 136
   * - Error reports of the west slices
     - 14
     - 4
     - 56
   * - Readies, grants, credits and injection
     -
     -
     - 48
   * - Total
     -
     -
     - 1,976

That is 64% of the tracks, an estimate. With one response, miss and evict bus for
each slice instead of each column the cut needs about 2,884 wires, more than the
strip holds. The first global route of the top found at most 1,762 wires (56.9%)
at one cut, and 74.4% of the tracks left where the M7 straps' via stacks pass.

Timing across the boundaries
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every signal that crosses the strip starts and ends at a register, and no flow
control crosses the strip and returns within one cycle. The budgets below are
taken from the 863 ps that remain of the 888 ps period after 25 ps of setup
uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Path
     - Outside
     - Inside
   * - Requester ports to or from the port registers
     - 355 ps
     - 508 ps
   * - Memory channel to or from its registers
     - 445 ps
     - 418 ps
   * - APB (10 ns period)
     - 4.0 ns
     - 5,975 ps
   * - Top register along the strip to a slice register
     - 680 ps in the top
     - 183 ps in the slice
   * - rsp_valid down the column and rsp_ready back
     - 460 ps
     - 403 ps in the slice
   * - Slice reset register to the slice's registers
     - 400 ps
     - 463 ps

A run along the strip takes 600 to 700 ps. The ninth cycle of the load-hit limit
is kept as margin for one repeater register, which would be added for all slices
alike if placed timing shows that a run along the strip does not fit a cycle.


Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Clock
     - Functional mode ``func``
     - Scan shift mode ``shift``
   * - clk
     - 888 ps
     - 10 ns
   * - pclk
     - 10 ns, asynchronous to clk
     - 10 ns

Uncertainty is 25 ps for setup and 10 ps for hold in both modes, with 5% on-chip
variation. Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF. The SRAM
timing is derated by a further 10% because its Liberty view is typical only.

Every register bank with an enable is clocked through the clock-gate wrapper,
whose test enable is scan_en. The SRAM clock pins are clocked slightly ahead of
the registers around them, which helps the read path and the macros' 50 ps
input hold.

clk and pclk meet only in the APB handshake. An access to a core-domain register
sends a toggle through a two-flop synchronizer into the clk domain, and the
acknowledge returns the same way. Address and write data are held by the APB
protocol until the acknowledge returns, so each crossing is bounded to one clk
period and has no hold check. STATUS bit 0 and the log-not-empty flag cross
into pclk through two-flop synchronizers.


Resets
------

rst_n resets the core domain and presetn the APB domain, each alone. Each passes
through a reset synchronizer in its own domain, the only flops with an
asynchronous clear and the only ones outside the scan chains, because ASAP7 has
no scan flop with an asynchronous reset. Every other register is reset
synchronously, and only control state is reset.

The synchronized core reset passes one register stage in front of each slice,
placed in the slice's column. While either side of the APB handshake is in
reset, the other side's expected toggle follows the synchronized value that it
sees, so no access is performed twice. An access that is open when the core
reset starts ends with pslverr. What the ports show during each reset is given
in the Niter-L2 interface, section Resets.


Scan
----

Every register but the reset synchronizers is a scan flop. Each chain stays in
one clock domain and holds at most 380 flops at sign-off of the base revision,
so that the late change can add its two flops without passing 400. The slice has
24 chains, which gives 341 flops a chain for the 8,169 flops of the first
synthesis. The top has its own chains on clk, counted from its flops at
synthesis, and one chain on pclk. The top brings each slice's chains to their
own scan ports.


Power
-----

.. list-table::
   :header-rows: 1
   :widths: 15 55 30

   * - Level
     - Grid
     - Static IR drop budget
   * - Slice
     - M1 and M2 rails, M5 and M6 straps, power pins on M6
     - 1.0%
   * - Top
     - M1 and M2 rails in the strip, M7 straps over all, M8 and M9 mesh
     - 2.0%

The drops of the two levels add, so the two budgets together use the 3% that
each rail may lose. The IR analysis adds the SRAM power below to each macro.

.. list-table::
   :header-rows: 1
   :widths: 30 15 15 20

   * - Macro
     - Power
     - Per slice
     - Slice total
   * - fakeram_256x128
     - 6 mW
     - 8
     - 48 mW
   * - fakeram7_256x32
     - 2 mW
     - 2
     - 4 mW
   * - fakeram7_64x28
     - 1 mW
     - 8
     - 8 mW
   * - All macros
     -
     - 18
     - 60 mW

The eight slices' macros draw 480 mW. The top is fed through the cluster's
bumps, one rail's bumps 40 um apart, and each bump is modelled as the feed points
on the M9 straps under its 16 um pad. Single feed points on that pitch would give
about 2.8 to 3.6% of drop at 2.6 W/mm2, more than the top's share, which is why
the pad is modelled as a whole. The first top grid is analysed with the slices'
power as soon as the slice has a routed run.


Late change
-----------

The block is delivered in two revisions. The second changes the repair priority
and is made after sign-off of the first, as a change to the routed slice.

In the base revision a repair write waits for a cycle in which its copy has no
read. In the revised one, once the repair queue holds six entries, the next
repair takes its copy ahead of reads, and the slice deasserts req_ready for one
cycle so that the request queue does not overflow. A repair write is one cycle in
each copy, because the entry carries its row. The change lies in the issue logic
beside the data macros, where the queue count is already available, and needs
under 100 gates and two flops.

Macro placement, partition pins, the clock tree and the top are frozen. The
change may add at most 150 cells and move at most 300, and its two flops join
existing clock leaves and scan chains. It is applied by a script to the routed
slice, proved equivalent to the patched RTL, and the top is signed off again
around it. The pipeline model's later-revision run checks that the ordering rules
hold with repairs ahead of lookups.
