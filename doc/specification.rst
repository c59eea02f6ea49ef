Buller-SRPE design specification
================================

Buller-SRPE is the SRP initiator and memory-key translation engine of the
dual-port NDR host channel adapter. Its translation side checks the R_Key of
every RDMA read and write request from the four transport lanes against a
region descriptor and returns a physical address. Its SRP side builds SRP_CMD
IUs from host requests and completes SRP_RSP IUs back to the host. The engine
runs on one core clock of 1.0625 GHz (941 ps) with a 100 MHz APB clock for
its registers, and is built in ASAP7.

What is seen at the ports and registers, with every format and ordering rule,
is in the interface specification. This document describes how the engine is
built to meet it. Where either disagrees with the requirements, the
requirements stand. Figures marked as estimates rest on the kit's views, on
the typical-only view of the SRAMs, or on small static timing runs of
hand-built paths with the kit's libraries and layer resistance and
capacitance. They are replaced by measured figures as the flow reaches each
stage.

Levels
------

Translation is spread over eight identical slices. The slice is hardened once
and placed eight times under one top, which holds everything else.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - clocks
     - modes
   * - top
     - ``srpe``
     - 1
     - ``core_clk``, ``apb_pclk``
     - ``func``, ``shift``
   * - slice
     - ``srpe_slice``
     - 8 (``u_slice_0`` to ``u_slice_7``)
     - ``core_clk``
     - ``func``, ``shift``

Each level has a base and an ECO sign-off configuration, both under the
locked limits of that level. A slice learns its index from ``slice_id[2:0]``,
which the top ties off, because a hardened block takes no parameter
overrides.

Units
-----

Top units:

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``tp_port`` (x4)
     - request input register and 6-entry request queue, limit of 13
       translations in flight, 13-entry result queue ending in the output
       register
   * - ``req_xbar``
     - at the west end of the spine: slice decode from ``rkey[10:8]``, one
       request credit counter per slice, the greedy dispatch decision of at
       most one request per port and per slice each cycle, the port bus
       registers, and the 4:1 select beside each column
   * - ``res_xbar``
     - along the spine: a 10-entry receive buffer per slice beside its
       column with one registered offer per port, one 8:1 round-robin
       arbiter per port, result credits, and the per-slice and per-epoch
       flags of results not yet accepted (``res_pending``)
   * - ``walk_port``
     - 8:1 arbiter over slice walk requests, the 16 request credits toward the
       DMA engine, request formatting, and the broadcast of walk returns
   * - ``srp_cmd``
     - SRP command builder and the SRP request-limit credit
   * - ``srp_rsp``
     - 32-entry tag table, SRP_RSP parsing, host completions
   * - ``apb_regs``
     - APB registers in the ``apb_pclk`` domain
   * - ``mgmt``
     - core side of the registers: commands, enables, counters, the
       registered broadcast to the slices
   * - ``reset_sync``, ``cdc_sync``, ``clock_gate``
     - wrappers of the reset synchronizers, bit synchronizers and ICG cells

Slice units:

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``slice_io``
     - 7-entry input buffer, request credits, result output register, result
       credits, walk request credits
   * - ``slice_lookup``
     - hit pipeline S1 to S4 and the S1 slot priority
   * - ``walk_table``
     - ``WALKS`` outstanding walks and the one-cycle in-flight check
   * - ``miss_buffer``
     - 16 parked requests, each linked to a walk or waiting for one
   * - ``page_walker``
     - two-level table walk per walk entry, walk requests and returns
   * - ``slice_mgmt``
     - SRAM clear after reset, descriptor writes, invalidations, sweeps,
       epoch bit, counter pulses
   * - ``mem_desc``
     - one ``fakeram_256x128``, the 256 region descriptors of the slice
   * - ``mem_way`` (x2)
     - one ``fakeram_256x64`` each, the two translation cache ways
       (``mem_way0``, ``mem_way1``)

``WALKS`` is a localparam of the slice, planned at 8 and accepted from 4 to
12. Every width in the slice is derived from it.

Hit pipeline
------------

A hit takes 12 cycles from acceptance at ``tpN_req`` to valid at
``tpN_res``, against the limit of 13 in the requirements.

.. list-table::
   :header-rows: 1

   * - cycle
     - place
     - work
   * - 1
     - top, west end
     - ``tp_port`` input register and queue, slot written and its slice
       registered beside the pins
   * - 2
     - top, west end
     - rank registers take the new slot, its same-slice bits and ready bit
   * - 3
     - top, west end
     - dispatch decision, grants registered
   * - 4
     - top, west end
     - granted request registered onto its port bus, column selects registered
   * - 5
     - slice pins
     - input buffer entry written
   * - 6
     - S1
     - local key, set index ``va[19:12] ^ local_key``, SRAM address and enable
   * - 7
     - S2
     - descriptor and both ways read, read data registered
   * - 8
     - S3
     - key, generation, access and bounds checks, page index, tag compare
   * - 9
     - S4
     - hit result formed, or the miss goes to the in-flight check
   * - 10
     - slice pins
     - result output register
   * - 11
     - top, west end
     - receive buffer of the slice
   * - 12
     - top, west end
     - port arbitration into the ``tp_port`` result register

The set index needs no descriptor field, so the descriptor and both ways are
read in the same cycle. S1 to S4 never stall. A request enters S1 only with a
result credit and a reserved ``miss_buffer`` entry, and a hit releases its
reservation in S4.

S1 slots are given in this order:

#. descriptor writes and invalidations,
#. the invalidation sweep, when its slot of 16 is due,
#. fills and waiter completions,
#. replays of parked requests,
#. new requests from the input buffer.

The sweep also takes any slot that nothing else wants. A descriptor command
uses two slots, a read and later a write (see Generations and invalidation).

The descriptor SRAM is enabled only in a cycle whose S1 slot uses it: a
lookup or replay, a command's read or write, or the clear after reset. A
walk entry's stale mark and error flag are set only while its walk is live.
Both stay as they were when the walk completes and are cleared when the entry
is allocated again, so a free entry may still hold them. Neither rule shows
at the ports, and the bench may not reach inside the design, so no run
catches a design that breaks them.

Dispatch
~~~~~~~~

Each port holds up to seven requests, in its input register and six queue
entries, and a matrix keeps their arrival order. ``tpN_req_ready`` is
registered and falls once six are held after the cycle's grant, and the
seventh place takes the request accepted in the cycle it falls. It stays low
after reset until every slice has sent its first request credit.

The lane pins load a free slot directly, and the port registers which slot
was written and the request's slice beside them. The ranks take the new slot
from those registers a cycle later, so no path runs from a lane pin into the
dispatch, as for every other top port. This costs a cycle of hit latency and
one place per port. With six places the cycle model gives about 3.958 hits
per cycle for random keys, below the 3.96 goal, and with seven it gives about
3.98, as the ranks written from the pins did.

Each place has a valid bit in the port, set on the edge that accepts a
request and cleared on its grant. The free place, the count that sets ready
and the write strobe to the ranks are taken from these bits, never from the
ranks' own valid bits, which lag a cycle. The place for the next request is
chosen a cycle ahead and registered: the place granted in this cycle, else
the lowest place free after this cycle's write. That place loads the pins in
every cycle in which ready is high, with or without valid, so the enable of
its clock gate comes from registers alone, and a place loaded without valid
stays free. The lane pins never meet the gates' early clock. The ranks take at most one new
request per port per edge, so two requests of one port never arrive in the
same cycle and their age order is the order the ranks take them.

Dispatch is greedy and is decided in one cycle. The four ports are taken one
after another in a rank order. The first port takes its oldest request whose
slice is open to it. Each later port takes its oldest request whose slice is
open to it and not yet taken by a port ranked before it, so a port that loses
its first choice falls back to its next request in the same decision. A slice
is open to a port when it has a request credit to spare and is not reserved
for another port. Both are decided in the cycle before, from registered state
and without that cycle's grants. A slice has a credit to spare when its
credits after every earlier decision, plus the credit it returns in that
cycle, less one for the slice that cycle's decision may take, leave at least
one. The slot is freed at the end of the decision
cycle, the slices taken are registered and subtracted from their credit
counts a cycle later, and the grants are registered. In the next cycle each
granted request is copied from its slot onto its port's bus register, and
the 4:1 select of its slice's column is registered beside it. The slot can
take a new request on the same edge that copies it. A request still passes
an older one of its own port that waits for a busy slice.

The rank order steps through all 24 orders of the four ports in a fixed
sequence of 24 cycles. In every such sequence each port of any set of two or
three ports comes first among them in the same number of cycles, so ports
that all want one busy slice share it equally. A rotation by one place each
cycle does not, since it puts port 0 ahead of port 1 in three cycles of four.

A port whose oldest request loses its slice, for want of a credit or to a
port ranked before it, reserves that slice, and the slice then opens to that
port alone until it dispatches there. The order sequence alone does not
share a slice that runs short of credits, because the cycles in which the
credit count is zero recur with the slice's own pattern (one slot in 16
during a sweep) and fall on the same orders. The ports asking a slice are
those below their limit whose oldest request names it. Each cycle, each
slice decides its reservation for the next from registered state, not from
the grants:

