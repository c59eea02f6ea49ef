Buller-SRPE design review
=========================

The plan was reviewed before any design work by reviewers who had no part in
it and had only the requirements and the plan. They worked concrete cases
through it (pin and wire counts against the floorplan, timing across the
spine and the corners, clocks, resets and power, and the design's own
hazards) and reported only faults they could show with a failing case. The
plan was fixed before the RTL was written, and the fixes are part of the
design specification.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 3 40 8 30 19

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - With ready registered at the west end, a slice sending hits to port 0
       moves a result every other cycle, and a port whose requests go to
       eight far arbiters moves one every other cycle. The engine gives 2 per
       cycle at the ports instead of 4.
     - serious
     - Every top to slice hop uses credits with the buffer at the receiver,
       all request arbitration is at the west end, and a request enters S1
       only with a result credit.
     - ``+test=workload``
   * - 2
     - Key K is invalidated while its slice takes a hit every cycle. The sweep
       never gets an idle S1 slot, so the next invalidation of K and every
       command behind it wait forever.
     - serious
     - One S1 slot in 16 is kept for a pending sweep, which ends within
       8,192 cycles.
     - ``+test=invalidate_load``, pipeline model, deadlock
   * - 3
     - K is cached at generation 0, invalidated to 1, then written again from
       a staged word with generation 0. The old entries of K hit and return
       the old region's frames.
     - serious
     - The generation belongs to the hardware. A descriptor write keeps it,
       and a write over a valid descriptor is an invalidation first.
     - ``+test=descriptor_rewrite``, ``+test=invalidate_load``
   * - 4
     - A request reads K's descriptor a cycle before the invalidation, misses
       and allocates a walk a cycle after K's walks were marked stale. It
       completes OK with the old frame after done. A later request can also
       merge onto a stale walk and get KEY on a valid key.
     - serious
     - Walk entries carry their generation, the check skips stale entries,
       the write is forwarded to S3 and S4, and done waits for S4 to drain.
     - ``+test=invalidate_load``, pipeline model, no stale OK after done
   * - 5
     - The kit's SRAM simulation models OR a write into the old word and
       start at X. The first LRU replacement stores old frame OR new frame,
       and an invalidation cannot clear a valid bit.
     - serious
     - The wrappers are simulated with the project's own models of the same
       pins, named in the sign-off configurations.
     - ``+test=miss_merge``, ``+test=invalidate_load``
   * - 6
     - The SRAMs are never cleared. A request in the first cycle after core
       reset finds random descriptors, and about 4 of 2,048 keys pass the
       valid and key byte checks and return a random frame with OK.
     - serious
     - Each slice writes zeros to its three SRAMs in 256 cycles after reset
       and holds its credits until then.
     - ``+test=reset_core``
   * - 7
     - After an odd number of commands an APB reset alone clears the APB
       toggle, and the core runs a command from the cleared registers. A core
       reset alone reruns the last command, and a command pending at core
       release is dropped by slices still in reset while busy stays set.
     - serious
     - Each side reloads its toggle from the synchronized other side in
       reset, the core ignores the handshake during APB reset, staging and
       CMD have no reset with opcode 0 as no operation, and commands start
       only when every slice has cleared its SRAMs.
     - ``+test=reset_apb``, ``+test=reset_core``, ``+test=reset_joint``
   * - 8
     - The walk table's valid bits sit behind a clock gate that is closed in
       reset, so they keep their power-up values. A request merges onto a
       walk that never returns and stays parked with every later match.
     - serious
     - The clock gate wrapper ORs the bank's reset into its enable.
     - ``+test=reset_core``, ``+test=reset_joint``
   * - 9
     - Requests A, B and C to one missed page enter S1 in the three cycles
       before the fill. C read the way before the write and reaches S4 after
       the walk was freed, so it starts a second walk and the page ends up in
       both ways.
     - moderate
     - The fill is forwarded into the S2 read data register and the S3
       compare, and the walk stays visible until the fill has passed S4.
     - pipeline model, no second walk, ``+test=miss_merge``
   * - 10
     - A walk returns with three waiters while the slice takes a hit every
       cycle. Two completions meet hits in S4 on the single result output,
       and S1 to S4 cannot stall.
     - moderate
     - Every waiter completion takes an S1 slot of its own.
     - ``+test=miss_merge``, pipeline model, deadlock
   * - 11
     - Every walk entry is busy. When one frees, the parked request's replay
       needs four cycles to reach S4, and a newer miss already in S2 to S4
       takes the entry first, at every free.
     - moderate
     - A freed entry is reserved for the oldest parked request until its
       replay reaches S4.
     - pipeline model, deadlock, ``+test=miss_merge``
   * - 12
     - A request merges in the last visible cycle of a walk. The walk is
       freed, a new miss takes its number, and the parked waiter completes
       with the new walk's frame.
     - moderate
     - The entry keeps its number and frame, hidden from the check, until its
       last waiter has left.
     - walk model, ownership invariant, ``+test=miss_merge``
   * - 13
     - A 64 KiB read on a cold key sends 16 misses to one slice and fills its
       miss buffer. Soon the head request of every port names that slice, and
       hits to the other seven slices stop.
     - moderate
     - Each port has a 4-entry queue that dispatches the oldest request whose
       slice has a credit, out of order within the port.
     - ``+test=miss_merge``
   * - 14
     - Base 0x800, length 0xFFFF_FFFF and VA 0x1_0000_0000 pass the byte
       bounds check. The page index 2^20 truncates to 0 and the request gets
       page 0's frame with OK.
     - moderate
     - A page index of 2^20 or more gives BOUNDS.
     - ``+test=bounds``
   * - 15
     - Ten walk reads are outstanding when the core resets alone. The credits
       reload to 16 while the DMA engine still holds ten, and late returns
       match reused walk numbers.
     - moderate
     - The core reset also resets the lanes, the DMA engine and the queue
       engines, and walk returns are ignored in reset.
     - ``+test=reset_core``
   * - 16
     - The SRP request limit is known only after login. Loaded from a reset
       value of 0, no SRP_CMD ever leaves, so no SRP_RSP can raise it.
     - moderate
     - The limit is loaded by a register command.
     - ``+test=srp``
   * - 17
     - The west edge needs about 914 pins. On M4 alone the 70 um beside the
       spine gives 729 slots at two tracks a pin.
     - moderate
     - West pins use M4 and M6 (1,348 slots beside a 74 um spine) and may
       spread beside the rows.
     - top global route
   * - 18
     - APB, scan and test need 119 pins at the 10 um channel mouth, which
       gives 104 slots on M5.
     - minor
     - Scan and test move to the east edge, and APB (83 pins) uses M5 and M7
       at the mouth.
     - top global route

