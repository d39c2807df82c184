Niter-L2 interface
==================

Niter-L2 is the second-level cache of one four-core cluster. It holds 128 KB in
eight slices, and each slice keeps each line twice, in copy A and copy B. Four
requester ports load and store 128-bit beats, a memory channel carries misses,
fills and evicts to a memory agent, and an APB port gives access to the
registers, the error log and error injection. A parity error in one copy costs a
replay from the other copy and a repair of the bad one, and the requester sees
only a longer latency.

This document describes the block as it is seen at the ports of ``l2_top``, in
enough detail for you to write a testbench from it.


Address map
-----------

Addresses are 40-bit byte addresses. A beat is 16 bytes and a line is 64 bytes
(four beats).

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Use
   * - 3:0
     - Byte within the beat. Byte ``i`` travels in data bits ``8i+7:8i`` and is
       enabled by ``be[i]``.
   * - 5:4
     - Beat within the line.
   * - 8:6
     - Slice (0 to 7).
   * - 14:9
     - Set (64 sets a slice). Bit 9 selects the copy that a lookup reads
       (0 for A, 1 for B).
   * - 39:15
     - Tag (25 bits).

The beat address is ``addr[39:4]`` and the line address is ``addr[39:6]``. Each
slice is four-way set associative. All of memory is cacheable.


Ports
-----

All ports but the two resets are synchronous to ``clk`` or ``pclk``. ``clk``
runs at 0.888 ns and ``pclk`` at 10 ns, with no phase relation between them.

Clocks and resets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low. Resets the clk domain and the slices.
   * - ``pclk``
     - in
     - 1
     -
     - APB clock.
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low. Resets the pclk domain only.

Requester ports
~~~~~~~~~~~~~~~

There are four requester ports, ``N`` = 0 to 3, each with the signals below. All
are on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``coreN_req_valid``
     - in
     - 1
     - A request is offered.
   * - ``coreN_req_ready``
     - out
     - 1
     - The port can take a request.
   * - ``coreN_req_write``
     - in
     - 1
     - 1 for a store, 0 for a load.
   * - ``coreN_req_addr``
     - in
     - 40
     - Byte address. Bits 3:0 are ignored.
   * - ``coreN_req_wdata``
     - in
     - 128
     - Store data. Ignored for a load.
   * - ``coreN_req_be``
     - in
     - 16
     - Byte enables of a store. Ignored for a load.
   * - ``coreN_req_id``
     - in
     - 6
     - Request identifier, returned with the response.
   * - ``coreN_rsp_valid``
     - out
     - 1
     - A response is offered.
   * - ``coreN_rsp_ready``
     - in
     - 1
     - The requester can take a response.
   * - ``coreN_rsp_data``
     - out
     - 128
     - Load data. For a store it carries nothing and need not be checked.
   * - ``coreN_rsp_id``
     - out
     - 6
     - Identifier of the request that this response answers.
   * - ``coreN_rsp_err``
     - out
     - 1
     - Both copies were bad where the request depends on them (see Errors,
       replay and repair).

Memory channel
~~~~~~~~~~~~~~

All memory channel ports are on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``mem_miss_valid``
     - out
     - 1
     - A miss is offered.
   * - ``mem_miss_ready``
     - in
     - 1
     - The agent can take a miss.
   * - ``mem_miss_addr[39:6]``
     - out
     - 34
     - Line address of the miss.
   * - ``mem_miss_tag``
     - out
     - 5
     - Miss tag, {slice[2:0], miss entry[1:0]}.
   * - ``mem_fill_valid``
     - in
     - 1
     - A fill beat is offered.
   * - ``mem_fill_ready``
     - out
     - 1
     - The block can take a fill beat.
   * - ``mem_fill_tag``
     - in
     - 5
     - Miss tag that the beat answers.
   * - ``mem_fill_beat``
     - in
     - 2
     - Beat within the line.
   * - ``mem_fill_data``
     - in
     - 128
     - Beat data.
   * - ``mem_evict_valid``
     - out
     - 1
     - An evict beat is offered.
   * - ``mem_evict_ready``
     - in
     - 1
     - The agent can take an evict beat.
   * - ``mem_evict_addr[39:6]``
     - out
     - 34
     - Line address of the evicted line.
   * - ``mem_evict_beat``
     - out
     - 2
     - Beat within the line.
   * - ``mem_evict_data``
     - out
     - 128
     - Beat data.