* A reserved slice whose port asks and has the slice open is taken by that
  port, since its oldest request is ready and no other port may take the
  slice. The reservation passes round robin over the other asking ports.
* A reserved slice whose port asks without a credit stays reserved.
* A reserved slice whose port no longer asks passes round robin over the
  asking ports, or is freed when none asks, so a stalled lane never closes
  a slice to the other ports.
* A free slice open to the first asking port in rank order is expected to go
  to that port, and is reserved round robin over the other asking ports.
  Without a credit it is reserved round robin over all asking ports.

The last case misjudges a cycle in which a port ranked before the first
asker takes the slice with a younger request. The first asker then loses
without a reservation in that cycle and asks again in the next. The request
credit counters are 4 bits wide.

The decision is the longest loop at the west end, because every port waits
for the slices taken by the ports ranked before it. Its path runs from the
registered slot, credit and reservation state through the four ranks to the
same registers, and it is built for depth:

* The order for the next cycle is known a cycle ahead, so each port's slot
  state is held in rank position. Each step of the sequence swaps two
  neighbouring ranks (eight steps repeated three times), so every rank
  position loads from its own rank or a neighbour.
* Each slot records, when it is written, whether its slice equals that of
  every slot of the other ports, so a later rank tests the slots taken
  before it with a few gates rather than by decoding slices. The new
  request's registered slice is compared as a number with the numbers kept
  beside the slots.
* Each slot holds one ready bit, set when the slot is valid, its port is
  below the limit and its slice is open to its port, so a rank starts from
  one register bit per slot. The open part is formed from registered state
  in the cycle before, so only the slot's own grant and its port's limit
  reach the bit after the last rank.
* Each rank forms its choice for each of the eight cases of the rank above
  it (one of its seven slots or none) and selects among them once that grant
  is known, so the chain adds an 8:1 select per rank rather than a full
  choice. The slices taken two or more ranks above are masked at the last
  gates of each choice.
* The credit counters take the slices taken from a register a cycle late,
  and the reservations are decided from registered state, so neither waits
  for the grants. The in-flight counts and ready are formed for both
  outcomes of their port ahead of the grants.
* The slot data is not on the loop. It is selected in the next cycle from
  the registered grant, and the granted slot's slice, which sets its
  column's 4:1 select and is the credit taken, comes with it from the port,
  which keeps the slice number beside the slot data. The rank registers
  therefore drive no column select, and the placer can keep them near the
  lane pins.

Estimate of the loop at SS with 28 ps uncertainty and 5% OCV, for the four
ports and ``req_xbar`` synthesized with the top's settings, scan flops
swapped in, placed in a core sized for 45% utilization and timed with
placement parasitics and ideal clocks:

.. list-table::
   :header-rows: 1

   * - structure
     - synthesized cells
     - worst loop slack, placed
   * - open bits per slice, decoded before rank 0
     - 30,644
     - -86.7 ps
   * - ranks 2 and 3 carried over two ranks above (49 cases each)
     - 36,942
     - -114.0 ps
   * - open bits per slot, taken from the grants and same-slice bits
     - 36,842
     - -118.0 ps
   * - open bits per slot, decoded after the last grant (built)
     - 32,271
     - -46.4 ps

The wider case sets cut logic levels but added more in fanout buffers once
placed, so they were not kept. With ``repair_design`` and ``repair_timing``
aimed at a 50 ps margin, the built structure reaches +45.9 ps on the loop
and on every path of the block, and a higher aim does not raise it. The
repair resized 1,203 cells, 987 of them to a faster threshold voltage, and
added 100 buffers. The worst path after it runs from a slot's age bit
through the four ranks and the open bit of the slice taken to the open bit
of another slot. A further 36 endpoints lie within 5 ps of it, most of them
slot open bits and credit counts. Note that small netlist changes move these
figures by tens of picoseconds. Holding the candidate bits a second time in
the other polarity, to halve their load, gave -90.4 ps placed and +27.5 ps
after repair.

These estimates were of the first form, in which the open bits, credit
counts and reservations were selected by the rank that took each slice after
the last grant. After detailed routing of the top (run T14) that loop read
-89.0 ps, with the credit counters at -69.8 ps and the reservation pointers
at -73.7 ps, and no skew can help a loop whose registers launch and capture
each other. The open bits, credit counts and reservations were then taken
off the loop as described above. Both forms were synthesized alone with the
top's recipe and timed with ideal clocks and no wires:

.. list-table::
   :header-rows: 1

   * - figure
     - first form
     - built
   * - cells
     - 13,734
     - 12,484
   * - worst register to register arrival
     - 718.3 ps (a live bit to a reservation pointer)
     - 639.9 ps (a live bit to a ready bit, through the reservations)
   * - worst slack into the credit counters
     - 212.2 ps
     - 687.7 ps
   * - worst slack into the live bits
     - 243.8 ps
     - 317.0 ps

The longest path of the built form no longer passes a grant, so it is not a
loop with the decision.

Results
~~~~~~~

Each slice keeps one registered offer per port in ``res_xbar``, the oldest
entry of its receive buffer for that port. Each port takes one offer per
cycle, round robin over the slices offering to it, so a slice can give up to
four results in one cycle, one to each port, and a result never waits behind
a result for another port. The west end counts the results taken from each
slice and sends ``res_credit`` in every cycle in which it owes the slice a
credit, so credits owed for several results taken in one cycle go back one per
cycle. An offer that is taken is replaced in the next cycle by the next
oldest entry for the same port, or by the result arriving for that port.
Each offer is a one-hot entry index and a valid bit, and the offered data
is selected from the registered index, so only the port's 8:1 select follows
its grant.

Each port allows at most 13 translations in flight, counted from dispatch
until its lane accepts the result, and holds a 13-entry result queue whose
head is the output register. A port at the limit proposes nothing. Every
result therefore has a place waiting in its port, and a stalled lane never
leaves results in the receive buffers, where they would hold result credits
that every port needs. A result goes straight into the output register when
nothing is queued ahead of it, so the queue adds no latency. The limit for
the next decision is formed from the registered count alone, so a result that
the lane accepts frees its place one decision later, and the lane's ready
never reaches the dispatch within a cycle. A hit at full rate is therefore
counted at the decisions of the 11 cycles from its grant to the cycle after
its acceptance, so a port streaming one hit per cycle needs a limit of 12,
and 13 keeps one place spare.

``res_pending`` is formed from the valid bits of the receive buffers and the
port result queues, so it is exact. A result counts from the cycle after it
reaches the receive buffer until the cycle after its lane accepts it.

Credit loops
~~~~~~~~~~~~

Every hop between top and slice is credit-based with the buffer at the
receiver, so no ready travels along the spine. A buffer sustains one item per
cycle only if it holds at least one credit for every cycle of its loop.

* Request loop, 6 cycles. A request leaves its input buffer entry for S1, the
  slice registers ``req_credit`` a cycle later, the west end counts it, the
  decision takes the credit, the port bus register is loaded, the entry is
  written again, and the new request can enter S1 in the next cycle. The
  input buffer holds 7 entries, one more than the loop, so the second
  dispatch cycle cost one entry. A slice taken in every cycle never has a
  credit held back by the spare-credit rule of the dispatch, so the rule
  costs nothing at full rate. It holds one back only after a cycle in which
  the slice was not taken.

  At the slice pins the request data goes straight into the entry at the
  write pointer, which loads in every cycle unless the buffer is full, and
  ``req_valid`` only loads a register. The count and the write pointer take
  the request a cycle later, and until then the registered valid is added
  to both, so the request can enter S1 in the next cycle and the loop keeps
  its length. No clock gate or adder sits behind the pin, which is what the
  request bus's budget of 224 ps needs (Spine hop).
* Result loop, 8 cycles. The result credit is taken when the request enters
  S1 (cycle 6 above). The result reaches the receive buffer in cycle 11 and
  leaves it in cycle 12, when ``res_credit`` is sent. The slice counts the
  credit in cycle 13 and can start a request on it in cycle 14. The receive
  buffer holds 10 entries per slice (``RES_CREDITS``), two more than the
  loop. A result that waits at the west end for its port keeps its credit,
  and credits owed for several results taken from a slice in one cycle go
  back one per cycle. With random keys and sweeps running in every slice,
  the cycle model gives 3.96 or more with 10 entries and falls below it
  with 8 (test ``test_result_buffer_of_ten_under_sweeps``).
* A slot that leaves S4 without a result (a miss that parks or merges, or a
  replay that parks again) returns its result credit to the slice's own
  counter in that cycle, so parked requests hold no result credit. Fills,
  completions and replays take a credit at S1 like lookups.
* Walk request hop, ``WALK_CREDITS`` = 2 entries per slice in ``walk_port``.
  A walk makes two reads, so this hop is far from limiting.
* ``miss_buffer`` reservation, 4 cycles. A hit holds its reserved entry from
  S1 to S4, and the entry can be reserved again in the next cycle, so one
  hit per cycle needs 4 free entries. With 16 entries the hit rate stays
  whole while up to 12 misses are parked, and it falls by a quarter for each
  parked miss beyond that.

In the slice, ``res_credit`` and ``walk_req_credit`` go straight into their
counters, and the walk return is registered at the pins.

