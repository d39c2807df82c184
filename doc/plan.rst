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
   :widths: 34 26 40

   * - Item
     - Requirement
     - Plan and measured
   * - Core clock at SS, 0.63 V, 100 C
     - 1.125 GHz (888 ps)
     - 888 ps, hold also at FF
   * - APB clock, scan shift
     - 100 MHz
     - 10 ns, asynchronous to clk
   * - Load hit at the requester port
     - within 9 cycles
     - 9 cycles
   * - Sustained requests across slices
     - 4 a cycle
     - at least 3.96 a cycle at random slices, with half stores (3.993)
       and with loads alone (3.999), both in ``test=workload`` with seed 1.
       Full-beat stores alone reach 3.629 (``test=stores_random`` with
       seed 10), which is open (R26).
   * - Requests into one slice
     - one load or full-beat store a cycle, one partial store every two
       cycles, and a burst of partial stores as deep as the store buffer
     - loads 1.000 a cycle, partial stores 0.505, full-beat stores 0.507,
       which is open: every store also takes a write cycle in each copy,
       because the parity macro has no write mask. Bursts of 26 full-beat
       and 25 partial stores go at one a cycle (``make bench-rate``,
       ``test=slice_rate`` with seed 1).
   * - Slice size
     - about 24,000 cells, 18 SRAMs
     - about 32,000 cells and 8,260 flops at 6 store-buffer and 6
       request-queue entries
   * - Top size of its own
     - about 18,000 cells
     - about 57,000 cells and 24,000 flops, within the limit of 114,000
       synthesized cells (58,001 cells and 23,918 flops in the synthesis
       of top run x1)
   * - Outline
     - about 2:1, long edge south
     - 789.0 x 408.0 um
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
     - 22.07 um between columns, over the limit (open, see Power); 10.26 um
       between rows

The first synthesis of the slice, with 8 store-buffer entries, gave 32,867 cells
and 8,169 flops against the planned 24,000 cells. The store buffer and the
repair queue held 1,688 flops each and the request queue 1,373. The store buffer
was therefore set to 6 entries, the lowest value that the architects accept.
The request queue later grew from 4 to 6 entries to keep the workload at 3.96
(R16 in the design review), which left the slice near 32,000 cells.

The top was planned at about 5,000 flops. It held about 19,600, nearly all in
the request buffers at the centre and the response slots at the ports, which the
credit loops of the top pipeline need (R17). The 8x4 response crossbar gives
every slice its own slots at every port (R24), which adds about 4,400 flops and
7,100 cells (counted under Response crossbar), so the top is planned at about
57,000 cells and 24,000 flops. The synthesis of top run x1 gave 58,001 cells and
23,918 flops, against 49,915 and 19,486 without the crossbar. The top is then
more than three times the 18,000 cells that the requirements give it. With eight
slices of 32,403 synthesized cells, the block comes to about 317,000 synthesized
cells, against the requirements' 210,000 placed cells.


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
     - 6 entries, one request a cycle, and a 3-entry return queue. The oldest
       eligible request is issued.
   * - Issue (one per copy)
     - Chooses for each copy and cycle what the macros do: a fill, an evict
       read, a lookup, or the write register's drain or repair. Drives
       address, enable, write enable and write data from registers beside the
       data macros.
   * - Lookup (one per copy)
     - 25-bit compare of the four tags with valid, and the 4:1 select of the
       beat and its parity byte, into the compare register.
   * - Check
     - Parity of the four tags and of the beat of each valid way and of each
       way whose fill has written it, one stage after the select. Sends a
       request back for a replay or a wait.
   * - Store buffer
     - 6 entries. Each holds a merged beat, its way and address, and one
       parity row image.
   * - Repair queue
     - 8 entries. Each holds the copy, set, way and beat (or tag) to rewrite,
       the good data or tag, and a row image.
   * - Miss unit
     - 4 miss entries, victim choice, one eviction at a time with a 2-beat
       evict queue, and up to 2 held fill beats.
   * - Pseudo-LRU
     - 3 bits for each set.
   * - Response queue
     - 4 entries. A lookup issues only when the queue can hold every response
       in flight. Each response is marked for the data bus or the
       acknowledgement bus (``rsp_write``).
   * - Reset walk
     - Writes zero tags into the 64 sets of both copies after reset.

Top
~~~

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Unit
     - Contents
     - Placement
   * - Request port (one per port)
     - Input register, credit counters for the port's centre entries and
       store-data slots, and ``coreN_req_ready`` from a flop.
     - strip, at the port's pins
   * - Request buffer (one per port)
     - 12 entries (address, id, slice and order) and 8 store-data slots.
       Requests leave in order to one slice and out of order across slices.
     - strip, centre
   * - Request arbiter
     - The slices' ``req_ready`` registered beside it, two rounds of matching
       and the grant register of each slice, which holds the payload.
     - strip, centre
   * - Column (one per column)
     - A response register for each of the column's two slices, which drives
       that slice's own data bus to the four ports, one acknowledgement bus
       for both slices, credits for the ports' slots, and the reset register
       of each slice. ``rsp_ready`` is a flop.
     - strip, below the column
   * - Response port (one per port)
     - 2 data slots for each slice, 2 acknowledgement slots for each column,
       the turn among them and the port response register.
     - strip, at the port's pins
   * - Memory channel
     - Miss arbiter, fill router by ``mem_fill_tag[4:2]``, and an evict merge
       that keeps one source for the four beats of a line. Every channel has
       a 2-entry skid with registered ready, and fills pass a second registered
       stage in the router. One miss and one evict bus per column.
     - strip, at the memory pins
   * - APB port and registers
     - APB registers on pclk, the toggle handshake, core-domain registers,
       error log, counters and injection.
     - strip, at the APB pins
   * - Reset control
     - Reset synchronizers for rst_n and presetn.
     - beside the clock and reset pins