APB port
~~~~~~~~

All APB ports are on ``pclk``. The port follows APB3 with a 32-bit data bus.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``apb_psel``
     - in
     - 1
     - Select.
   * - ``apb_penable``
     - in
     - 1
     - Access phase.
   * - ``apb_pwrite``
     - in
     - 1
     - 1 for a write.
   * - ``apb_paddr``
     - in
     - 12
     - Byte address of the register.
   * - ``apb_pwdata``
     - in
     - 32
     - Write data.
   * - ``apb_prdata``
     - out
     - 32
     - Read data, valid when ``apb_pready`` completes a read.
   * - ``apb_pready``
     - out
     - 1
     - Completes the access phase.
   * - ``apb_pslverr``
     - out
     - 1
     - The access failed. Valid with ``apb_pready``.
   * - ``apb_irq``
     - out
     - 1
     - Interrupt, a level.

Scan ports
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Hold it at 0 in functional operation.
   * - ``scan_in``
     - in
     - 261
     - Chain inputs. Bits ``24k+23:24k`` feed the 24 chains of slice ``k``
       (k = 0 to 7), bits 259:192 the top's 68 chains on ``clk`` and bit 260
       its chain on ``pclk``.
   * - ``scan_out``
     - out
     - 261
     - Chain outputs, numbered as ``scan_in``.

The chains are stitched after synthesis. In the RTL all ``scan_out`` bits are 0
and ``scan_in`` has no effect.


Transfers
---------

All channels are valid/ready. A transfer happens on a rising edge of the
channel's clock at which valid and ready are both 1. The sender must hold valid
and the payload until the transfer, and the receiver may change ready at any
time. The block follows the same rule on the channels that it drives
(``coreN_rsp``, ``mem_miss``, ``mem_evict``), except that a core reset withdraws
its offers (see Core reset). The valid and ready signals that the block drives
come from registers, and apart from the resets no output of the block depends
combinationally on an input.

Each port accepts at most one request a cycle, and one slice takes at most one
request a cycle. One slice sustains one load a cycle, and one store every two
cycles, full-beat or partial (0.507 full-beat and 0.505 partial stores a
cycle), after a burst of at least six stores at one a cycle (26 full-beat or 25
partial stores from an idle slice). With the four ports always offering requests
to slices chosen at random, about half of them stores, full-beat or partial, and
taking responses at once, the block accepts at least 3.96 requests a cycle on
average over a long run. The same
holds for loads alone, because every slice has its own response path to every
port. Full-beat stores alone reach about 3.6 a cycle, because the two slices of
a column return their store responses over one shared path.


Requests and responses
----------------------

A request with ``write`` = 0 is a load of the beat that holds ``addr``. A
request with ``write`` = 1 is a store of the bytes that ``be`` selects into that
beat. ``be`` = 16'hFFFF is a full-beat store, any other value is a partial store,
and ``be`` = 0 changes no byte, but the store can allocate its line and mark it
dirty.

Each accepted request gets exactly one response, on its port and with its id.
A load is answered with the beat. A store is answered once it is held in the
slice's store buffer, which can be before a miss for its line has been filled.
Responses of one port can return out of request order. An id can be used again
once its response has been taken, and a port must not have two open requests
with the same id.

Loads and stores are ordered by beat:

* Requests of one port to one beat are performed in the order in which the port
  accepted them.
* Requests from different ports to one beat are performed in an order that the
  block chooses. Once the response of a store has been taken, any request that a port
  accepts afterwards is performed after it.
* A load returns the beat as left by the stores performed before it. All
  enabled bytes of one store are written together, so no load sees part of a
  store.
* Requests to different beats are not ordered with each other, even on one port.

The result of a run is therefore that of some serial order of all requests that
keeps each port's order to each beat and the rule on answered stores.

A line is written to memory only when it is dirty and is replaced by another
line. No request forces a write-back.