Note that the spare cycle of hit latency is not free. A repeater
register on the request path adds one cycle to the request loop, which the
spare input buffer entry covers once. A repeater register on the result path
adds one cycle to the result loop and then needs an eleventh receive buffer
entry per slice. Neither is planned.

Throughput
~~~~~~~~~~

One hit per slice per cycle is sustained while no fill, completion, replay,
sweep or command takes a slot. With the sweep slot reserved, the worst case
under a running sweep is 15 hits in 16 cycles. The four ports sustain four
per cycle when their keys spread over the slices.

With keys spread at random the ports take 3.985 hits per cycle in the
testbench (run ``random_keys``, with the ranks taking new requests a cycle
after the pins), and the cycle model of the dispatch gives 3.98 over 20,000
cycles, against 3.26 for the one-pass dispatch it replaced. The first built
form, with exact credits and reservations taken from the grants, gave 3.984
in the testbench, and the ranks written from the pins gave 3.983. The model
also shows ports that share one slice, with or without a running sweep,
getting equal shares to within one request.

Miss path
---------

In-flight check
~~~~~~~~~~~~~~~

A miss in S4 compares its local key, page index and generation against every
live walk entry that is visible and not stale. On a match the request merges,
so it is parked in ``miss_buffer`` and linked to that walk. Otherwise it takes
a free entry in the same cycle and is parked as the first waiter. The entry
is written at the end of the cycle, so the request one cycle behind sees it.
This compare, merge and allocate cannot be pipelined, because a request one
cycle behind on the same page would otherwise start a second walk.

To keep this loop short, the fields of the miss are written on every S4 miss
into the entry that the free-entry priority pick chose from registered state
at the start of the cycle. A free entry holds nothing, so the write is
harmless when the request merges. Only the live bit, the link to the waiter
and the walk number depend on the match result.

Estimate of the loop at SS with 5% OCV, RVT cells and plain flops, the check
synthesized, placed and repaired on its own with ideal clocks:

.. list-table::
   :header-rows: 1

   * - structure
     - ``WALKS``
     - arrival at the register
   * - fields written into the pre-picked entry
     - 8
     - 556 ps
   * - fields written into the pre-picked entry
     - 12
     - 634 ps
   * - field write enabled by the match result
     - 12
     - 850 ps

The register must see data by about 880 ps (941 ps less 28 ps uncertainty and
about 33 ps setup). The first structure leaves about 250 ps at 12 walks for
the miss buffer link, the replay reservation and real wires. The second has
about 30 ps and is not used. The check is placed compactly in the middle of
the slice, between the SRAMs.

Walks and fills
~~~~~~~~~~~~~~~

A walk reads the directory entry and then the leaf entry, each as one 32-byte
walk request (addresses in the interface specification). On the leaf return:

* the frame is written into the way that the set's LRU bit chooses,
* the fill's S1 slot carries the first waiter, and every further waiter takes
  an S1 slot of its own, so every completion has a result slot,
* the fill is forwarded into the S2 read data register and the S3 compare when
  their set matches,
* the walk entry stays visible to the check until the fill has passed S4, so a
  request that looked up before the fill neither misses nor starts a walk,
* after that the entry is hidden from the check but keeps its number and
  frame until its last waiter has left, so a number is never reused under a
  parked waiter.

The way to fill comes from one LRU bit per set, held in flops. A hit points
the bit at the other way and a fill toggles it, so two fills to one set in
consecutive slots take different ways.

A miss that finds every walk entry busy stays parked without a walk. When an
entry frees, it is reserved for the oldest such request, which is replayed
from S1 and takes the entry in S4, so a newer miss cannot take it first. One
reservation is held at a time. While any request is parked without a walk, a
new miss that does not merge queues behind it in order instead of
allocating, even when an entry is free.

A walk that fails, or goes stale by an invalidation, fills nothing. A stale
walk issues no further reads. The entry of a failed or stale walk is hidden
from the check once its first completion has passed S4, and then waits for
its last waiter like any other.

Completions of waiters take their status in this order: KEY when the walk
went stale, then WALK_ERROR when it failed, and OK otherwise. DISABLED is
checked on lookups and replays only, so a waiter completes with the outcome
of its walk even if its slice has been disabled since.

``walk_port`` holds 16 request credits toward the DMA engine for the whole
engine, while the slices together can hold up to 64 walks. Miss throughput
therefore scales with ``WALKS`` only while fewer than 16 walk reads are
outstanding across the engine. A walk return is never refused, because every
outstanding read owns its return. Returns are broadcast to all slices with
one register stage per column, and the slice named by the tag takes them.
The pin register serves as the stage of the east column, so the slices of
column ``c`` see a return 4 - ``c`` cycles after it is at the pin.

Generations and invalidation
----------------------------

The 3-bit generation of a descriptor belongs to the hardware. Every cache way
entry and walk entry records the generation under which it was made, and a
hit or a merge needs the current one.

Both commands read the old word in one S1 slot and write the new one in a
later slot:

* An invalidation writes the old word back with valid 0 and the generation
  plus 1, even when the descriptor is already invalid, so old way entries
  stop hitting at once.
* A descriptor write ignores the generation field of the staged word. It
  keeps the stored generation, adding 1 when the old descriptor was valid, so
  a write over a valid descriptor is an invalidation first.
* After its read, either command waits while the key is pending or active in
  the sweep (see Sweeps). A write over an invalid descriptor never waits.

The write is forwarded to S2 to S4 as a kill. In the cycle the write is in
S1, every lookup or completion of that key in S2 to S4 ends with status KEY
and allocates or merges nothing. In the same cycle the walks of that key are
marked stale, the key's pending bit is set and the slice epoch bit flips.
Every result carries the epoch of its slice on ``res_epoch``. The result that
leaves S4 in that cycle still carries the old epoch. ``mgmt_ack`` leaves the
slice 5 cycles after the write was in S1.

Sweeps
~~~~~~

The generation wraps after eight invalidations of one key, so every
invalidation also clears that key's entries from both ways. The slice keeps a
pending bit and an active bit for each of its 256 local keys (rule 1 below).

* An invalidation of key K sets pending[K].
* A pass starts when any pending bit is set and no pass runs. It copies the
  pending bits into the active bits and clears the pending bits.
* The pass visits the 256 sets and clears every way entry whose local key is
  active. A visit takes a read slot, looks up the active bits of both entries
  one cycle after S3, and takes a write slot only when a way holds a valid
  entry of an active key. A fill to that set between the read and the write
  replaces the way it wrote, so the write leaves that way alone. A pass takes
  at most 512 S1 slots, and at one slot in 16 under full load it ends within
  8,192 cycles (7.7 us).
* An invalidation of K waits, unacknowledged, while pending[K] or active[K]
  is set. It therefore waits at most two passes (16,384 cycles). Commands for
  other keys do not wait.

A pass also clears entries that were filled after the invalidation under the
new generation. That costs a miss and keeps the pass simple.

Done rules
~~~~~~~~~~

A command is done on the APB side as follows:

.. list-table::
   :header-rows: 1

   * - command
     - done when
   * - WRITE_DESC, INVALIDATE_KEY
     - the addressed slice has acknowledged (the request one cycle behind the
       write has left S4) and every result of that slice from the old epoch
       has been accepted at its port (rule 2)
   * - LOAD_SRP_LIMIT
     - the cycle of the ``srp_limit_load`` pulse to ``srp_cmd``
   * - READ_COUNTER
     - the counter value is held in RDATA, which is loaded only by a
       READ_COUNTER that ends done
   * - unknown opcode
     - no effect, and done after the same handshake as any command, or
       failed under the command rules

Unaddressed slices acknowledge a broadcast in the next cycle. ``mgmt`` starts
a command only once every slice has left reset and finished its SRAM clear,
and runs one command at a time. For the epoch drain, ``mgmt`` keeps each
slice's epoch bit and flips it when the addressed slice acknowledges. Once it
holds all eight acknowledges it waits two cycles and then waits until its
registered copy of ``res_pending[2*slice + old epoch]`` is zero. The lane rule
bounds that wait.

The drain relies on the last old-epoch result reaching ``res_pending`` before
``mgmt`` samples it. The measured margin is 3 cycles, so the path from the
slice's ``res_valid`` to ``res_pending`` may grow by up to 3 cycles relative
to the path of ``mgmt_ack`` to ``mgmt`` before a result can be missed. A
register stage added to the result path, or removed from the acknowledge
path, uses this margin.

Rules from the second review
----------------------------

The plan was worked through a second time before the RTL. These six rules
came out of it and are part of the design.

#. **Sweep bits.** Each slice keeps a pending and an active bit per local key,
   a pass serves every key pending at its start, and a repeat invalidation of
   a key waits while either of its bits is set. One sweep register cannot
   serve an invalidation of a second key while a pass runs, and a key left
   without a sweep would hit again after its generation wraps.
#. **Done waits for old results.** An invalidation or descriptor write is done
   only when every result of its slice from the old epoch has been accepted
   at a port. A result granted under the old descriptor can otherwise wait in
   the west end behind a slow lane and be accepted after software has been
   told the key is gone.
#. **Commands cut by a core reset fail.** The APB side reports a command as
   failed when the core domain was in reset at any time between the CMD
   write and its acknowledge, and a CMD write seen during core reset fails at
   once. During an APB reset the core loads its seen toggle from the
   synchronized APB toggle, and a command that finishes later acknowledges
   with that value. Without this, a command lost in a core reset reads as
   done, and after an APB reset the old command's acknowledge would report a
   new command done before it ran.