Top pipeline
------------

A request is captured at the port's pins at edge 0 of the load-hit table in the
Niter-L2 interface. It runs along the strip into its port's buffer at the centre
(edge 1), is matched to its slice into that slice's grant register (edge 2), and
runs into the slice's request queue (edge 3). The match reads only registers at
the centre: the buffer entries and the slices' ``req_ready`` as registered beside
the arbiter. A grant loop from the ports to the centre and back did not fit a
cycle (R15), and the match needs a cycle of its own, which is the ninth cycle
that the load-hit limit left in reserve.

The arbiter matches in two rounds. The first offers each port's oldest entry to
its slice, and each slice takes one port by its own round-robin pointer. The
second round matches the losers, slice by slice and then port by port, under a
turn that moves every cycle. Every port's oldest entry is served within four
grants of its slice.

The port's ``coreN_req_ready`` comes from credits for its centre entries and
store-data slots. A credit returns only after its entry has been granted and the
release has run back along the strip, so an entry is held for at least four
cycles. With four entries a port the arbiter would have no choice left. Buffers
of 8 entries and 8 data slots gave 3.92 to 3.94 requests a cycle, and 12 entries
with 10 data slots gave 3.97. The design keeps 12 entries and 8 data slots, which
give 3.977 and pay for the registers that the strip's timing later needed.

On the way back, the slice's response queue offers its head with ``rsp_write``,
which selects the slice's own data bus (loads) or the column's acknowledgement
bus (id and err of a store). The head moves into the slice's response register
below the column (edge 7). A load leaves on the slice's data bus, which carries
the 135 bits of the response and a valid for each port, and only against a
credit for one of the slice's 2 slots at that port. A store waits for the
column's acknowledgement bus, which the two slices take in turn, and for a
credit for one of the column's 2 acknowledgement slots at the port. Each port
takes one response a cycle into its response register (edge 8), in the turn
given in the Niter-L2 interface (Responses at a port). Before stores had a bus
of their own, a mixed workload settled near 3.5 requests a cycle (R14), and
while the two slices of a column shared one data bus, loads alone settled near
3.6 (R24). Full-beat stores alone still share the acknowledgement bus of their
column, and they settle near 3.6 (R26).

Response crossbar
~~~~~~~~~~~~~~~~~

Every slice must be able to answer every port, and each port takes at most one
response a cycle. Two layouts of the select were weighed.

In the first, each slice's response register drives a bus of its own along the
strip, with a one-hot valid for the port that the response is for, and the
select sits at each port's pins. Each port keeps slots for each slice, and the
credits for those slots are counted beside the slice's register. Nothing is
decided across the strip: the register leaves against its own credits, and the
port chooses among arrivals and slots at its own pins. From the slice register
to the port register the path is one run along the strip (600 to 700 ps), the
turn and an 8:1 select. Compared with one bus a column, the 2:1 select below the
column is gone, but that select was set from a register a cycle ahead. The turn
at the port now chooses among 12 sources instead of 8, on valids that arrive
with the data, so the path is longer than before. Its budget and the fallback
if it misses are given under Timing across the boundaries.

In the second, each port has one bus along the strip, and each column puts its
response on the bus as the bus passes it. Which column drives a port's bus in a
cycle must then be settled among the four columns. Settled within the cycle,
the offers must reach one place and the choice must run back to the columns,
which is the loop across the strip that R5 rules out (about 878 ps against
863 ps for a grant, before any data moves). Settled by a register at each
column's tap, the bus becomes a pipeline, and a response from column 3 to port 0
passes up to three more registers. The load hit has no cycle to spare, so
even one more register breaks the limit of 9 cycles.

The first layout is built, and it pays in wires across the strip (see the
floorplan) and in slots at the ports. Each port keeps 2 slots for each slice
because a credit takes two cycles to come back: the port empties a slot in the
cycle in which the response arrives or later, registers the credit, and the
column counts it in the next cycle. With one slot, a slice could answer a port
only every second cycle, and the four beats of a line, which all lie in one
slice, would return at half rate. Each port goes from 8 data slots to 16, of
135 bits each. The cells that this adds are counted below, with one cell for each
flop and each 2:1 select bit, and one AO22 a bit for each pair of new select
inputs.

.. list-table::
   :header-rows: 1
   :widths: 46 34 20

   * - Item
     - Count
     - Cells
   * - New data slots with their pointers
     - 4 ports x 8 slots x 135 bits, and pointers
     - about 4,400
   * - 2:1 head select of the two slots of each new slice
     - 4 ports x 4 slices x 135 bits
     - 2,160
   * - Port select widened from 4 to 8 data sources
     - 4 ports x 2 pairs x 135 bits
     - 1,080
   * - 2:1 bus selects of the columns, removed
     - 4 columns x 135 bits
     - -540
   * - Total
     -
     - about 7,100

From the 49,915 cells synthesized without the crossbar, this gives about 57,000.
The synthesis of top run x1 gave 58,001 cells and 23,918 flops, about 1,000
cells more than the count, which leaves out the credit counters, the valids for
each port and the turn among 12 sources.