Responses at a port
~~~~~~~~~~~~~~~~~~~

Every slice has its own path to every port, so the slices can answer different
ports in the same cycle, and several slices can have responses for one port in
the same cycle. A port sends at most one response a cycle. It holds the others
and takes them in turn from twelve sources in a fixed cyclic order:

#. the load responses of slices 0 to 7,
#. the store responses of columns 0 to 3, where column k carries those of
   slices k and k+4.

After a response from one source, the port takes the next from the first source
after it in this order that holds one, wrapping from column 3 to slice 0. After
a core reset slice 0 has the first turn. The two slices of a column take the
column's store bus in turn. Responses of one source to one port leave in the
order in which that source sent them.

This gives a bound that you can check. While a source holds a response for a
port, each other source can send at most one response on that port before it, so
at most 11 responses of that port leave ahead of it. For example, if you hold
``coreN_rsp_ready`` at 0 until slices 0 to 7 each have a load response for port
N, the port then sends them in slice order, starting with the first slice after
the source of the response that it offered while ``coreN_rsp_ready`` was 0.

A slice sends its responses for all ports through one register, in the order in
which it makes them. Port N holds at most one response in its output register,
two load responses of each slice and two store responses of each column. When a
slice's share of these is full because ``coreN_rsp_ready`` is 0, the slice's
next response for port N waits in that register, and every later response of the
slice waits behind it, whatever its port. Once the slice's queues are full, the
slice takes no request from any port. A port that holds ``coreN_rsp_ready`` at 0
can therefore hold back the responses of other ports from the same slice, until
it takes responses again.

Load-hit timing
~~~~~~~~~~~~~~~

Edges are counted from the rising ``clk`` edge at which the port accepts the
request (edge 0). A load that hits is taken by the requester at edge 9 when its
slice and the port carry no other traffic and
``coreN_rsp_ready`` is 1. ``coreN_rsp_valid`` is then 1 in the cycle after
edge 8. The limit is 9 edges, so this path has no cycle to spare.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Edge
     - Register loaded
     - Work in the cycle before it
   * - 0
     - port input register, at the port's pins
     - input delay and capture
   * - 1
     - request buffer at the centre of the top
     - run along the top to its centre
   * - 2
     - grant register, at the centre
     - match of buffered requests to slices
   * - 3
     - slice request queue
     - run along the top into the slice
   * - 4
     - macro inputs
     - issue and address to the macros
   * - 5
     - compare register
     - SRAM read, tag compare, way select
   * - 6
     - slice response queue
     - parity check
   * - 7
     - slice response register, below the slice's column
     - response queue head to the top
   * - 8
     - port response register
     - run along the top to the port, turn among the slices
   * - 9
     -
     - the requester takes the response

Misses, replays, waits on the store buffer and busy response paths add cycles.
No latency other than the load hit is specified.


Memory agent
------------

The memory agent is the block's partner on the memory channel. It must keep the
following contract.

* It is reset with ``rst_n``. While ``rst_n`` is 0 it drops the fills that it
  still owes and any evict of which it has not taken all four beats. It sends no
  fill beat for a miss taken before the last reset.
* For each miss that it takes, it returns exactly four fill beats under the
  miss tag, one for each beat number 0 to 3. The beats can come in any order and
  after any delay, and the beats of different tags can be interleaved.
* The fill data is the line as held in memory when the agent takes the miss. An
  evict of which the agent has taken all four beats is in memory from then on,
  so it is ordered ahead of any later miss to the same line.
* It takes misses and evict beats without waiting for the block to take a fill.
  It eventually takes each miss and evict beat and sends each fill beat that it
  owes.

The block keeps the following rules in turn.

* A miss tag is used for a new miss only after the four fill beats of its
  previous miss have been taken. At most one miss is open for a line.
* An evict sends the four beats of one line in beat order 0, 1, 2, 3, with no
  beat of another line between them. ``mem_evict_valid`` can be 0 between the
  beats.
* An evict carries the line as left by all stores that the slice performed to
  it.