#. **Lane rule and port result queues.** A lane holds ``tpN_res_ready`` low
   only for its own flow control, and never for more than 64 consecutive
   cycles while ``tpN_res_valid`` is high. Rule 2 makes done wait on lanes,
   so a lane that waits on another port could stall commands without bound.
   Each port also limits its translations in flight to 13 and queues their
   results itself (see Results), so a stalled lane never holds the receive
   buffers and result credits of a slice, and the other ports keep running.
#. **Joint reset.** In core reset the core toggles load 0 while the
   synchronized APB reset is asserted and the synchronized APB toggle
   otherwise, and in APB reset the APB toggle loads the synchronized core
   acknowledge. When each side copies the other in a joint reset, toggles
   that start unequal can keep swapping, and the edge left at release runs a
   command from staging registers that have no reset.
#. **Result buffers of 10.** Each slice has 10 receive buffer entries and 10
   result credits, the 8-cycle result loop and two for results that wait at
   the west end for their port. Fewer than 8 cap a slice below one hit per
   cycle.

The models of the walk messages and of the slice pipeline check the miss path,
generations, sweeps and done rules cycle by cycle. What they found and what
they leave out is recorded in the model checking document.

SRP side
--------

``srp_cmd`` takes a host request (a header beat and up to 16 descriptors,
two per beat), allocates the lowest free tag of the 32-entry table in
``srp_rsp``, and streams an SRP_CMD IU whose indirect descriptor table is held
entirely in its partial list. A request waits before its header while the
table is full or the request-limit credit is zero. The credit is loaded only
by the LOAD_SRP_LIMIT command, which software issues after SRP login, and
grows by the REQUEST LIMIT DELTA of every SRP_RSP. ``srp_rsp`` looks up each
SRP_RSP by tag, writes the host completion and frees the entry. A response
with an unknown opcode or a tag not in use is counted and dropped. The byte
layouts are in the interface specification.

Framing
~~~~~~~

``srp_cmd`` takes a whole host request before its IU starts. A request ends
on ``host_req_last`` whatever its count says, so the engine never loses
framing on a malformed request:

* a count above 16 is taken as 16,
* descriptor beats beyond ``ceil(n / 2)`` are taken and dropped,
* a ``last`` before ``ceil(n / 2)`` descriptor beats gives an IU with the
  descriptors received, so its count is twice the descriptor beats, and a
  header beat with ``last`` gives an IU with ``n = 0``.

The unused second descriptor of an odd count is stored as zeros and adds
nothing to the total length, which is the sum modulo 2^32.

``host_req_ready`` never falls within a request. It is low after reset, while
the credit is 0, while the tag table is full, and from a request's last beat
until the last beat of its IU is loaded into the output register.

Credit
~~~~~~

The request-limit credit is 16 bits, 0 after reset, and saturates at 0 and
65535. A load, a response's delta and an allocation each take a cycle of
their own, so the credit path holds one adder. A load takes effect one cycle
after ``srp_limit_load``. A delta is applied one cycle after it is valid, or
one cycle later when a load falls in that cycle. A tag is never allocated in
a cycle that applies a load or a delta.

Responses
~~~~~~~~~

``srp_rsp`` handles one SRP_RSP at a time and takes the later beats of an IU
and drops them. A response is stale when its opcode is not 0xC1, any of tag
bytes 8 to 14 is not zero, byte 15 is 32 or more, or the entry is not in use.
A stale response only pulses ``srp_stale_pulse`` to the counter. Otherwise
the completion is valid 2 cycles after the first beat, and the entry is freed
one cycle after the completion is accepted.

Registers, clocks, resets and test
----------------------------------

Registers
~~~~~~~~~

The register map is in the interface specification. A command crosses from
``apb_regs`` to ``mgmt`` by a toggle handshake. The opcode, argument and
staged descriptor are held stable from the CMD write until the acknowledge,
so they cross without synchronizers and are captured only after the
synchronized toggle shows the command. Only the toggles, the reset states,
CTRL and core ready pass through ``cdc_sync``. Counter reads return by the
same handshake. The staging registers, CMD and RDATA have no reset, and
opcode 0 is no operation. While the two toggles disagree, which happens only
for a few cycles after overlapping resets, a start is refused and the command
ends at once as failed. ``mgmt`` broadcasts commands and slice enables to the
slices over registered buses with one stage per column, and column ``c``
drives slices ``c`` and ``c`` + 4. Core ready is the registered AND of the
registered ready bits of the slices.

``apb_regs`` answers every transfer with zero wait states. Such a slave loads
its read data at the end of the setup phase, so the APB inputs are not
registered at the pins. They are decoded straight into the registers within
the 5 ns input budget, and only the read data and ``apb_pslverr`` are
registered. ``apb_pready`` is itself a register. It is low while the
synchronized APB reset is asserted and rises one edge after it ends, so a
transfer started in the first cycle after ``apb_presetn`` rises gets one or
two wait states, depending on where the release falls against ``apb_pclk``,
and then completes normally.

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - domain
   * - ``core_clk``
     - 941 ps
     - 10 ns
     - every unit except ``apb_regs``
   * - ``apb_pclk``
     - 10 ns
     - 10 ns
     - ``apb_regs``

The clocks are asynchronous. Every crossing carries either a synchronized bit
or data held stable by the handshake, and is bounded in the constraints by a
maximum delay that ignores clock latency instead of a clock group, so its
delay stays checked. Clock gating uses ICG cells behind ``clock_gate`` on
every register bank of 16 bits or more with an enable. The wrapper ORs the
bank's reset into the enable, so a gated bank sees the edges that reset it.
A gate's clock arrives well ahead of the registers' clock, to which the port
budgets refer, so the host request and walk return pin registers are not
gated by their valid pins. The host request pin register loads in every cycle
that ``host_req_ready`` is high, and the walk return pin register in every
cycle that a walk read is outstanding. Their ungated valid flops mark the
beats that were taken.

Resets
~~~~~~

``core_rst_n`` and ``apb_presetn`` are asserted asynchronously and released
through ``reset_sync`` (two edges). Every other flop has a synchronous reset,
because no ASAP7 scan flop has an asynchronous one. The synchronized core
reset passes one register at the top, which resets the top units, and one
register per column, which resets the two slices of that column. The four
column registers are equal, so they are kept apart in synthesis. Up to run
T18 they were merged into one register that drove all eight slice reset
pins from the middle of the spine.

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
   * - ``core_rst_n``
     - every core-domain unit, with the core toggles reloaded as rules 3 and
       5 state. Descriptors
       and cached translations are discarded, because the slices write zeros
       to all 256 words of their SRAMs in 256 cycles after release and hold
       their credits and command acknowledge until then. The transport lanes,
       the DMA engine and the queue engines share this reset, so no walk
       credit, walk return or SRP_RSP from before it arrives after it.
   * - ``apb_presetn``
     - CTRL, STATUS and the APB side of the handshake. A command still running
       in the core finishes there, and a new command waits behind it (rule 3).
   * - both
     - as both above. The toggles of both sides settle at 0 (rule 5).

While a domain is in reset every port it drives holds ready and valid low,
and walk returns are ignored. Port behaviour during and after each reset is
in the interface specification, which sets each reset's minimum length, and
the joint one, at 8 ``apb_pclk`` periods (80 ns) with both clocks running.
That length covers the longest chain each reset must complete, with more than
twice the margin:

.. list-table::
   :header-rows: 1

   * - reset
     - chain that must complete
     - length
   * - core alone
     - the reset reaches every slice flop (top register, column register, one
       edge), the core toggles reload from the synchronized APB toggle, and
       the APB side samples the core reset state (two-flop synchronizer, and
       one edge more so that the reset is seen before the acknowledge)
     - about 3 ``apb_pclk`` periods
   * - APB alone
     - the APB toggle reloads from the synchronized core acknowledge, then the
       core, still seeing the synchronized APB reset, reloads its seen toggle
       from the synchronized APB toggle
     - about 3 ``apb_pclk`` periods and 3 ``core_clk`` cycles
   * - joint
     - the APB reset flag reaches the core (one APB register, two core
       edges), the core toggles load 0, then the APB toggle loads the
       synchronized 0
     - about 4 ``apb_pclk`` periods

A random start state is cleared by the same chains, because every flop on
them is reloaded while its reset holds. The resets may be released in either
order.

While ``mgmt`` is idle and does not see the APB reset, it copies its seen
toggle into its acknowledge toggle. This repairs the handshake after resets
shorter than the minimum. Resets outside the specification can still rerun
the last command, which was seen in about 1 of 200 rounds of overlapping
short resets.

Test
~~~~

Scan is full. Each slice has two chains and the top exposes 17. Chains 0 to
15 each run from ``scan_in`` through one slice chain and then a share of the
top's ``core_clk`` flops in that slice's column, and end on a flop beside the
east edge, where the ``scan_out`` ports are. Each slice chain starts on a
flop of the ungated tree, because a flop behind a clock gate sees the edge
later at FF than at SS, and from ``scan_in`` its scan input then left no
delay that met both the functional setup and the shift hold (S27). Chain 16 holds the ``apb_pclk``
flops. No chain mixes clocks or
ends on the first stage of a synchronizer. ``test_mode`` bypasses the reset
synchronizers and the reset tree, so the reset pin controls reset in test,
and ``scan_en`` drives the test enable of every ICG.