Store acknowledgements keep one bus a column, which the column's two slices take
in turn. With full-beat stores alone at random slices, each such bus carries on
average one acknowledgement a cycle, its whole capacity, and the block reaches
3.629 requests a cycle (``test=stores_random`` with seed 10) against 3.96. The
fix is to send a store's acknowledgement on its slice's own bus into that slice's
data slots. That removes the acknowledgement buses, the 8 acknowledgement slots
at each port and 56 wires from the worst cut, and the turn then has 8 sources.
It is not taken in this revision, because the top layout with the crossbar (top
run x1) is built from the present RTL (R26).

The Python reference model gives each response's contents and accepts any order
of a port's responses across beats, so the crossbar leaves it unchanged. The
Murphi models do not model the top.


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

Each copy's macros do one thing a cycle, chosen in this order:

#. a fill beat or the reads of an eviction, which take both copies,
#. a returned request whose wait has ended,
#. the oldest eligible request in the request queue,
#. the copy's write register, which holds a repair or else a store-buffer
   drain and writes in any cycle in which no lookup takes that copy.

A request can issue in the cycle after it arrives. Two lookups of one set are
never in flight together, and most ordering rules below rest on that. A request
does not issue while:

* a lookup of its set is issuing, or is in the compare or check stage,
* an older queued request targets its beat,
* it is a load and a store-buffer entry holds its beat,
* its line has an open miss entry,
* it waits for the miss entry that holds its line or way, or for any miss entry
  to become free,
* a returned request of its set waits in the return queue,
* it is a store and the free store-buffer entries do not exceed the stores in the
  compare and check stages and a store at the head of the return queue,
* the response queue cannot take every response in flight.

A request that must wait or replay is sent back from the check stage. It
re-enters the request queue as its oldest entry if there is room, and otherwise
goes into the return queue, whose head issues first once its wait has ended.
While one returned request waits there the queue goes on with other sets, and
while two wait it issues nothing. A load that waits in the return queue for its
fill therefore holds back further misses of its set.

Ready rule
~~~~~~~~~~

``req_ready`` is a register. The top presents a request two cycles after it
sees ready, so up to two requests arrive after ready has fallen. Ready is 1 when
the queue's occupancy after this edge, the arrivals promised by the last two
cycles of ready, and one more request fit in the six entries.

Store buffer
~~~~~~~~~~~~

A store is answered once it has entered the store buffer at the check stage. It
merges its enabled bytes into the youngest entry of its beat, or else into the
beat from its own lookup. A store that misses takes an entry that waits for the
fill and never drains. The fill merges the store's bytes into its beat, writes
both copies and frees the entry, even when the store covers the whole beat.

Each copy drains strictly oldest first, in cycles in which no lookup takes that
copy. A drain writes the data, the whole parity row and the tag entry (valid and
dirty) in one cycle. An entry leaves in the cycle after both copies' writes have
been reported.

Each entry keeps one row image for both copies. It is built at the check stage.
The entry's own way takes the merged beat's parity. Every other way takes the
byte of the youngest older entry of that way in the row, or else the byte from
the store's own lookup, brought forward by the previous cycle's writes in both
copies. Afterwards only fills update the image. One image is enough because the
copies' rows differ only in bytes of ways that still have store-buffer entries.

Misses and fills
~~~~~~~~~~~~~~~~

A request that misses allocates a miss entry if one is free and a victim way can
be chosen. The victim is an invalid way if there is one, else the pseudo-LRU
way, but never a way held by an open miss. A way with store-buffer entries can be
chosen, and its eviction waits until they have drained. Up to four misses are
open in a slice, and they can all be in one set. The pseudo-LRU state is updated
at allocation.

One eviction runs at a time. It reads the victim's tag in both copies and, if the
line is dirty, its four beats from the good copy, with gaps allowed between the
beats. A miss is sent only when no evict beat is queued and no eviction is being
read, and at most one every two cycles. The top also holds a slice's misses while
that slice has evict beats in the top.

At most two fill beats are held in the slice. Each beat loads both write
registers and reads both parity rows, puts the new way's byte into them, and then
writes data and row in both copies in one cycle. The fourth beat also writes the
tag entry. A load that missed then issues again. The miss entry stays open for
one cycle after its tag write, and a lookup that finds an open entry for its line
at the check stage is sent back to wait for it.

Errors, replay and repair
~~~~~~~~~~~~~~~~~~~~~~~~~

Every lookup checks the four tags, and the beat of every valid way and of every
way whose fill has already written that beat. A load is sent back by a tag error
or by an error in the beat of the way it hits. A store is sent back by any
error, because it writes the whole parity row into both copies. The request is
then executed again from the other copy, whose tags give the address and state
and whose data gives the beat. Only that request goes back, because no other
lookup of its set can be in flight. A load whose hit beat is good while another
valid way is bad is answered at once, and then reads the other copy once more as
a repair read, which makes no response, report, miss or pseudo-LRU update. A
load's replay is fatal only on a tag error or a bad hit beat, and a store's
replay on any error. The request is then answered with ``rsp_err`` and a store
is not performed. A lookup makes one report, naming a tag error ahead of a data
error and the lowest way among them. Evict reads take the good copy and make no
report.

A clean replay or repair read offers one repair, with the good beat or tag and
the row it read.
The repair is not queued when a store-buffer entry or the request's own store
covers it, when a drain or fill wrote its target in the previous cycle, when the
queue already holds it, or when the queue is full. A later lookup then finds the
error again. Once queued:

* a data repair is dropped by a drain or fill of its beat and way, and by a store
  to its beat, matched one cycle after the store enters the request queue and
  again when it enters the store buffer,
* a tag repair is dropped by any write into its tag entry, which every drain and
  fill of that way makes,
* a data repair waits while a store of its row is in the store buffer, and a tag
  repair while a store of its way is.