* A miss to a line is offered only after the last beat of any earlier evict of
  that line has been transferred, however long ``mem_evict_ready`` stays 0. You
  therefore never need to compare a miss with evict beats that you have not
  taken yet.
* Clean lines are replaced without an evict.
* ``mem_fill_ready`` does not depend on the requester ports, so fills are taken
  even while all four ``coreN_rsp_ready`` are held at 0.


Replacement
-----------

A miss replaces one way of its set, and the way can be seen in the address of
its evict and in the way field of error reports. Each set has a pseudo-LRU tree
of three bits, all 0 after a core reset. Bit 0 points to ways 0 and 1 when it is
0 and to ways 2 and 3 when it is 1. Bit 1 then chooses way 0 (0) or way 1 (1),
and bit 2 way 2 (0) or way 3 (1).

The victim is chosen among the ways that no open miss of the set holds, in this
order:

1. the lowest invalid way;
2. the way that the tree points to;
3. the lowest way.

When open misses hold all four ways, the miss waits. It can also wait for an
earlier miss of its set, as the meetings table says. The tree is updated when a
lookup hits (with the way that it hits) and when a miss is allocated (with its
victim). An update with way w points bit 0 at the other pair and the bit of w's
pair at the other way of that pair: for w = 2, bit 0 becomes 0 and bit 2
becomes 1.


Errors, replay and repair
-------------------------

Each copy protects its data and tags with even parity. Parity bit ``i`` of a
beat covers data bits ``16i+15:16i``, and the parity bit of a tag entry covers
its tag, valid and dirty bits. A lookup (the read of a load or store) reads one
copy of a set: the four tags, the four ways' beat and the parity row of that
beat. It checks all four tags, the beat of each valid way, and the beat of a way
whose fill has already written it. The beats of other invalid ways are never
checked, and the reset walk writes tag entries with good parity, so the random
contents of the macros at power-up cause no error.

A load depends on the four tags and on the beat of the way that it hits. A store
depends on the four tags and on every beat that its lookup checks, because it
writes the whole parity row of its beat into both copies. When a lookup finds an
error that its request depends on, its result is dropped and the request is
executed again from the other copy. The other copy's tags give the address and
state, and its data gives the beat. The good data, or the good tag, is then
written over the bad copy by a repair. For the requester the only trace of this
is the extra latency. When the replay also finds an error that the request
depends on, the request is answered with ``coreN_rsp_err`` = 1. The response
data of such a load is unspecified, a store that ends this way is not performed,
and the line is left as it is.

A load that hits a good beat is answered from its lookup even when the beat of
another valid way is bad. The slice then reads the other copy once more, without
a response, to queue the repair of that way. The same holds for a load replay:
an error in another way of the other copy does not end the load, and no repair
is queued from a copy that has an error of its own. A store that finds one way
bad in copy A and another way bad in copy B is therefore answered with
``coreN_rsp_err`` = 1 and not performed, while loads of each of those ways are
answered correctly from the copy in which that way is good.

Each lookup that finds an error makes one report to the error log. A replay that
also finds an error makes a second report, with fatal = 1 when that error ends
the request. The read that only repairs makes no report. When one lookup finds
several errors, its report names a tag error ahead of a data error, and the
lowest way among them. Each further lookup that reads a bad beat before its
repair has been written makes another report, so the number of reports for one
bad beat depends on the traffic.

A data repair is dropped when a newer store to the same set and beat arrives, or
when a fill or store writes its beat and way. A repair of another way of that
row waits until the store has been written into both copies. A tag repair is
dropped when anything writes its tag entry, as every store and fill into that
way does. The newer write then leaves both copies correct, or leaves the error
for a later lookup to find again. A load that is waiting for its replay is never overtaken by a younger
store to its beat. A repair that finds all eight entries of the repair queue
full is not queued, and the error stays in its copy until a later lookup finds
it again.

Only lookups check parity. Fills, evicts and repairs make no report. An error in
the copy that lookups to a set do not read stays hidden until a replay reads it
or a write to the same parity row of that copy replaces it.

Revision B
~~~~~~~~~~