Floorplan
---------

Slice
~~~~~

The slice is sized from 56% utilization counting the SRAMs, at 1:1.5:

.. list-table::
   :header-rows: 1

   * - item
     - area
   * - cells, estimate
     - 3,400 um2
   * - ``fakeram_256x128``, 16.72 x 84 um
     - 1,404 um2
   * - 2 x ``fakeram_256x64``, 16.72 x 42 um
     - 1,404 um2
   * - total
     - 6,209 um2
   * - core at 56% (6,209 / 0.56)
     - 11,087 um2
   * - outline planned, 86 x 129 um
     - 11,094 um2 (56.0%)
   * - outline at freeze, 93.096 x 140.94 um
     - 13,121 um2, locked at 13,125 um2

The descriptor SRAM stands flush with the north edge on the west side and
the two ways are stacked flush with the north edge on the east side, 84 um
together. Their pins face the logic between them, and their read data pins
face south. That leaves a 52.6 x 84 um region between the SRAMs, where the
in-flight check sits, and an 86 x 45 um band along the south edge for the
pin registers and the pipeline. The cells fill about 41% of this free area
(3,400 of 8,285 um2) before halos.

As built, the cells took 3,334 um2 at synthesis and 3,736 um2 as scan flops,
so the core was sized for 56% after 15% of growth at 92.0 um wide. Two rules
of the kit then set its height. The SRAM pins are 24 nm squares on M4, which
the router reaches only along an M4 track, so the core grows a row at a time
until the SRAMs, flush with its top edge, have every pin on the track grid
(518 rows, 139.9 um). The two ways stand 0.48 um apart, ten M4 tracks,
because abutted ways put the upper way's lowest pin wire against the lower
way's obstruction. The routed slice has 4,176 um2 of cells, 54.7% of its core
with the SRAMs (run S8).

The seven-entry input buffer took the cells to 3,388 um2 at synthesis and
3,799 um2 as scan flops, and the same rule then asked for a core 92.448 um
wide, a 13,182 um2 outline (run S10). The floorplan now holds the core to the
locked outline, 92.016 x 139.86 um, so the added cells raise the utilization
instead.

Every pin is on the south edge, and the lower row is mirrored so every
slice faces the spine.

.. list-table::
   :header-rows: 1

   * - interface
     - pins
   * - clock, reset, ``slice_id``
     - 5
   * - requests and request credit
     - 132
   * - results, epoch and result credit
     - 101
   * - walk requests and credit
     - 50
   * - walk returns
     - 265
   * - management bus, acknowledge, ready
     - 144
   * - ``cfg_enable``, ``stat_pulse``
     - 5
   * - test
     - 6
   * - total
     - 708

The 93 um edge has about 1,940 M5 tracks (48 nm pitch). At two tracks a pin
the 708 pins take 1,416 of them (73%). The slice's own M5 straps cost tracks at
the edge, so the pins are placed between the straps, and M3 (2,388 tracks)
is the reserve.

Top
~~~

Four slices stand above a west-to-east spine in orientation R0 and four
below it in MX, so every slice faces the spine. The spine holds every top
unit. The outline is built up as follows:

.. list-table::
   :header-rows: 1

   * - direction
     - parts
     - total
   * - width
     - west strip 10, four slices of 93.096, three channels of 10, east strip 20
     - 432.384 um
   * - height
     - strip 4, slice 140.94, spine 74, slice 140.94, strip 4
     - 363.88 um

The requirements hold channels to 10 um. The plan put the outline at 414 x
340 um around 86 x 129 um slices. The slices came out at 93.096 x 140.94 um
(1,724 sites by 522 rows, see Slice), which sets the outline at RTL freeze
to 432.384 x 363.88 um (157,336 um2, locked at 157,400 um2). The spine stays at 74 um, 4 um more
than its wires strictly need, because it is the congested part.

Port pins by edge:

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - slots
   * - west
     - ``tp*``, ``core_clk``, ``core_rst_n``
     - 914
     - 1,348 beside the spine on M4 and M6
   * - east
     - host, IU, walk, scan and test
     - 1,338
     - 1,348 beside the spine, overflow beside the rows
   * - north
     - ``apb_*``
     - 83
     - 166 on M5 and M7 at the 10 um channel mouth between columns 1 and 2

A slot is two tracks, so 74 um gives 770 slots on M4 and 578 on M6. APB
reaches the spine through the channel between columns 1 and 2, where
``mgmt`` is placed. ``walk_port`` and the SRP units are at the east end,
``tp_port``, ``req_xbar`` and ``res_xbar`` at the west end.

The spine carries the four request buses along its length, the result buses
to the west end, the walk requests to the east end, the walk return and
management broadcasts, credits and scan. The wires crossing each gap between
columns:

.. list-table::
   :header-rows: 1

   * - bus
     - columns 0 and 1
     - columns 1 and 2
     - columns 2 and 3
   * - request buses (4 x 128) and column selects
     - 530
     - 524
     - 518
   * - results (100 per slice) and credits
     - 612
     - 408
     - 204
   * - walk requests and credits (50 per slice)
     - 100
     - 200
     - 300
   * - walk return broadcast
     - 265
     - 265
     - 265
   * - management broadcast and slice replies
     - 156
     - 170
     - 156
   * - ``res_pending`` and scan
     - 24
     - 32
     - 24
   * - total
     - 1,687
     - 1,599
     - 1,467

M7 is vertical and the slices own M1 to M6 under it, so every horizontal top
wire runs in the spine on M4 and M6. 74 um of spine gives 1,541 M4 and 1,156
M6 tracks. The top's M6 straps (0.288 um pairs every 5.4 um) take about
160 of the M6 tracks, which leaves about 1,000, and with a quarter lost to
vias, pin access and the spine's own logic about 1,900 are usable on the two
layers. The peak of 1,687 uses 89% of that. This is the first thing global
routing checks, and the detailed router's violations in the west half of the
spine are the second. We route the result buses on M6 (800 of the 1,000 free
tracks) because that hop has the tighter budget (see Timing budgets).

The first global route of the top (run T4) confirmed the estimate: 628
overflowing edges, every one horizontal in the west half of the spine and
none by more than 3 tracks, with M7 3% used. That run still had a 70 um
spine, M4 derated to 80% and 14,483 hold buffers in the spine. With the
74 um spine above, M4 to M7 kept at 90% of their tracks and 7,995 hold
buffers (run T7), global routing ends with no overflow after four extra
passes. M4 is 37% used over the whole die and M6 27%. Note that the clean
route owes as much to the looser derating of M4 (90% against 80%) as to the
wider spine. Later runs place about 1,650 hold buffers at the tree (run
T11), most of them on scan paths and on the top's short paths into the
slices, and the derating stays at 90%, so the check that decides is the
detailed router's count of violations in the west half.

Since the per-port result offers, the request crossbar's band at 160 to
200 um from the west edge carries about 2,600 nets across each vertical
line (T28), against about 3,000 horizontal tracks with half of M2 counted.
T28's global route did not converge there. M2 now keeps seven tenths of
its tracks in the global route, and T30's route stage ended with no
overflow after nine extra passes (``runs/result-path.rst``). Whether the
detailed router takes M2 at that share in the spine's crowded west end has
not yet been seen on this RTL.

Spine placement
~~~~~~~~~~~~~~~

The top's cells come to about 17,400 um2 at placement (T28), against about
32,000 um2 of spine, so the spine has room for every unit. What
matters is where each unit sits along the data flow, and how densely:

* West end. The four ``tp_port`` units sit beside their own lanes' pins,
  with the dispatch decision beside them. The placer puts the port bus
  registers about 160 to 200 um from the west edge, between the lanes and
  the four column selects that they feed (run T28).
* Result crossbar. Since the per-port offers, the placer puts each slice's
  receive buffer and offer selects along the spine beside the slice's
  column (80 to 400 um from the west edge in T25 and T28). Each port's
  result is then gathered from the east column to the west one, and
  ``res_xbar`` keeps the partial result after each column through
  synthesis, so one 81-bit bus per port crosses each column boundary.
  Gathered in slice order, the partial results crossed the middle of the
  spine up to four times, and 2,974 signal nets crossed it at x = 250 um
  against about 3,200 horizontal tracks (T25). In column order 1,916 did
  (T28).