One repair at a time is offered to the write registers. The match of an arriving
store against the repair queue is one of the two paths fixed at one cycle. In
the base revision a repair write waits for a cycle in which its copy has no read,
and it takes one cycle because the entry carries its row.

Reset walk and injection
~~~~~~~~~~~~~~~~~~~~~~~~

After the slice's reset input is released, the walk writes a zero tag entry into
each way of both copies, one set a cycle, 64 cycles in all. A zero entry has
correct parity and is invalid. ``req_ready`` and ``fill_ready`` rise two cycles
after the walk ends.

The slice registers its injection inputs. It ignores ``cfg_inject_en`` from its
``cfg_inject_done`` pulse through the two cycles after it, so that the top can
clear the arm first.


Model checking
--------------

The replay and repair rules were checked in two Murphi models before the slice
RTL was final. You run them with ``make model``, which also runs the Python
reference model's self-test. Each verifier is compiled from the model checker's
C output with ``-O2 -mcx16`` and runs on two threads. Each run ends within
three minutes, and the whole target takes about six, half of it in the C
compiler. The figures below are from a ``make model`` run on one core.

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
     - 13 s
   * - Pipeline
     - one set, two ways, three lines of one beat, three requests, one upset,
       four request-queue entries, two store-buffer, repair and miss entries
     - 1,027,800
     - 160 s
   * - Pipeline, two upsets
     - as above with two lines, two requests and two upsets
     - 140,644
     - 17 s
   * - Pipeline, later revision
     - as above with two lines, repairs ahead of lookups
     - 244,733
     - 37 s

The message model runs loads, stores, fills, evicts, errors, replays and repairs
on one beat held in two copies, as atomic steps in any order, against a memory
agent with separate miss, fill and evict channels. A fill without an open miss,
a second miss for one line, a drain or repair into an invalid line, and a
response without a request are errors.

The pipeline model steps the slice one clock cycle at a time with the issue
priority, the stalls and the bypasses above. Each cycle the environment can
deliver a request, a fill and a parity upset. A load is cancelled only by a tag
error or an error in the beat that it hits, and a store by any error. A load
that is answered in spite of an error in another way goes back as a repair read
of copy B. That read issues like any other request, makes no response and no
PLRU update, and queues the repair only when copy B has no error.

Both models check that a load never returns a stale beat, that requests to one
beat retire in the order received, that once the block is idle every good copy
and the memory hold the newest data, that the good tags of the two copies agree,
and that every request can still be answered from every state. The pipeline
model also checks that no parity byte is stale except through an upset, and that
no line is held in two ways. An upset in the model flips a parity bit and leaves
the data as written, so the pipeline model checks the use of bad data directly:
a load is never answered from a bad beat or with a tag error, a load ends with
``err`` only on a tag error or a bad beat where it hits, no store merges into a
row with an error, and no repair copies a bad beat or tag.

The verifiers run with the model checker's deadlock detection off, because a
finished message model has no rule left to fire and the pipeline model's clock
rule always fires. Deadlock is caught instead by the liveness property "every
request answered", which fails when any reachable state can no longer reach one
in which every request has been answered (a message model whose agent never
sends a fill fails it at once).

``make model-cases`` runs two patched copies of the pipeline model, each of which
must end in a counterexample with the given assertion. It takes about two
minutes.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Change
     - Run
     - Counterexample
   * - A load is answered when its hit beat is bad
       (``tests/cases/murphi_load_bad_beat.patch``).
     - Pipeline
     - "load answered from a bad beat": a load misses, and copy A's beat of
       the new way is upset after the fill and before the load looks up again.
   * - Any error cancels a load, as before review case R19 of the Niter-L2
       design review (``tests/cases/murphi_old_load_rule.patch``).
     - Pipeline, two upsets
     - "load refused although its beat is good": copy A has a tag error and
       copy B a data error, both in way 0, and a load of the other line ends
       with ``err``, although the only error in copy B is in a beat that the
       load does not hit.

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
holds its way through its store-buffer entry, so none of these cases arises. The
slice lets requests pass a waiting miss, and it keeps all three.