The block is delivered in two revisions, which differ only in when a repair is
written. In the base revision, revision A, a repair write waits for a cycle in
which no lookup reads its copy. Revision B gives repairs priority over lookups
once six of them are outstanding in a slice. Every other rule of this document
holds for both revisions.

A repair is outstanding from the cycle after it enters its slice's repair queue
until the cycle in which it is written, or up to the end of the cycle in which
it is dropped. A copy is held for a repair in cycle t+1 when, at the end of
cycle t, six or more repairs of the slice are outstanding and one of them is
due in that copy: the copy's write register holds a repair that it has not
written yet, or the oldest repair that is ready to be written (the one that the
queue offers next) belongs to that copy. A copy is not held while its write
register is empty, nor in the cycle after a fill beat has loaded the write
registers.

While a copy is held, no lookup issues into it, and its write register writes
what it holds. That is normally the repair. If a store-buffer drain still holds
the register, the drain is written and the repair follows in the next cycle,
provided that six repairs are still outstanding. Fill beats and the reads of an
eviction take the copy ahead of the repair, as they take it ahead of lookups.
Repairs are therefore written in the order in which the queue offers them, at
most one a cycle in each copy, until five are left.

The slice's ``req_ready`` (a port of ``l2_slice``) is 0 in the cycle after each
cycle in which a held copy writes a repair, whether or not a lookup was waiting
for that copy, and otherwise follows the base rule. A drain written ahead of a
repair does not lower it.

.. list-table:: A repair written ahead of lookups in copy A
   :header-rows: 1
   :widths: 10 60 30

   * - Cycle
     - Copy A
     - Slice ``req_ready``
   * - t
     - a lookup, and six repairs are outstanding at the end of the cycle
     - base rule
   * - t+1
     - the oldest repair is written, and the lookup that was due waits
     - base rule
   * - t+2
     - the waiting lookup issues
     - 0
   * - t+3
     - lookups as usual
     - base rule

The lookup that loses its cycle is the one that the slice would have issued
into the held copy. That is the returned request at the head of the return
queue (a replay, or a request that waited for a fill) if it belongs to that
copy, and otherwise the oldest queued request that is free to issue, if it
belongs to that copy. It keeps its place and issues in the first cycle in which its copy is
not held and its hazards allow, which is the next cycle unless another repair
is written ahead. In the held cycle a lookup into the other copy can issue
instead, except when a returned request waits for the held copy, which stops
all issue for that cycle. No request is lost, because the top sends a slice
only what its request queue can hold, and requests to one beat keep their
order, because they read the same copy and a younger one never issues before an
older one. At the ports of ``l2_top`` the low ``req_ready`` keeps the request
arbiter from granting that slice for one cycle, so a request to the slice waits
one cycle longer in its port's request buffer for each repair written ahead.

A repair written ahead keeps the ordering rules of revision A. It is dropped by
a newer store or fill of its beat and way, a data repair waits while a store of
its row is in the store buffer and a tag repair while a store of its way is, and
the writes into one copy leave its write register in the order in which they
entered it. A fill beat goes ahead of it. A store that arrives in the cycle in
which a repair of its beat is written ahead is performed after the repair. A
repair therefore never undoes a store or a fill, and every load returns the
same data in both revisions.

The revisions differ at the ports only as follows:

* Requests to a slice with six or more outstanding repairs can take one cycle
  longer for each repair written ahead.
* A bad beat or tag whose repair has been written ahead is not found again, so
  in the same run revision B can make fewer error reports, with lower counts,
  than revision A.
* A repair that found the queue full in revision A can find room in revision B,
  and an upset of the good copy is less likely to meet an unrepaired bad one,
  so a request that ends with ``coreN_rsp_err`` = 1 in revision A can be
  answered correctly in revision B.

Six outstanding repairs are rare. Every lookup that finds an error is replayed
from the other copy, which leaves the bad copy without a lookup for a cycle, so
repairs found one at a time are written as they are found in both revisions.
Repairs pile up while they cannot be written, mainly while a store to another
way of their row waits in the store buffer until it has drained into both
copies. To reach six, plant bad beats in sixteen rows of one copy of one slice,
keep that copy busy with loads to its other sets, and find half of the bad beats
with stores to another line of their row, whose repairs then wait for those
stores, and the other half with loads. The testbench's ``repair_depth`` test
works this way.