Second review
-------------

The plan was worked through again before the RTL, with the units' detail
filled in. Six cases came out of it. Each is now a rule of the design
specification (Rules from the second review).

.. list-table::
   :header-rows: 1
   :widths: 3 38 8 26 25

   * - #
     - failing case
     - severity
     - outcome
     - covered by
   * - 1
     - Key K's sweep is running when key J is invalidated. With one sweep
       register, J either waits for K's sweep, which other commands must not
       do, or gets no sweep, and after eight more invalidations J's old way
       entries hit again.
     - serious
     - Adopted. Pending and active bits per local key, one pass serves every
       pending key, a repeat invalidation waits at most two passes.
     - ``+test=invalidate_load``, pipeline model, no stale OK after done,
       pipeline model, deadlock
   * - 2
     - A result granted OK under K's old descriptor waits in the west end's
       receive buffer behind a lane holding ready low. The slice drains S4,
       done is set, software frees the region, and the lane then accepts the
       old frame.
     - serious
     - Adopted. Every result carries its slice's epoch, the west end counts
       results per slice and epoch, and done waits until the old epoch's
       count is zero.
     - ``+test=lane_stall``, ``+test=invalidate_load``
   * - 3
     - A core reset alone lands after a CMD write and before the core acts.
       The core reloads its toggles from the APB toggle, so the APB side sees
       an acknowledge and reports done for a command that never ran. After an
       APB reset alone during a long command, a new command is reported done
       by the old one's acknowledge.
     - serious
     - Adopted. A command cut by a core reset, or written during one, ends as
       failed, and after an APB reset the core acknowledges with the toggle
       value it loaded in that reset.
     - ``+test=reset_core``, ``+test=reset_apb``
   * - 4
     - Lane 0 holds its result ready low until it sees a result on port 1.
       Port 0's results fill a slice's receive buffer, the slice runs out of
       result credits, port 1's request to that slice never runs, and no
       invalidation can finish.
     - serious
     - Adopted, and the design was changed. A lane never waits on another
       port and holds ready low at most 64 cycles while valid is high. Each
       transport port also limits its translations in flight to 12 and holds
       a 12-entry result queue, so a stalled lane never holds a slice's
       result buffers.
     - ``+test=lane_stall``
   * - 5
     - Both resets are asserted together from a random state with unequal
       toggles. Each side copies the other's synchronized toggle, the values
       keep swapping, and the edge left at release runs a command from
       staging registers that have no reset.
     - serious
     - Adopted. In core reset the core toggles load 0 while the synchronized
       APB reset is asserted, so both sides settle at 0 within the minimum
       reset length.
     - ``+test=reset_joint``
   * - 6
     - The receive buffers hold about four entries, but a result credit is
       away for 8 cycles from S1 entry to its return. A slice sustains half a
       hit per cycle.
     - moderate
     - Adopted. 8 receive buffer entries and 8 result credits per slice.
     - ``+test=workload``