The slice keeps several of the rules above in another form, listed below. The
models hold each rule in the form of the first column and have not been run with
the slice's form, so these forms rest on the reasoning given and on the
testbench runs named above. Most of them follow from the issue rule that two
lookups of one set are never in flight together. Rules not listed are kept as
the models have them, some in a stronger form (a request waits for any lookup of
its set, not only for a store to its beat).

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Rule in the models
     - Slice
     - Why the slice is safe
   * - A store-buffer entry leaves only when no store to its row is in the
       lookup pipeline.
     - An entry leaves in the cycle after both copies' writes have been
       reported, without looking at the pipeline.
     - A copy never reads and writes in one cycle. A lookup that read a copy
       before the entry's write into it searches the store buffer at the
       compare stage, no later than the write cycle, and the entry is still
       valid then. A lookup that read after the write finds the new beat and
       row in the macros.
   * - A cancel sends the younger lookups back behind it.
     - Only the cancelled request goes back, as the oldest queue entry or into
       the return queue.
     - No younger lookup of its set, so none of its beat, is in flight.
       Lookups of other sets are not ordered against it.
   * - Each entry keeps a row image for each copy.
     - One image for each store-buffer and repair entry.
     - The copies' rows differ only in bytes of ways with an active
       store-buffer entry. Drains run oldest first in each copy and an entry
       stays until both copies are written, fills write both copies in one
       cycle, and repairs write what the good copy holds. A new entry takes
       each such byte from the youngest entry of that way, which is the value
       that both copies end with.
   * - A new entry takes its images from the youngest older entry of its row.
     - The choice is made for each way, from the youngest active entry of that
       way in the row, else from the store's own lookup brought forward by the
       previous cycle's writes.
     - The youngest entry of a way holds the newest byte of that way, and no
       other store of the set can allocate between the compare-stage search and
       the allocation. A fill in the check cycle reaches the new entry through
       the fill refresh a cycle later.
   * - A write into a row refreshes that copy's image in every entry.
     - Store-buffer images are refreshed by fills only. Repair images follow
       every data write in either copy.
     - A drain writes a byte that younger entries of the row already hold and
       that older entries have already drained into that copy. A repair writes
       the byte that clean lookups gave the images.
   * - No victim is a way with store-buffer entries.
     - Such a way can be chosen, but its eviction starts only when no active
       entry of that set and way is left. A hit on a way held by an open miss
       waits, so no new store enters it.
     - The eviction reads the victim after its stores have drained, with the
       dirty bit that they set. The fill writes the way only after the evict
       has been sent.
   * - A tag repair is dropped when a store to its line is held or in flight.
     - It is not queued, and waits, while a store of its set and way is in the
       store buffer, and is dropped when that store's drain writes the tag
       entry.
     - Every drain rewrites the whole tag word in both copies after any repair
       write that was ahead of it in the write register. A later store to the
       line reads the same copy and finds the error again until the repair is
       written.
   * - A store drops the repairs of its row when it enters the store buffer.
     - A store drops data repairs of its beat when it arrives and of its set,
       beat and way when it enters the store buffer. Repairs of other ways of
       the row stay and wait until it has drained into both copies.
     - A data repair writes only its own way's beat, and its row image follows
       the store's drains, so it never writes an old beat over the store and
       its row matches both copies when it is written.

The models leave out the response queue and rsp_ready, lines of several beats
(so the beat order of fills and evicts), the choice of copy by set, the core
reset, the injection register and the top. The pipeline model uses one set,
issues strictly in order, and lets the agent take evicts at once. Errors in both
copies arise only in its two-upset run. The message model takes each lookup as
one step and holds one way, so it cannot show an error in another way.


Testbench runs
--------------

The top-level testbench checks every response against the rules of the Niter-L2
interface. It keeps a reference image of memory and accepts any result that a
serial order allowed by those rules gives. A run is chosen with the ``test``
plusarg and repeats exactly for a given ``seed``. One run can hold several tests
in a row, as ``test=partial,drain_merge`` does. The tests below were added for
cases in which the copy that lookups do not read, the victim choice or the
memory channel could lose data without a load seeing it at once.

.. list-table::
   :header-rows: 1
   :widths: 20 46 34

   * - Test
     - Sequence
     - Passes when
   * - ``power_up_parity``, with ``+sram_random``
     - Every SRAM model starts with random bits. Lines of both copies in
       every slice are loaded, then stored to, partly stored to and replaced
       under random traffic, and read back.
     - No lookup makes a report and every load returns the expected data,
       which shows that the beats of invalid ways are not checked.
   * - ``two_way_errors``
     - Two fills with injection leave way 1 bad in the copy that the set does
       not read and way 3 bad in the copy that it reads, in one row. Every way
       of the row is then loaded, or way 0 is partly stored to.
     - Each load returns good data with ``rsp_err`` = 0 and no fatal report.
       The store ends with ``rsp_err`` = 1, one fatal report and no change to
       the beat.
   * - ``victim_store``
     - Loads of other sets keep the set's copy busy. A store hits way 2, loads
       hit ways 3 and 0, and a further line misses, so the replacement order
       makes the stored line the victim while its store waits to drain.
     - The stored beat reads back after the line has been replaced, and the
       new line holds memory's data.
   * - ``evict_order``
     - Sixteen dirty lines in four slices, two of them in one column, are
       replaced while ``mem_evict_ready`` is held at 0 for 20 to 180 cycles
       and then is 1 in only 5 to 25% of cycles. Fills return within three
       cycles, and the replaced lines are loaded again at once.
     - No miss for a line is offered before its evict has been taken, and the
       loads return the stored data.
   * - ``drain_copies``
     - While the set's copy is busy, stores go to three ways of one row, and
       partial stores merge into the first two. A tag error is then planted in
       the copy that the set reads, before each stored way is loaded.
     - Each replay from the other copy returns the stored data with
       ``rsp_err`` = 0 and no fatal report, so that copy holds the same data
       and parity bytes.
   * - ``drain_merge``
     - Two ports walk byte stores through one beat, each fourth store followed
       by a load one cycle behind it, while the set's copy is busy in 40 to
       100% of cycles. Both copies are then checked as in ``drain_copies``.
     - No store's bytes are lost when a drain falls between a later store's
       lookup and its merge.
   * - ``loads_random``
     - The four ports send loads alone to random addresses over all slices,
       counted over 4,000 cycles.
     - ``FIGURE load_requests_per_cycle`` is at least 3.96, the rate that the
       requirements ask of any mix of requests.

Each of these tests was seen to fail on a small change of the RTL that lets its
case happen again, kept as a patch in ``tests/cases``. With the beats of
invalid ways checked, ``power_up_parity`` finds reports at power-up. With an
eviction that does not wait for the stores of the victim way, ``victim_store``
reads back a lost store. With a column that lets a miss out while its slice's
evict beats wait in the top, ``evict_order`` sees a miss offered ahead of its
line's evict. With a row image that leaves out older buffered stores of the other
ways, ``drain_copies`` gets a fatal replay, and with a merge that skips an entry
once it is in the write register of the copy that was read, ``drain_merge``
loses a byte. ``two_way_errors`` failed on the design before loads were allowed
to hit past a bad beat of another way. ``loads_random`` failed at 3.662
requests a cycle in the run ``test=apb,loads_random`` with seed 10 while the two
slices of a column shared one data response bus, and passes at 3.993 with the
8x4 response crossbar (``make bench-open``, seed 10).