* Columns. Each column's registered 4:1 select sits against its slice's
  request pins (19 to 36 um from the slice's west edge), and the
  management broadcast stage against the management pins (0 to 19 um).
* Middle. ``mgmt`` sits under the APB mouth between columns 1 and 2.
  ``walk_port`` runs from east of it to the east edge, since its per-slice
  request buffers take the walk requests from every column and its
  arbiter and credit counter serve the walk pins.
* East end. ``srp_cmd`` and ``srp_rsp`` sit beside the host and IU pins.

Before the per-port offers, the west end held about 56% of the top's cell
area (``tp_port``, ``req_xbar`` and ``res_xbar``), so it was the dense part
whatever the target density. At the stock target of 60% its bins filled to 55 to 78%
at placement and up to 95% after the tree and hold repair (run T11), the
detailed router started from about 45,000 violations there and took
2 h 49 min on 12 threads. A lower target density spreads the west end
along the spine and pulls its tightly coupled units apart: at 40% the
offers of ``res_xbar`` moved away from the port queues and the global
route missed setup by 17 ps on those paths. Global placement pads every
cell on each side, which spreads a unit's densest bins into its own
surroundings rather than along the spine. The later legalizations drop the
padding, because the tree and hold buffers would otherwise not fit where
the spine is densest, and the bins are judged again after the tree and hold
repair.

With the per-port offers the top grew to about 102,000 placed cells, and
at the 60% target the placer spread them into the channels and the edge
strips, up to 140 um from the logic they serve (T24, -249.7 ps). Soft
blockages now keep global placement out of each channel beyond 20 um from
the spine, out of the edge strips and out of the west strip beside the
rows, and with two sites of padding the cells take 65% of the open area,
so the target is 70%. The west strip beside the rows was kept open until
T28, whose placer filled it with lane logic. Those cells' wires came down
through the strip's 10 um beside the west pins' wires and left about 90 of
vertical overflow where the strip meets the spine.

Clock trees
-----------

The slice's tree is built by OpenROAD from BUFx4, BUFx8 and BUFx12 LVT
cells, with sink clusters of up to 16 registers within 30 um and the clock
wires estimated on M5. Clock gates get their own subtrees. After
legalization each gate is measured at SS by the mean arrival at its
registers against the mean of all registers, as at the top (below): a
gate more than 15 ps late moves its clock pin one stage up the tree, and
an early one gets BUFx4 ahead of it. The top's tree has a script of its
own, described after the slice's figures.

The tree builder would put the slice's three SRAMs on a macro tree of their
own. Their clock pins are instead taken off the net before the tree is built,
and afterwards fed from the net after the root buffer, each through a BUFx4
beside its pin. An SRAM then samples its inputs ahead of the registers that
drive them (15 to 34 ps at FF), which keeps hold buffers off most SRAM
inputs. Setup into the SRAMs keeps over 500 ps, so the earlier clock costs
nothing there.

Measured on the closed slice of run S9c, by the sign-off run (port
registers and clock pin slew) and by the project's clock report (the rest):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - mean clock arrival at the registers
     - 240.5 ps
     - 171 ps (port registers)
     - 139.3 ps
   * - skew at the registers
     - 40.0 ps
     -
     - 27.5 ps
   * - port registers off their mean, at most
     -
     - 11.3 ps
     -
   * - worst clock pin slew
     -
     - 45.8 ps
     -
   * - SRAM clock pins, mean
     - 155.3 ps
     -
     - 92.8 ps

The slice's routed views give the top its clock insertion, the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of its Liberty view
(about 124 and 244 ps at SS from the clock pin). At the top, the slice clock
pins are taken off the net before the tree is built, like the SRAMs in the
slice, and the tree builder balances the top's registers and clock gates
alone. Each slice pin then hangs on the ungated part of that tree at the
point whose arrival, plus the wire to the pin, leads the pin's target by
about 50 ps, through a BUFx4 beside the pin. The target is the mean arrival
at the top's registers less the slice's latest insertion, so that the
slice's latest registers see the edge with the top's. Further BUFx4 beside
the pin then take up the lead, one at a time, until the slice's latest
registers are within 10 ps of that mean at SS. Tapping the tree, rather than
the clock port, keeps the path down to the tap common to the top and slice
registers, so OCV is only charged below it.

Measured on the patched top of run T11, by the sign-off run (port registers
and clock pin slew) and by the project's clock report (the rest). The skew,
port skew and clock pin slew miss their limits and stand in the pending list:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - mean clock arrival at the top's registers
     - 558.9 ps
     -
     - 345.2 ps
   * - skew at the top's registers
     - 104.2 ps
     -
     - 71.4 ps
   * - port registers off their mean (550.0 ps), at most
     - 50.9 ps
     -
     -
   * - worst clock pin slew
     -
     - 82.6 ps
     -
   * - slice clock pins
     - 255.8 to 269.8 ps
     -
     - 167.3 ps (mean)

The first tree built for the top (run T4) had left the slice pins on the
net, and the tree builder balanced them against its registers through the
clock gates, with 144 delay buffers. See the run records for both trees.

The top's tree was then rebuilt around its 243 clock gates, because the
skew above came from whole gates that the tree builder balanced against the
free tree by delay buffers and got wrong by up to 50 ps, while inside a gate
the registers spread by 10 ps or less. The top's tree script now builds the
tree from SLVT buffers with the gates swapped to ICGx1 SLVT, clusters at
most 12 registers within 20 um, sizes up or moves a leaf driver whose
register pins are over 40 ps at SS, moves registers that the tree builder
left on inner nets to the nearest leaf, and then balances each gate against
the register mean at SS once the tree is legalized: a gate more than 15 ps
late moves its clock pin a stage up the tree, and one more than 15 ps early
gets pin buffers ahead of it. Only after that are the slice clock pins hung,
each from the trunk through a chain of BUFx12 SLVT buffers at most 60 um
apart, and the tree builder's first buffers are delayed if the farthest
slices (3 and 7, 140 um past the end of the trunk) would otherwise be late.
At the tree stage, with placement parasitics, this took register skew at SS
from 103.8 to 58.5 ps, the worst clock pin at TT from 68.1 to 46.7 ps, and
the slices to within 17 ps of the top's mean, at a mean insertion of
505.6 ps (``runs/top-clock-tree.rst``). The routed and extracted figures
come with the next full run.

Closing step
------------

Each level goes through one closing step before its GDS and views are
written. The slice's starts from its routed and extracted layout, and a fresh
global route gives the estimates for the nets that it changes. The top's
starts from its global route, because the step routes every net again and a
first detailed route of the top would cost another three hours. There the
clock and reset edits are saved and repair runs in a session of its own on a
new global route of the whole top, as in the route stage, since repair after
the edits in one session stopped with EST-0104. In order:

* Clock nets, which repair leaves alone. A buffer input of the tree over
  135 ps at SS moves, with the other slow inputs of its net, to a new BUFx8
  at their centre. A net whose register or clock gate pins are over the sink
  limit at SS has its driver sized up one step. Clock wires are mostly
  resistance, so their slews change little between corners. The slice's sink
  limit is 60 ps at SS, the sign-off limit at TT. On the extracted top of T10
  seven register pins read 93 ps at TT behind drivers that this step had
  sized on the global route, so the top's sink limit is 45 ps, and where the
  driver is already a BUFx16f the pins over it move to a new BUFx8 at their
  centre.
* At the top only, gated branches. The tree builder balances a gated branch
  coarsely, and on the first routed top the port registers behind some gates
  saw the edge up to 61 ps before the registers' mean, against a port skew
  limit of 47 ps. A gate whose registers are more than 25 ps early gets
  enough BUFx4 (about 20 ps each at SS) ahead of its clock pin to bring them
  within 25 ps of the mean. Delayed onto the mean, a bank of input port
  registers took up to 66 ps of hold repair on each input and its buffers
  overflowed the global route at the east edge (run T11). Every
  gate is measured before any is delayed, because a gate measured after the
  buffers of earlier gates read up to 98 ps early where the same gate
  measured first read 30 ps. With a threshold of 40 ps, T10's closing step
  delayed one gate (47.2 ps early), while the extracted T10 had 14 gates 25
  to 62 ps early. With 25 ps, T10's global route gives 21 gates, up to
  44.6 ps early.
* At the top only, the core reset pin. In shift mode it is timed against the
  clock at its synchronizer's asynchronous pins, where the functional
  constraints leave it untimed, so hold repair cannot see it. Two BUFx2 go
  ahead of each such pin, for a removal miss of 8.1 ps at FF and about 9 ps
  each.
* Slew, capacitance and fanout repair on the extracted wires (the global
  route at the top) with a 10% margin (20% at the top, where extraction of
  T10 read up to 173 ps against 150 ps after repair to 135 ps), setup repair, and hold repair with a
  10 ps margin and every input that shift mode gives no minimum delay taken
  at 0 ps. On the first routed top, extraction read setup 15 ps and hold
  14 ps worse than its global route, so the top's repair keeps a setup
  margin of 15 ps. A hold margin of 25 ps (run T8) took the top's hold
  buffers over 8% of its cell area, so hold keeps 10 ps and the patch below
  takes up what extraction adds where it can.
* In the slice only, a delay cell ahead of each register pin that hold repair
  left under its 10 ps margin at FF and has setup to spare at SS: the slowest of BUFx2 in
  RVT, LVT and SLVT that keeps the pin's setup at SS above 0 ps on the global
  route's estimate, or the SLVT one where none does. Hold repair had left 16 entries
  of one input buffer bank of S26 at up to -4.9 ps with 22 to 32 ps of
  setup, less than the RVT cell's 23 ps, because the bank's gated branch has
  long wires and reaches some of its registers 25 ps after the mean.
* Legalization with every cell that the repairs left unchanged locked, so
  only new and resized cells move. Each level is then routed globally again,
  because the incremental global route stopped on a slice pin during repair
  at the top (GRT-0703) and on the delay cells' nets in the slice
  (GRT-0229). At the top, up to 50 global-route cells one track over
  capacity are left to the detailed router, whose tracks the global route
  derates, and more stop the step (T11 ended with 11, all at the east edge).
  The slice allows none.
* Detailed routing of every signal net again from the global route, then
  antenna repair, fill and extraction.

Rerouting only the nets of changed cells was tried first on the slice. Its
router stopped on an old flop's pin without an access point (DRT-1231), and
once past that it left 436 spacing violations between old clock wires and
the rails after 64 passes. A full detailed route takes about 30 minutes on
the slice and three hours on the top.

Patch on the extracted top
--------------------------

The top's closing step judges its edits and repairs on global-route
estimates, and on the closed top of T8 extraction overran them by 38 ps of
setup and 22 ps of hold, with 13 register clock pins over the clock slew
limit. A second detailed route of the whole top costs as long as the first,
and rerouting only the changed nets costs about as much (below). The patch on
the closed and extracted layout therefore changes only the threshold voltage
of cells. The SLVT, LVT and RVT flavours of an ASAP7 cell share one footprint
and one pin layout and differ only in their implant layers, so every cell
stays in place and every wire stays as routed:

* Up to three rounds over the paths under margin on the extracted wires. On a
  setup path at SS under 5 ps, each cell goes one flavour faster if hold
  through it stays above 8 ps or no worse. On a hold path at FF under 8 ps,
  each cell goes one flavour slower if setup through it stays above 5 ps or
  no worse. The capturing register is left alone, and every input that shift
  mode gives no minimum delay is taken at 0 ps.
* On each hold path at FF that is under 8 ps after the rounds (4 ps up to
  T10), and is still under it when its turn comes, the drivers
  above the capturing register's clock pin (its leaf buffer, and up to two
  more buffers or the clock gate above it) go one flavour faster, so that the
  register sees the edge earlier. Such a swap moves the clock of every
  register below it, so it is kept only if the path gains, the worst hold of
  the whole design is no worse, and its worst setup stays above 5 ps or no
  worse.