Error log
~~~~~~~~~

The error log holds eight entries, kept in the order in which the reports
arrived. Reports from several slices in one cycle are logged in slice order.
All reports are counted in ``ERR_CORRECTED`` (fatal = 0) or ``ERR_FATAL``
(fatal = 1). A report that finds the log full sets ``OVERFLOW`` and is not
logged.

The log takes one report a cycle and holds each slice's next report in a
register until then. A report whose slice still has a report waiting also sets
``OVERFLOW`` and is not logged, but it is counted. A report is always logged
when the log has room and its slice has made no other report in the 8 cycles
before it.

Entries stay until ``LOG_CLEAR`` empties the log. Reading does not remove them.

Error injection
~~~~~~~~~~~~~~~

Writing ``INJECT`` with ARM = 1 corrupts one parity bit of the next write into
the chosen copy of the chosen slice. With KIND = 0 the next write into that
copy's data and parity macros (a fill beat, a store drain or a repair) is
written with bit 0 of the written way's parity byte inverted, so the error
covers data bits 15:0 of that beat. With KIND = 1 the next write into that
copy's tag macros (a fill, a store drain, which always writes the tag entry, or
a tag repair) is written with its tag parity bit inverted. The data and tag
bits are always written correctly. The reset walk's writes are not corrupted.

ARM reads 1 until the write has been made and then returns to 0. Writing
``INJECT`` again replaces the pending request, and writing ARM = 0 cancels it
unless the write has already been made.

Note that a write into a parity row rewrites the parity of all four ways. A
later drain, fill or repair into the same row of the same copy can therefore
remove an injected data error before a lookup finds it.

Because a lookup checks all four tags of its set, you can make both copies bad
without a race. Inject a tag error into the copy that the set's lookups do not
read with the fill of one line, then one into the other copy with the fill of
another line of the same set. Every
later lookup of that set then finds an error in both copies and is answered
with ``coreN_rsp_err`` = 1, until the next core reset.


APB registers
-------------

Registers are 32 bits wide at byte addresses. Bits not listed read 0 and ignore
writes. A write to a read-only register is ignored and completes without error.

.. list-table::
   :header-rows: 1
   :widths: 13 15 8 8 14 42

   * - Address
     - Name
     - Access
     - Domain
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - pclk
     - 0x4E4C3201
     - Block identifier.
   * - 0x004
     - ``SCRATCH``
     - RW
     - pclk
     - 0
     - 31:0 free for software.
   * - 0x008
     - ``IRQ_ENABLE``
     - RW
     - pclk
     - 0
     - 0: assert ``apb_irq`` while the error log is not empty.
   * - 0x00C
     - ``STATUS``
     - RO
     - pclk
     - see text
     - 0: the core domain is in reset. 1: the error log is not empty.
   * - 0x100
     - ``INJECT``
     - RW
     - clk
     - 0
     - 0 ARM, 1 COPY (0 A, 1 B), 2 KIND (0 data, 1 tag), 6:4 SLICE.
   * - 0x104
     - ``ERR_CORRECTED``
     - RO
     - clk
     - 0
     - 31:0 count of reports with fatal = 0, saturating at 0xFFFFFFFF.
   * - 0x108
     - ``ERR_FATAL``
     - RO
     - clk
     - 0
     - 31:0 count of reports with fatal = 1, saturating.
   * - 0x10C
     - ``LOG_STATUS``
     - RO
     - clk
     - 0
     - 3:0 entries held (0 to 8). 8 OVERFLOW.
   * - 0x110
     - ``LOG_CLEAR``
     - WO
     - clk
     - 0
     - Write 1 to bit 0 to empty the log and clear OVERFLOW, to bit 1 to clear
       both counters. Reads 0.
   * - 0x120 + 4i
     - ``LOG_i``, i = 0 to 7
     - RO
     - clk
     - 0
     - Entry ``i`` of the log, 0 the oldest (fields below).