Two more tests cover the response crossbar. ``crossbar`` runs after ``random``
in the sign-off run with seed 11. It holds ``coreN_rsp_ready`` of each port at 0
in turn until all eight slices hold a load response for that port, and then
releases it. The eight responses must leave in slice order, starting after the
slice whose response was offered during the hold, and the monitor checks at
every port that no held response sees more than 11 others of its port leave
ahead of it (R31). ``stores_random`` sends full-beat stores alone from the four
ports to random slices, counted over 4,000 cycles, and reports ``FIGURE
store_requests_per_cycle`` without judging it. In the four-state simulator it
gives 3.629 with seed 10, and 3.574 to 3.592 with seeds 1, 2, 3 and 11, and in
Verilator 3.558 with seed 10, below the 3.96 that the requirements ask (R26).
Every store passes one column's acknowledgement bus, so at 3.629 the four buses
are busy in 91% of cycles. You run it with ``make sim TEST=stores_random
SEED=10``.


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
store-buffer entries, 4,861 um2 of cells) gave a slice of 177.9 by 138.8 um. With
6 store-buffer and 6 request-queue entries the slice was 177.93 by 140.67 um,
including its 1.08 um margin. The outline is fixed at RTL freeze from the
synthesis of that RTL (5,181 um2 of cells): 177.93 by 140.94 um, or 25,077 um2,
which makes the top 752.87 by 407.97 um, or 307,148 um2, with the 110 um strip.

Top
~~~

The slices stand in four columns and two rows above a strip along the south edge
that holds all of the top's logic. Column k holds slice k in the south row and
slice k+4 in the north row, all in R0. The functional pins sit on the south edge
in the cluster interconnect's order, ports 0 to 3 from west to east, then the
memory channel, APB, pclk and presetn. clk, rst_n and the scan ports sit on the
north edge. The north slices' wires cross the south slices on M7, the only signal
layer that the top has over a slice.

The outline is derived from the slice (width w, height h), the bump pitch p of
40 um, the strip of height H and a 5.5 um edge margin. Columns stand a whole
number of bump pitches apart, at least w + 10 um, so that a VDD bump column runs
over the centre line of every slice (Power, below):

* width = 3 x ceil((w + 10) / p) x p + w + 2 x 5.5, which is 788.9 um for the
  present slice,
* height = H + 2h + 10 + 5.5, which with the 110 um strip derived below is
  407.4 um for the present one.

The floorplan rounds the strip and the channels up to the row and track grid.
With the present slice (177.93 by 140.94 um) and the 110 um strip, the strip
becomes 110.16 um, the columns stand 200 um apart and the rows 151.2 um, and the
outline is 788.99 by 407.97 um (321,886 um2), about 1.93:1 with the long edge
south. The channels are 22.07 um between columns, over the requirements' 12 um
(see Power), and 10.26 um between rows. The columns' channels hold no rows,
because cells there drew wires across the slices. With columns 187.97 um apart,
the outline was 752.87 by 407.97 um.

The strip is sized by its worst vertical cut, between columns 1 and 2, where the
wires must use at most 65% of the horizontal M4 (48 nm pitch) and M6 (64 nm
pitch) tracks. Each micrometre of strip height gives 20.8 M4 and 15.6 M6
tracks, 36.5 in all. The south pins are spread evenly from about 41 um to
712 um, so the response pins of ports 0 and 1 lie west of the cut, those of
port 3 east of it, and those of port 2 astride it. Every slice's data bus
therefore crosses the cut.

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
   * - Data response of each slice, with a valid for each port
     - 139
     - 8
     - 1,112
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
     - 64
   * - Total
     -
     -
     - 2,552

The data credits now come back to each slice instead of each column, which adds
up to 16 wires to the last row. The cut needs 2,552 / 0.65 = 3,926 tracks, or
107.7 um of strip. The strip is made 110 um tall, 110.16 um on the row grid,
which has 2,295 M4 and 1,721 M6 tracks, 4,016 in all, so 2,610 wires fit and the
cut uses 63.5%. The 85 um strip of one data bus a column had 3,098 tracks for
1,976 wires (64%), and the eight data buses would have taken it to 82%. Miss and
evict buses stay one a column, because one a slice would add another 396 wires.

The table is an estimate that counts every valid and credit as crossing. The
supply via stacks at each M7 strap column take about 28% of the M4 and M6 tracks
there, so the 65% limit, which is taken over all tracks, leaves less room at a
strap column than it seems. The 85 um strip of one data bus a column, estimated
at 64% of all tracks, routed with no overflow and no DRC violation (top t9). Its
worst cut used 61.1% of all M4 and M6 tracks, and 79.3% of the tracks that the
stacks leave free. The 110 um strip is estimated at 63.5% of all tracks, the
same ratio, so the strip stays at 110 um. The run that decides is the top's
global route with no overflow (top run x1). Holding the free tracks to 65%
instead would need about 150 um of strip and an outline near 1.7:1.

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
   * - Slice response register below a column to the port response register
     - 680 ps along the strip
     - 183 ps at the port, for the turn and the select

A run along the strip takes 600 to 700 ps. The ninth cycle of the load-hit
limit, first kept in reserve for a repeater register, is now taken by the match
at the centre (R15), so the load hit has no cycle left to spare.