Recomputed budgets
------------------

The budgets that the review recomputed are derived again in the design
specification. These figures changed:

* Slice pins are 708, with the result epoch bit. They take 1,416 of 1,791 M5
  tracks on the south edge.
* The request credit loop is 5 cycles, so the slice input buffer holds 6
  entries rather than about four.
* The in-flight check is estimated at about 630 ps of arrival with 12 walks,
  not 490 ps, and only when the miss's fields are written into the free
  entry picked from registered state. With the field write enabled by the
  match result it is about 850 ps.
* The longest spine hop is estimated at about 580 ps with x12-class
  repeaters and 710 ps with BUFx4, against about 640 ps before.
* SRAM input hold cells are estimated at about 0.5% of the slice's cell area
  in the base revision, against about 3% before.

Review of later changes
-----------------------

Two changes came after the plan was reviewed: one-pass dispatch with a
reservation per slice, and the limit of 12 translations in flight per port
with its 12-entry result queue. We worked them through again as the earlier
reviews did. The credit loops, deadlock between ports and slices, starvation,
invalidation with results held in the port queues, and a core reset in
mid-traffic were found sound (``+test=workload``, ``+test=lane_stall``,
``+test=miss_merge``). A port at its limit drops its reservation, the port
queue never refuses a result, and done still waits for old results in the
queues, which the lane rule bounds to about 12 times 65 cycles. Four faults
remain open in this revision: the fixes below are planned, not yet built. The rates in row 1 come from a cycle model of the dispatch rule, and
the split in row 2 was measured on ``req_xbar`` alone.

.. list-table::
   :header-rows: 1
   :widths: 3 40 8 30 19

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - 1
     - Four lanes each offer a request every cycle, with keys spread evenly
       over the eight slices. A port whose oldest request loses its slice
       sends nothing that cycle, so the ports sustain about 3.27 requests
       per cycle (0.82 each), against 3.99 when a losing port falls back to
       its next request. The requirements ask for four per cycle at the
       ports.
     - moderate
     - Open. Planned: dispatch the greedy way over two cycles. The hit latency becomes 11
       of 13, the request loop 6 cycles with 7 input buffer entries, and the
       port limit 13.
     - none yet, since ``+test=workload`` keeps two ports off one slice in
       one cycle
   * - 2
     - Lanes 0 and 1 send every request to slice 0. The slice never runs out
       of credits, so no reservation is made, and the rotation gives port 0
       the slice in three cycles of four. Over 4,000 cycles ``req_xbar``
       granted 3,000 to port 0 and 1,000 to port 1. Ports 0 and 2 split
       evenly.
     - minor
     - Open. Planned: give each slice its own round-robin pointer that moves past the
       winner. The pairwise priority bits of each slice are registered, so
       the contest keeps its depth.
     - none yet
   * - 3
     - A hit at full rate is counted for 9 cycles, from its grant to its
       acceptance, so only 3 of the 12 places are spare. A lane reading a
       cold 32 KiB region has 8 misses waiting on walks, and its hits to
       other slices fall to 4 in 9 cycles for the whole walk. Every repeater
       stage that the spare latency allows also takes one place.
     - moderate
     - Open. None in area, because each queue entry costs about 160 cells (row 4).
       The interface specification should give the rate, (12 - k) / 9 hits
       per cycle with k translations waiting, rather than only the case of
       12.
     - ``+test=miss_merge``
   * - 4
     - ``tp_port`` with its result queue synthesizes to 3,288 cells (Yosys
       and ABC, RVT cells), against 1,527 before, so the four queues add
       about 7,050 cells rather than about 3,400. The top's units come to
       about 49,800 cells against the 51,000 that synthesis may reach, before
       scan.
     - moderate
     - Open. Correct the top estimate in the specification, and synthesize the
       whole top before more logic is added to it.
     - top synthesis