.. list-table:: Fields of ``LOG_i``
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Meaning
   * - 0
     - valid
     - The entry holds a report.
   * - 2:1
     - beat
     - Beat of the lookup.
   * - 4:3
     - way
     - Way whose beat or tag was bad.
   * - 10:5
     - set
     - Set of the lookup.
   * - 13:11
     - slice
     - Slice that made the report.
   * - 14
     - copy
     - Copy that was bad (0 A, 1 B).
   * - 15
     - kind
     - 1 for a tag error, 0 for a data error.
   * - 16
     - fatal
     - The report came from a replay whose error ended the request with
       ``coreN_rsp_err`` = 1.

An entry that holds no report reads 0. For a tag error the beat field holds the
beat of the request whose lookup found it.

``STATUS`` bit 0 and bit 1, and the state that ``apb_irq`` follows, are taken
from the clk domain through synchronizers and follow it within four ``pclk``
cycles. ``apb_irq`` is ``IRQ_ENABLE[0]`` and the synchronized log-not-empty
flag. A report and a ``LOG_CLEAR`` in the same cycle are ordered freely, and so
are an injection being made and a write to ``INJECT``.

Access timing
~~~~~~~~~~~~~

An access to a pclk-domain register completes in its first access-phase cycle
(no wait state). So does an access to an unmapped address, which completes with
``apb_pslverr`` = 1, reads 0 and writes nothing. Addresses with ``paddr[1:0]``
other than 0 are unmapped.

An access to a clk-domain register is carried into the core domain and its
acknowledge back, each through a two-flop synchronizer, so it completes with
wait states. It normally completes in its fifth access-phase cycle, and always
within eight ``pclk`` cycles of the start of its access phase. The access is performed exactly once when it completes with
``apb_pslverr`` = 0.


Resets
------

Both resets are asserted asynchronously and released synchronously inside the
block. You must keep the clocks running during reset, hold ``rst_n`` at 0 for
at least 40 ns (four ``pclk`` cycles, so that the APB side sees it) and hold
``presetn`` at 0 for at least four ``pclk`` cycles. At power-up apply both, in
either order. Each reset can also be applied alone, at any time, and the other
domain keeps working.

Core reset
~~~~~~~~~~

``rst_n`` resets the core domain: the requester ports, the slices, the memory
channel and the clk-domain registers. It is a cold reset of the cache.

* ``coreN_req_ready``, ``coreN_rsp_valid``, ``mem_miss_valid``,
  ``mem_evict_valid`` and ``mem_fill_ready`` fall to 0 as soon as ``rst_n``
  falls, without waiting for a ``clk`` edge. An offer that is open at that
  moment is withdrawn, and no transfer takes place at the first rising ``clk``
  edge at which ``rst_n`` is 0.
* After ``rst_n`` returns to 1, each slice walks its 64 sets and writes a zero
  tag entry into each way of both copies. ``coreN_req_ready`` and
  ``mem_fill_ready`` stay 0 during the walk, and no miss or evict is sent. The
  walk ends within 100 ``clk`` cycles of the rising edge of ``rst_n``.
* After the walk all lines are invalid. The first request after
  ``coreN_req_ready`` rises is taken and served normally.
* Requests accepted before the reset get no response. Responses, misses and
  evicts in progress are abandoned, and store-buffer, repair and miss entries
  are cleared.
* Dirty data is lost. Memory then holds what the agent had received in complete
  evicts before the reset.
* ``INJECT``, ``ERR_CORRECTED``, ``ERR_FATAL``, the error log and OVERFLOW are
  cleared. ``SCRATCH`` and ``IRQ_ENABLE`` keep their values.

``STATUS`` bit 0 shows the core reset as seen by the pclk domain. It covers
``rst_n`` and the release of its synchronizer, not the reset walk, so you can
write ``INJECT`` during the walk.

An APB access to a clk-domain register completes with ``apb_pslverr`` = 1 when
``STATUS`` bit 0 is 1 at the start of its access phase or becomes 1 before the
access completes. Its write is dropped and it reads 0. A write that had already
been carried across when the reset started can have been performed, but the
reset then clears the register. No access is performed twice, and an access
that starts after ``STATUS`` bit 0 has returned to 0 is performed normally.