The first placements of the top missed 888 ps by up to 341 ps, on the north
slices' ``rsp_valid`` to their own ``rsp_ready`` through the column arbiter and on
the fill path from the memory pins to the far columns. Each slice's response now
waits in a register of its own below the column, the column decides a cycle ahead
which response leaves, so ``rsp_ready`` is a flop, and fills pass two registered
stages. The placed top then meets 888 ps with ideal clocks (+8.7 ps), and misses
by 70 ps at global route on the runs from the grant registers to the far slices
and from the column's bus select to the port response registers.

With the 8x4 response crossbar, each slice's response register drives its own
bus without a select, and the select at the port's response register grows from
four data sources to eight. A slice register decides whether its response leaves
from its own credits alone, so the column's choice between its two slices is now
made only for store acknowledgements, on the narrow bus.

A response that reaches an idle port goes straight into the port response
register, which is edge 8 of the load hit. The longest such path runs from the
register of slice 7, below column 3, to the register of port 0, about 550 um
away. After the run along the strip, the same cycle holds the turn among the
port's 12 sources, whose valids arrive with the data, the fan-out of its choice
to the 135 select bits, and the 8:1 select (12:1 for id and err). The load hit
has no cycle in which a register could be added. The path is kept as built, and
the placement and global route of top run x1 judge it against the budget in the
table. If it misses, an arrival will go straight into the port register only when
it is the port's only candidate, with the port's slots empty and one valid
arriving, which is the case of a load hit without contention. Arrivals that
compete then go into their slots, where the turn works from registers. This adds
a cycle when several responses reach an idle port together, so ``loads_random``
and ``workload`` must then be run again.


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
placed in the slice's column. The top's request readies, response valids, miss
and evict valids and fill ready are gated with the synchronized core reset, whose
assertion is asynchronous, so they fall with rst_n and no transfer is made at the
first clk edge of a reset. The APB pready and pslverr are gated the same way
with the synchronized presetn. While either side of the APB handshake is in
reset, the other side's expected toggle follows the synchronized value that it
sees, so no access is performed twice. An access that has not completed when
STATUS bit 0 rises ends with pslverr. What the ports show during each reset is given
in the Niter-L2 interface, section Resets.


Scan
----

Every register but the reset synchronizers is a scan flop. Each chain stays in
one clock domain and holds at most 380 flops at sign-off of the base revision,
so that the late change can add its two flops without passing 400. The slice has
24 chains, 344 flops a chain for its 8,260 flops. The top had 56 chains on clk
for its 19,538 clk flops, 349 flops a chain. The response crossbar takes it to
about 23,820 scan flops on clk of its 23,918 flops, so it has 68 chains on clk,
at most 351 flops a chain, and one chain on pclk. The top brings each slice's
chains to scan ports of their own, 261 in each direction.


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
     - M1 and M2 rails in the strip, M7 straps over all with a pair on each
       slice's centre line, M8 and M9 mesh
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

The top's grid analysis takes a slice as one current, shared among its supply
stripes and fed into each at the stripe's centre, so the whole slice draws on
its centre line. A VDD bump column therefore runs along that line, with the VSS
column 2.5 um beside it, and M7 has a VDD and a VSS strap 0.31 um either side of
it, with vias to every stripe of the slice and every M8 strap. M8 carries 2 um
straps every 6 um for each rail and M9 1.5 um straps every 5 um, the widths at
the layers' limits. With columns 187.97 um apart (10 um channels), one centre
line falls 14 to 15 um from its bump column, and this grid's drop with the
slices alone is 2.39% on VDD and 2.45% on VSS, over the top's share. The columns
therefore stand 200 um apart, and their channels of 22.07 um miss the
requirements' limit of 12 um between partitions. The miss is open in this
revision; a slice 188 to 190 um wide would remove it, but at the 50% start
utilization such a slice stands at its macro stack's least height, and the two
layouts tried did not route.


Late change
-----------

The block is delivered in two revisions. The second, revision B, changes the
repair priority and is made after sign-off of the first, as a change to the
routed slice. What it changes at the ports is given in the Niter-L2 interface,
section Revision B.

In revision A a repair write waits for a cycle in which its copy has no read. In
revision B, once six repairs are outstanding in a slice, the next repair takes
its copy ahead of reads, and the slice deasserts ``req_ready`` for one cycle. A
repair write is one cycle in each copy, because the entry carries its row. The
request queue cannot overflow in either revision, because the ready rule
already assumes that nothing issues after the current cycle. The low cycle of
``req_ready`` is kept because the requirements ask for it.

Revision A already holds the lookups of a copy whose write register must empty,
while a fill waits for the register or the store buffer is full, and the copy's
register then writes in that cycle. Revision B adds a third reason for that
hold, so a repair written ahead takes a path through the issue logic and the
macro address and write-enable select that revision A already takes. The repair
queue had no count, so the change adds one.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Change
   * - ``l2_repair_queue``
     - ``crowded`` is 1 when six or more repairs will still be outstanding
       after the cycle: the valid entries that no write register has taken,
       plus the write registers that hold a repair (``queued``), less those
       that write theirs in this cycle (``writing``). The count and its
       compares with six, seven and eight read registers only, and
       ``writing``, which waits on the lookup's choice, picks among the
       compares at the end.
   * - ``l2_issue``, one for each copy
     - The flop ``repair_first`` is set for the next cycle when ``crowded`` is
       1 and the register keeps a repair (``repair_held``) or the queue offers
       a repair to this copy, and not when a fill beat loads the register.
       ``repair_ahead`` marks a repair written while ``repair_first`` is set.
   * - ``l2_request_queue``
     - ``repair_first`` joins ``fill_hold`` and ``buffer_full`` in
       ``copy_blocked``, and ``repair_ahead`` clears ``req_ready`` and its copy
       ``ready_held`` at the next edge.