* A register clock pin or clock gate input over 60 ps at SS, and any of the
  200 worst pins over their slew limit, gets its driver one flavour faster.
  A driver may sit in the clock tree, so each such swap is kept only if the
  worst setup and hold of the whole design stay above their margins or no
  worse.
* The layout is extracted again, and its GDS is streamed from the patched
  DEF.

The margins come from the closed top of T8, where sign-off read hold 4.4 ps
worse than the flow's extraction and setup 13.7 ps better. A hold miss on a
path whose cells are all RVT already gains only from its capture clock, and
one that starts at an input port is left for the closing step's hold
buffers.

On the closed top of T10 the patch swapped 189 cells and took the flow's
extracted figures from -30.4 to +5.5 ps of setup and from -10.8 to +0.7 ps
of hold. Sign-off then read +6.6 ps of setup and -3.2 ps of hold at FF. The
15 hold misses run from a slice result pin through two RVT hold buffers into
a receive buffer entry, so no slower flavour is left on them.
The capture clock step was added for them. On the same closed layout it
swapped 26 clock drivers, and the flow's worst hold rose to +3.7 ps; sign-off
then read -0.9 ps on one endpoint, a slice scan output into a port register's
scan input, with setup unchanged.

Rerouting only the nets of the changed cells was tried on the slice's routed
layout with 514 hold buffers. Each pass of the router covers the whole block
whether its wires changed or not: the first pass took as much processor time
as the first pass of a full route and left 848 violations, the second left
424, and the third stopped on an old flop's scan enable pin without an access
point (DRT-1231). Started again with that flop's nets unrouted too, the first
pass left 1,292 violations.

The slice's closed layout signs off, so it is not patched.

The top is closed on the slice's routed views, as its tree and routing were
built, and its layout and sign-off take the views of the closed slice. The
slice's closing step adds hold buffers at its inputs and a few slew buffers,
and leaves its clock tree as it was.

Power grid and IR drop
----------------------

The slice has M1 and M2 rails and M5 and M6 straps, and its M6 straps are its
supply pins. The top adds M7 straps over every slice and the spine, joined to
the slice pins by V6 vias. The spine itself has M1 and M2 rails, vertical M5
and M7 straps and horizontal M6 straps, all at the slice's pitches, so M4
stays free for the buses.

The core straps stop at the slices' halo on the west and east sides and
0.4 um from their top and bottom edges. Row cutting keeps only about half of
the 1.08 um halo clear there, and with the straps held at the full halo the
first spine row under the lower slices kept a VDD rail that no M5 strap
crossed. That rail was fed only from the channels between columns, and every
one of the worst nodes of the top's drop lay on it (run T10, below).

The static drop of the two levels adds, so the 3% per rail of the
requirements is split 1.5% to the slice (measured from its M6 pins) and 1.5%
to the top (to the slice pins and the spine cells). At the SS corner 1.5% is
9.5 mV. The SRAMs are analysed at 11 mW per descriptor macro and 6 mW per way
macro, 23 mW a slice (37 mA at 0.63 V) and 184 mW for the engine. The logic
power comes from the activity of the sustained workload run and is filled in
at the first power analysis.

Sign-off's drop analysis of the patched top of run T10, at 0.7 V with the M7
straps as sources, read 14.3 mV (2.04%) on VDD at a slice clock buffer in
the first spine row under the lower slices. All 153 nodes under 689.5 mV lay
on that row's rail, and the worst node of any other row read 1.9 mV (0.27%).
The straps now reach that rail (above). A query of the new floorplan's
database found M5 via stacks at most 12 um apart on every VDD and VSS rail,
where T10's floorplan had one gap of 102.6 um, on that rail. On the patched
top of run T11, sign-off read 1.22% on VDD (8.5 mV) and 1.17% on VSS, within
the top's share of 1.5%.

Timing budgets
--------------

Setup is checked at SS (0.63 V, 100 C), hold at SS and FF, with 5% OCV,
28 ps setup uncertainty and 5 ps hold uncertainty. The SRAMs have a typical
view only and carry a 10% derate, so clock to read data becomes 240 ps. The
kit's SRAM simulation models OR a write into the old word, so the wrappers are
simulated with the project's own models of the same pins.

.. list-table::
   :header-rows: 1

   * - ports
     - input delay max
     - output delay max
     - clock
   * - ``tp*``
     - 380 ps
     - 380 ps
     - ``core_clk``
   * - ``host_*``, ``iu_*``, ``walk_*``
     - 470 ps
     - 470 ps
     - ``core_clk``
   * - ``apb_*``
     - 5 ns
     - 5 ns
     - ``apb_pclk``
   * - ``scan_in*``, ``scan_out*`` in ``shift``
     - 50%
     - 50%
     - the chain's clock

Minimum input delays are 20 ps on core ports and 0 on APB, minimum output
delays 0, all counted from the mean clock arrival at the registers. That
count uses the register whose arrival is nearest the mean, picked when the
constraints are read, so every flow stage from the tree on reads the
constraints after its parasitics, as sign-off does. Read on cell delays
alone, the register picked stood 12.5 ps before sign-off's at SS on slice
S28. The slice's inputs have a minimum delay of 20 ps in the functional mode. In the
shift mode its spine inputs (request bus, result credit and walk request
credit) keep 20 ps, because the top drives them from its own ``core_clk``
registers in both modes, and its scan and column inputs take 0. Every top
port is registered next to its pin. The APB inputs are the exception (see
Registers), and a few SRP inputs pass some gates before their first register
(see Known limitations).

Spine hop
~~~~~~~~~

Every slice port is registered on both sides, so the slice budgets follow
from the longest spine hop, about 340 um along the spine and up to 37 um
across it. Estimate from a static timing run of 380 um of M4 as an RC ladder
with repeaters every 95 um, SS, 5% OCV, ideal clocks, scan flops:

.. list-table::
   :header-rows: 1

   * - step
     - BUFx12f repeaters
     - BUFx4 repeaters
   * - dispatch register, clock to output
     - 89 ps
     - 71 ps
   * - 380 um of M4
     - 266 ps
     - 412 ps
   * - 4:1 column select
     - 102 ps
     - 108 ps
   * - arrival at the slice pin
     - 458 ps
     - 591 ps
   * - pin to input register, setup, uncertainty
     - 120 ps
     - 120 ps
   * - slack of 941 ps
     - 363 ps
     - 230 ps

This estimate placed the spine stages. The slice's own budgets are not
taken from it. They are derived from the top's timing at the slice pins:
``make pin-table`` times the top with the slice's view, and for every pin and
every copy gives the time from the top's latest arrival to the capture at the
slice's registers (an input) or from the launch at the slice's registers to
the latest time the top's capture allows (an output). For each group of pins
the least of these over the pins and the eight copies is the group's budget,
and the slice constraints and both slice sign-off configurations get
``941 - 28 - budget`` as the group's input or output delay
(``scripts/slice_budgets.py``, which writes the constraint block from the
pin table). A slice that meets these delays is then held to the time that
the top leaves it at its worst copy, and flat timing of both slice revisions
in the top checks the result. The pin table and the budgets in this commit
come from the route stage of run T32 with slice S30 in place, timed with
propagated clocks on the global route's estimate. The tightest groups are
the result bus (170 ps), the scan inputs (217 ps) and the request bus
(224 ps). No top of this RTL has been closed yet, and the table is to be
written again from the closed top.