APB reset
~~~~~~~~~

``presetn`` resets the pclk domain only: ``SCRATCH``, ``IRQ_ENABLE`` and the
APB side of the handshake. ``apb_pready`` and ``apb_pslverr`` fall to 0 as soon
as ``presetn`` falls, and ``apb_irq`` is 0 from the first rising ``pclk`` edge at
which ``presetn`` is 0. All three stay 0 until the reset ends.

An access that is open when ``presetn`` is asserted does not complete. The
requester, which is reset with it, must drop ``apb_psel`` and start the access
again after the reset. A clk-domain write of that access can have been
performed once, or not at all, and it is never performed after the reset. The
first access after ``presetn`` returns to 1 is performed normally.

Traffic on the requester ports and the memory channel, and the clk-domain
registers, are not affected by ``presetn``.


Meetings on one address or resource
-----------------------------------

The table gives the outcome wherever requests can meet. Where it says that the
order is free, any outcome of the rules in Requests and responses is correct.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Meeting
     - Outcome
   * - Several slices have responses for one port in the same cycle
     - The port sends one a cycle, in the turn given in Responses at a port.
   * - Port N holds ``coreN_rsp_ready`` at 0 while a slice has more responses
       for it than port N can hold
     - The slice's later responses, for every port, wait until port N takes
       responses again, as described in Responses at a port.
   * - Two ports send requests to one beat in the same cycle
     - The order is free. Each store is applied whole, and a load returns the
       beat before or after each store.
   * - Store, then load of the same beat, one port
     - The load returns the beat with the store's bytes.
   * - Load, then store to the same beat, one port
     - The load does not see the store.
   * - Store on one port, load of that beat on another
     - The order is free, unless the store was answered before the load was
       accepted. The load then sees the store.
   * - Partial stores to one beat, from one or more ports
     - Each byte holds the value of the last store in the serial order that
       enabled it. The bytes of one store are not split between two places in
       the order.
   * - Request to a line that has an open miss
     - The request waits in the slice for the fill and is then performed in the
       order received. A store is answered once it enters the store buffer
       after the fill, a load after the fill.
   * - Two misses to one line
     - Only one miss is sent. The second request waits for its fill.
   * - Misses to one set from several ports
     - Up to four misses of one set can be open at once, each holding a
       different victim way. When open misses hold all four ways of the set, a
       further miss to that set waits for one of them. Any request to the set,
       a hit too, can also wait for the fill of an earlier miss of its set, so
       fewer than four misses of one set may be open.
   * - Request to a line whose way is being evicted
     - The request waits until the way has been refilled and then misses. Its
       miss is sent after the evict's last beat, and its fill returns the
       evicted data.
   * - Load waiting for its replay, younger store to the same beat
     - The load returns the beat without the younger store.
   * - Repair pending, newer store or fill to the same beat and way
     - The repair is dropped. Both copies hold the newer data.
   * - Tag repair pending, write to the same tag entry
     - The repair is dropped. The newer tag stands in both copies.
   * - Lookup of a bad beat while its repair is pending
     - The lookup finds the error again, makes a second report and replays.
   * - Revision B: a repair is written ahead of a lookup into its copy
     - The lookup issues in a later cycle and keeps its order to its beat. If
       it reads the repaired beat, it finds no error there.
   * - One way bad in copy A and another way of the same row bad in copy B
     - Loads of every way of the row are answered with the good data and
       ``coreN_rsp_err`` = 0. A store to the row is answered with
       ``coreN_rsp_err`` = 1 and not performed, as described in Errors,
       replay and repair.
   * - ``LOG_CLEAR`` and a report in the same cycle
     - The order is free, and the log and the counters take the report on the
       same side of the clear.
   * - Write to ``INJECT`` as the injection is made
     - The order is free. A write with ARM = 1 arms a new injection.
   * - APB access to a clk-domain register during core reset
     - Completes with ``apb_pslverr`` = 1 as described in Core reset.
   * - APB access open when ``presetn`` is asserted
     - Abandoned as described in APB reset.
   * - Request, miss or fill in flight at core reset
     - Abandoned. No response, fill or evict belongs to it after the reset.