The count's six is ``REPAIR_AHEAD_AT`` in ``l2_pkg``. The count and the
decision for the next cycle feed only the two new flops. The count first took
the registers that keep a repair past the cycle, which wait on the lookup's
choice. Patched into the routed slice, that put the popcount behind the lookup's
choice, and the path into ``repair_first`` missed by 560 ps at SS, so the writes
of the cycle now only choose among compares of a count of registers. The two
forms give the same ``crowded`` in every cycle, because a register that writes
its repair in the cycle is one that holds a repair. On the path from the
holds to the macro address, each copy gains one more input, which comes from a
flop like ``pending_a`` does. The timing of the patched layout has not been run
yet.

The slice synthesis of both revisions, with the same script and tool, gives
32,453 cells and 8,285 registers for revision B against 32,421 and 8,283 for
revision A. The two new registers are ``u_issue_a.repair_first`` and
``u_issue_b.repair_first``, and every register of revision A keeps its name.
The added logic alone, synthesized without the rest of the slice, takes about
50 cells, two of them the flops.

Six outstanding repairs are rare. Every lookup that finds an error is replayed
from the other copy, and the replay leaves the bad copy without a lookup for a
cycle, in which revision A writes a waiting repair. Repairs pile up only while
they cannot be written. A data repair waits while a store of its row is in the
store buffer, and a tag repair while a store of its way is, until the store has
drained into both copies, which in a busy copy also waits for free cycles. The
queue offers one repair at a time, so a ready repair whose copy's register is
taken holds back repairs of the other copy as well. In the testbench,
``repair_depth`` reaches six by finding half of sixteen bad rows in one copy
with stores to another line of the row while loads keep that copy busy. In the
run ``test=meet,repair_depth +seed=4`` on revision B, six repairs of slice 0
were written ahead of lookups. ``repair_six`` and ``repair_burst`` stay below
six outstanding repairs, so among the current runs only ``repair_depth`` takes
the new path.

Macro placement, partition pins, the clock tree and the top are frozen. The
change may add at most 150 cells and move at most 300, and its two flops join
existing clock leaves and scan chains. It is applied by a script to the routed
slice, proved equivalent to the patched RTL, and the top is signed off again
around it. The pipeline model's later-revision run checks that the ordering
rules hold with repairs ahead of lookups. At that model's size of two repair
entries it puts a repair ahead as soon as one is queued. The Python reference
model takes revision B as an option (``L2Model(revision_b=True)``), in which a
slice writes its oldest repairs after any request that leaves six or more
queued, until five are left, and its self-test runs the same traffic through
both revisions and compares the responses.

The RTL of revision B is the patch ``eco/rtl.patch``. ``make eco-rtl`` copies
``rtl/`` to ``build/eco/rtl`` and applies it, again whenever either changes,
and ``make eco-tb`` does the same for the testbench once ``eco/tb.patch``
exists. The design descriptions ``design_eco.json`` and
``designs/l2_slice_eco.json`` are written from revision A's by
``scripts/eco_designs.py`` (``make eco-designs``) and point at those copies, so
you must write them again and commit them after a change to revision A's.
``make eco-lint`` and ``make eco-bench`` lint the patched RTL and run the
testbench on it as ``make lint`` and ``make bench`` do for revision A. After
``make eco-rtl``, ``make slice-synth SLICE_BUILD=DIR SLICE_RTL='$(ECO_SLICE_RTL)'``
synthesizes the slice of revision B into its own folder, which is how the
figures above were made.

The layout of revision B is a patch of revision A's closed routed slice
(``make eco-slice``). What revision B adds is written once as logic between
nets that revision A already has, ``eco/repair_priority.sv``: the count of
outstanding repairs from the repair queue's registers, the write registers'
held repairs, the two new ``repair_first`` registers, ``repair_ahead`` and the
one-cycle fall of ``req_ready`` and ``ready_held``. Synthesis maps it alone to
budgets read from revision A's routed timing (``eco/repair_priority.sdc``).
``eco/splice.json`` names the net of each of its ports: registers by name, and
the conditions that revision A computes in unnamed gates (each copy's
``write_now`` and ``repair_valid``, ``fill_load`` and the lookup stall
``fill_hold || buffer_full``) through a probe netlist, revision A's RTL with
those conditions brought out to ports (``eco/probe.patch``).
``scripts/eco_splice.py`` finds the revision A net whose simulated value equals
each probe port's on two independent sets of random patterns. Revision A's
lookup hold ``pending_x && stall`` has no net of its own: synthesis folded it
into the 16 gates that select each queue entry's copy. The splice moves the
pins on the stall's nets in those gates to ``stall || repair_first_a ||
repair_first_b`` and those on copy x's pending nets to ``pending_x && (stall ||
repair_first_x)``, whose product is revision B's hold. Before the layout stage,
the script compares every endpoint of the patched netlist with the changed
RTL's synthesis on two more pattern sets, and stops on any difference; sign-off
then proves the final netlist equal to that synthesis. The layout stage
(``flow/slice/patch.tcl``) places each new cell at the weighted centre of the
cells it connects to, the nets of the late paths weighted eight times, so that
those cells stay near ``write_now`` and the new registers while the count's
early compares take the long wires. It legalizes the new cells alone, clocks
each new register from the leaf of its nearest ungated register and splices it
into that register's scan chain, and routes the touched nets; revision A's
closure, fill, GDS and view stages follow (runs/eco-02-revision-b-splice.rst).