SRAM hold
~~~~~~~~~

The SRAM inputs need 50 ps of hold. At FF a scan flop driving an SRAM input
directly misses by about 10 ps at 5 ps hold uncertainty. One HB1xp67 fixes
it with 2 ps to spare, and two are needed at the ECO's 10 ps. A slice has
286 SRAM inputs (138 on the descriptor SRAM, 74 on each way), so the base
needs about 286 hold cells (17 um2, 0.5% of the cell area) and the ECO about
286 more (1.2% of the slice's instances). The clock tree reaches each SRAM
ahead of the registers that feed it, which reduces both. All of this stays
well inside the 8% hold buffer limit and the ECO's 4% of instances.

ECO provisions
~~~~~~~~~~~~~~

The ECO revision raises hold uncertainty to 10 ps at both corners and lowers
max transition to 100 ps, with logic, clock tree and SRAM placement frozen and
at most 4% of instances added or moved per level (about 980 in the slice and
1,700 at the top at the sizes below). The base layouts leave room for hold
cells near the register banks and SRAM inputs. The ECO configurations include
the locked limits, raise hold uncertainty by their own clock entries and set
100 ps by ``set_max_transition`` in the ECO constraints, since the locked
150 ps cannot be restated.

Size
----

The requirements estimate the engine at about 209,000 placed cells, with
24,000 for each slice and 17,000 for the top. The slice came close to its
estimate, and the top did not, so the planned size is corrected as follows
and the project's cell check holds the engine to the corrected figure
within 10%.

.. list-table::
   :header-rows: 1

   * - level
     - first estimate
     - corrected plan, closed layout
     - ceiling in the locked limits
     - SRAMs
   * - slice
     - 24,000
     - 28,700 (23,870 synthesized, ``WALKS`` = 8)
     - 48,000
     - 1 x 256x128, 2 x 256x64
   * - top
     - 17,000
     - 124,000 (87,799 synthesized)
     - 110,000 (synthesized cells)
     - none
   * - whole engine
     - about 209,000
     - about 357,000 (8 slices and the top)
     -
     - 24

The top's estimate did not hold because of what the plan itself fixes in
the top. The random-key rate of 3.96 hits per cycle needs a 10-entry
receive buffer for each slice (6,400 flops), each port keeps seven requests
and a 13-entry result queue so that a stalled lane never blocks the others, the greedy dispatch forms each
rank's choice for every grant of the rank above, and the kit's only scan
flops have QN alone, which adds about 4,300 inverters. Each top unit
synthesized alone with the top's settings, without scan:

.. list-table::
   :header-rows: 1

   * - unit
     - cells before the dispatch change
     - cells after it
   * - ``tp_port`` (x4)
     - 4,286 each
     - 4,666 each
   * - ``req_xbar``
     - 6,364
     - 15,132
   * - ``res_xbar``
     - 15,005
     - 15,005
   * - ``walk_port``
     - 5,685
     - 5,685
   * - ``srp_cmd``
     - 6,217
     - 6,217
   * - ``srp_rsp``
     - 2,056
     - 2,056
   * - ``mgmt``
     - 7,745
     - 7,745
   * - ``apb_regs``
     - 954
     - 954
   * - sum
     - 61,170
     - 71,458

Synthesized whole and flat, the top came to 54,680 cells before the change
and 65,963 after it, about 8% under the sum of its units. From synthesis to
the patched layout the top grew by a factor of 1.49 in run T11 (54,680 to
81,448 cells, with scan flops, the tree, hold and slew repair), which puts
the top of the greedy dispatch at about 98,000 closed cells, and T14 closed
it at 93,144 (65,955 synthesized, a factor of 1.41). The per-port result
offers then took ``res_xbar`` alone from 13,225 to 27,851 cells (Yosys and
ABC, RVT cells, no scan), and the whole top to 87,799 synthesized cells in
run T22, which at T14's factor puts the corrected top at about 124,000
closed cells. The slice grows from 23,870 synthesized cells to 28,531 closed
(S9c), most of it in hold buffers and the tree, and the seventh input buffer
entry adds about 150. Nothing was padded or cut to reach either figure.

SLVT cells stay at or under 32% of each level's cells and hold cells under
8% of each level's cell area.

``WALKS``
~~~~~~~~~

``WALKS`` stays at 8. Synthesis of the slice without scan (Yosys and ABC, RVT
cells) gave:

.. list-table::
   :header-rows: 1

   * - ``WALKS``
     - cells
   * - 4
     - 16,757
   * - 8
     - 19,547
   * - 12
     - 20,804

With scan flops and the buffers of placement, 8 walks place at 24,397 cells,
424 over the planned 24,000. By the synthesis differences, 4 walks would
place about 2,400 under it and 12 walks about 1,700 over it, so 8 is nearest.

RTL freeze
----------

The RTL is frozen at commit 5f3b4de ("Stop storing request and result bits
that no slice reads or drives"), the last change that the layout and
sign-off runs called for. From then on an RTL change needs a reason from a
report, a review or a failing test, written in its commit. Two known items
may bring one: the one-pass dispatch sustains about 3.27 requests per cycle
with keys spread at random (design review, review of later changes), and
the mutant score stays under its bar with survivors that no port shows.

One change has been made since. The top's first sign-off run (T7) found
setup missed by 48.5 ps from ``host_req_valid`` into the enable of the host
request pin register's clock gate, so that gate and the walk return's now
take registered enables (see Clocks).

Known limitations
-----------------

* A waiter completion waits one extra cycle, because the readiness of the
  next completion is registered.
* The LRU choice can miss a hit in the same cycle. This affects only which
  way is replaced.
* Requests that read the ways before the first completion of a failed walk
  can start a second walk of the same failing page. Nothing is cached by it.
* A port with 13 translations in flight dispatches nothing, so a port with
  13 misses waiting on walks sends no hits until one completes.
* With the keys of all four ports spread at random over two slices, the
  cycle model gives 1.945 to 1.953 hits per cycle against 2, with the input
  buffer of a slice empty in about 3% of cycles while every port holds
  requests for it. The first built dispatch gives 1.940, and the result path
  has no part in it. The cause in the dispatch is not isolated.
* A port whose lane takes results slowly drops its reservation at its
  in-flight limit, so in the cycle model such a port waited up to 1,152
  cycles for a slice that three streaming ports kept busy.
* A failed WRITE_DESC or INVALIDATE_KEY may still have taken effect, which
  the interface allows.
* A management broadcast driven in the cycle the core reset reaches ``mgmt``
  can still reach a slice, which is two stages further down the reset tree.
* Some SRP inputs pass 2 to 6 gates before their first register
  (``iu_cmd_ready`` about 6), to keep full-rate valid and ready with
  registered outputs.
* ``host_cpl_data[127:96]`` is driven by tie cells, not by registers.
* Other inputs still reach clock gate enables through logic:
  ``iu_cmd_ready`` (``u_srp_cmd.u_out_gate``), ``iu_rsp_valid``
  (``u_srp_rsp.u_response_gate``) and ``tpN_res_ready`` (twelve held-entry
  gates a port). ``tpN_req_valid`` reached its port's slot gates until run
  T19, whose tree read -28.5 ps there. With ideal
  clocks they keep 237 to 326 ps, against a gate clock about 240 ps ahead of
  the registers' mean. On the first routed top (T7) they met timing. On the
  next (T8), ``tp3_req_valid`` into a slot gate of its port missed by 1.6 ps
  at its global route.
* Up to run T11, the slice's timing views were written with no input
  transition on its data pins, so the top read the slice's setup at those
  pins with an ideal edge. Flat timing of T10 sees the rest. Its worst setup
  path, a ``u_mgmt`` column stage into ``u_slice_7``'s descriptor word gate,
  reaches the slice pin ``mgmt_valid`` with a 94.2 ps edge, and the slice's
  input buffer then takes 53.0 ps at SS, where the view's setup arc
  (288.2 ps) assumes a sharp edge. We read the flat miss of 22.5 ps, on a
  path that the top's sign-off passes, as coming mostly from that. The SS
  view is now written at a 90 ps input transition on the data pins, and all
  three views give each data pin a ``max_transition`` of 90 ps, so the top's
  repair holds every slice input to the slew that the view was timed at. The
  fast view keeps an ideal edge, which gives the larger hold arc. At
  ``mgmt_valid`` the setup arc rises from 288.2 to 306.0 ps. Timed with the
  top's netlist and parasitics of T10, the path reads +10.0 ps at the slice
  pin with the old views and -7.7 ps with the new SS view, against -22.5 ps
  flat, and 274 of the 4,434 slice input pins exceed the new limit (worst
  138.3 ps at ``u_slice_5/walk_rsp_data[60]``). These views have not yet been
  through a top run, and they leave about 15 ps of this path's gap to flat
  timing unexplained. The slice's extraction is not the cause: the flow's
  parasitics and those of the slice's sign-off run give the same 78.6 ps of
  slack from ``mgmt_valid`` inside the slice.
* The testbench's DMA model returns a walk read no sooner than 5 cycles after
  it is sent, so a walk return gate that opened one cycle late would go
  unseen. A return with no read outstanding, which the interface forbids,
  would deliver the previous return's data.
