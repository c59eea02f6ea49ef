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
queues, which the lane rule bounds to about 12 times 65 cycles. The four faults
below were fixed or answered at RTL freeze. The rates in row 1 come from a cycle model of the dispatch rule, and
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
     - Fixed at RTL freeze by the greedy dispatch (see Plan change at RTL
       freeze). The hit latency is 11 of 13, the request loop 6 cycles with
       7 input buffer entries, and the port limit 13.
     - ``+test=random_keys``
   * - 2
     - Lanes 0 and 1 send every request to slice 0. The slice never runs out
       of credits, so no reservation is made, and the rotation gives port 0
       the slice in three cycles of four. Over 4,000 cycles ``req_xbar``
       granted 3,000 to port 0 and 1,000 to port 1. Ports 0 and 2 split
       evenly.
     - minor
     - Fixed at RTL freeze: the rank order steps through all 24 orders of
       the ports, and a port reserves a slice whenever its oldest request
       loses it.
     - ``+test=slice_share``
   * - 3
     - A hit at full rate is counted for 9 cycles, from its grant to its
       acceptance, so only 3 of the 12 places are spare. A lane reading a
       cold 32 KiB region has 8 misses waiting on walks, and its hits to
       other slices fall to 4 in 9 cycles for the whole walk. Every repeater
       stage that the spare latency allows also takes one place.
     - moderate
     - The limit rose to 13 with the second dispatch cycle, which keeps the
       same two spare places, so a lane with k translations waiting gets
       (13 - k) / 10 hits per cycle. No further entries, because each costs
       about 160 cells (row 4).
     - ``+test=miss_merge``
   * - 4
     - ``tp_port`` with its result queue synthesizes to 3,288 cells (Yosys
       and ABC, RVT cells), against 1,527 before, so the four queues add
       about 7,050 cells rather than about 3,400. The top's units come to
       about 49,800 cells against the 51,000 that synthesis may reach, before
       scan.
     - moderate
     - The top's planned size is corrected in the design specification
       (Size) from a synthesis of each unit and of the whole top.
     - top synthesis

Plan change at RTL freeze
-------------------------

At RTL freeze the plan held the four-per-cycle requirement to a workload
whose keys spread uniformly at random over the slices, since the lanes cannot
choose their keys. It also corrected the top's planned size, locked both
outlines and named the crowding at the west end of the spine. A review of
that change found the first seven cases below. The dispatch that meets the
new figure was then planned, and one reviewer who had no part in it read only
the requirements and the changed plan and worked its cases in a cycle model
of ports, slices and credit loops (hits only, random keys, 20,000-cycle
windows). Those findings are rows 8 to 13, and the plan was fixed before the
RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 3 40 8 30 19

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - 1
     - Ports 0 to 3 hold requests for slices 3 then 5, 3 then 6, 3 then 1
       and 3 then 7. In one pass all four propose slice 3, and three send
       nothing. Only a port that chooses again in the same decision reaches
       about 3.97 with random keys, against 3.27 for one pass.
     - serious
     - Greedy dispatch: ports taken in rank order, and each falls back to
       its next request whose slice is still free.
     - ``+test=random_keys``, ``tests/test_dispatch_model.py``
   * - 2
     - The greedy decision measured 1.94 ns as one stage. Split over two
       cycles each half needs 970 ps against about 870 ps, and with three
       stages and a 6-entry input buffer a slice fed by one port takes 0.857
       hits per cycle.
     - serious
     - The decision is restructured to fit one cycle (rows 10 and 11), and
       the slot data is copied in the next cycle, so the request loop grows
       by one cycle and the input buffer to 7 entries. Hit latency 11.
     - ``+test=workload`` (latency, slice rate), decision timing at
       placement
   * - 3
     - Lanes 0 and 1 send every request to slice 0. A rotation by one place
       puts port 0 first in three cycles of four, so it gets 3,000 of 4,000
       grants, and with three lanes the split is 2:1:1.
     - moderate
     - The rank order steps through all 24 orders of the four ports, so any
       two or three ports come first among themselves equally often.
     - ``+test=slice_share``
   * - 4
     - Counted from the first request, a 2,000-cycle window gives 3.939 to
       3.959 on a correct design, since no result arrives in the first
       cycles.
     - moderate
     - The window opens once every port has returned a result and runs
       20,000 cycles.
     - ``+test=random_keys``
   * - 5
     - The top synthesizes to about 55,000 cells against a planned 17,000
       and a locked ceiling of 34,000.
     - moderate
     - The planned size is corrected from its per-unit synthesis (design
       specification, Size), and the ceiling is twice the corrected size.
       The first estimate stays beside it.
     - top synthesis, cell checks
   * - 6
     - The top's outline was left open after RTL freeze.
     - moderate
     - Locked at the freeze outline, 432.4 x 363.9 um (157,340 um2 against
       157,400). Its cells take about a quarter of the free area, so the
       crowding at the west end is a matter of placement.
     - sign-off die area goal
   * - 7
     - The plan kept stale figures: 17,000 top cells, four-entry buffers,
       and the planned outlines.
     - minor
     - Replaced by the freeze figures in the plan and the design
       specification.
     - none needed
   * - 8
     - With five places per port and ready falling at four held, a port that
       drops to three held after a lost decision stays there, and random
       keys give 3.950 to 3.956 over ten seeds.
     - serious
     - Six places per port, ready falling at five held: 3.979 to 3.983.
     - ``+test=random_keys``, ``+test=lane_stall`` (places held by a
       stalled port)
   * - 9
     - A slot freed by a grant may not be written until its data is copied.
       At full rate that slot is often the only free one, and about 1,575
       accepted requests in 20,000 cycles found no place.
     - moderate
     - The slot takes a new request on the same edge that copies its data
       to the bus.
     - ``+test=random_keys`` (every accepted request gets one result)
   * - 10
     - Slice 0 keeps one slot in 16 for a sweep, and ports 0 and 1 send it
       everything. Its credit count is zero only after each sweep slot, so
       reservations are made only there, and the 16-cycle pattern aliases
       with the 24 orders: 8,958 against 9,792 grants in 20,000 cycles.
     - moderate
     - A port reserves the slice whenever its oldest request loses it, for
       want of a credit or to a port ranked ahead: 9,375 each, and 6,250 each
       for three ports.
     - ``tests/test_dispatch_model.py``, ``+test=slice_share`` (ports 1 and
       3 during a sweep)
   * - 11
     - The decision loop is 34 to 37 gate levels from registered state to
       registered state, which fits 787 ps only at 23 ps a level or less,
       and a preparation stage ahead of it cannot shorten a recurrence.
     - serious
     - Each rank forms its choice for every possible grant of the rank above
       and selects once that grant is known, and the next credit, open,
       reservation, in-flight and ready state is formed for both outcomes
       ahead of the grants. The preparation stage is dropped from the plan.
     - decision timing at placement, top layout
   * - 12
     - A hit is counted at the decisions of 10 cycles, so a streaming port
       needs a limit of 11, and 13 keeps two places spare, not three.
     - minor
     - Text corrected. The limit stays at 13, the same two spare places as
       12 gave before the change.
     - ``+test=lane_stall``
   * - 13
     - A hit holds its ``miss_buffer`` reservation from S1 to S4, so one hit
       per cycle needs four free entries, which the plan did not state.
     - moderate
     - Stated as a fourth loop: with 16 entries the hit rate stays whole
       with up to 12 misses parked.
     - ``+test=miss_merge``

Spine placement at RTL freeze
-----------------------------

The placement of the top's units along the spine was planned from the data
flow after the first full layouts, and one reviewer who had no part in it
read only the requirements and the changed floorplan. The findings were
worked by hand from the kit's pitches and rules of thumb, and the plan was
fixed before the next full run.

.. list-table::
   :header-rows: 1
   :widths: 3 40 8 30 19

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - 1
     - One-site padding kept through the later legalizations does not fit:
       a west-end bin at 78% at placement needs about 108% of its sites once
       the tree and hold buffers (small cells, padded by a third) are added.
     - serious
     - Padding in global placement only. The bins are judged again after the
       tree and hold repair.
     - floorplan trials, ``runs/top-floorplan.rst``
   * - 2
     - ``core_clk`` enters on the west edge, so the east output registers see
       a trunk of 260 to 345 ps, and an output budget counted from the pin
       would miss by up to 87 ps.
     - none
     - No fix: port budgets count from the mean clock arrival at the
       registers (Timing budgets), so the trunk is common to both sides.
     - top sign-off, port budgets and port skew
   * - 3
     - The clean global route of run T7 owes as much to M4 derated to 90%
       rather than 80% as to the wider spine, and the peak cut lies inside
       the densest west-end logic.
     - moderate
     - Stated. The detailed router's violations in the west half are the
       deciding check, with its run time.
     - the next full run's closing step
   * - 4
     - The hold buffer count of the plan (7,995 in run T7) has no stated
       cause, and an ECO that raises hold uncertainty by 5 ps could need more
       new cells than its 4% allows.
     - moderate
     - The figure is replaced by run T11's (about 1,650 at the tree), and the
       ECO's starting point is measured on each base layout.
     - ECO records in ``runs/``
   * - 5
     - The M6 track count ignores the top's M6 straps, which take about 160
       of the 1,156 tracks, so the result buses would use 82% of what is
       left.
     - moderate
     - Stated with the straps subtracted: 1,687 wires against about 1,900
       usable tracks, 89%.
     - top global route
   * - 6
     - ``walk_port`` was placed in the middle in one place and at the east
       end in another.
     - minor
     - It runs from east of ``mgmt`` to the east edge.
     - none needed
   * - 7
     - The outline did not add up (363.8 against 363.9 um) and was off the
       row and site grid.
     - minor
     - Given exactly: slices 93.096 x 140.94 um, outline 432.384 x 363.88 um.
     - sign-off die area goal
   * - 8
     - The APB mouth gives 166 slots on M5 and M7, not 182.
     - minor
     - Corrected. The 83 pins still fit.
     - floorplan check

Dispatch timing after the first routed top
------------------------------------------

The first routed top (run T14) missed setup by 89.0 ps in the dispatch loop,
through the selection of the next credit, reservation and open state by the
rank that took each slice. The change takes the open bits, credit counts and
reservations off the loop: a slice opens to the next decision only with a
credit to spare, and each slice decides its next reservation from registered
state. One reviewer who had no part in it read only the requirements and the
changed plan, and worked its cases in the cycle model (hits only, 20,000-cycle
windows, seeds 1 to 10 for random keys, 300 generated patterns of slices per
port). The random-key rate held at 3.982 to 3.986 against 3.981 to 3.984
before, and two to four ports shared one slice to within one request, with
and without a sweep. The findings were fixed in the plan before the RTL.
One later change of behaviour was not put to a reviewer: the in-flight limit
of the next decision is formed from the registered count alone, so a result
accepted by the lane frees its place one decision later (cycle model: the
random-key rate unchanged, a lane taking every other result costs under
0.1%). It is stated in the design specification (Results).

.. list-table::
   :header-rows: 1
   :widths: 3 40 8 30 19

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - 1
     - The credit test, read as credits not yet reduced by the previous
       cycle's take plus the returned credit less one, lets one port
       streaming to a swept slice reach 8 requests outstanding against 7
       entries by cycle 36.
     - moderate
     - The plan states the test on the credits after every earlier
       decision, as the model and the RTL form it. The model asserts that no
       request is sent without a credit.
     - ``tests/test_dispatch_model.py``, every bench run (a lost request
       fails its port's result check)
   * - 2
     - The model's input buffer fill figure peaks at 1 with random keys, so
       it shows nothing about overflow.
     - minor
     - The model asserts on the credit count directly.
     - ``tests/test_dispatch_model.py``
   * - 3
     - Port 0 always sends to slice 2, port 1 to slices 1, 0, 1, port 2 to
       0, 2 and port 3 to 1, 2. Port 0's younger requests take slice 2 ahead
       of port 2's oldest, the reservation misjudges one cycle in three, and
       the total falls from 2.667 to 2.542 per cycle. The longest wait is 17
       cycles in both forms. Over 300 generated patterns the summed rates
       were equal.
     - minor
     - None needed for the requirement. The plan states the misjudged case.
       Two fixes lost the random-key rate (3.956 to 3.961 and 3.926 to
       3.930).
     - ``tests/test_dispatch_model.py`` (this pattern)
   * - 4
     - The spare-credit rule is not free below full rate. With slice 0
       swept, one pattern falls from 2.334 to 2.251 per cycle and another
       from 2.283 to 2.106.
     - minor
     - The plan says the rule costs nothing only while the slice is taken
       every cycle. The input buffer stays at 7 entries, since the slice
       outline is locked and random keys keep their rate.
     - ``tests/test_dispatch_model.py`` (spare-credit cases)
   * - 5
     - Not caused by the change. With random keys and one slice or every
       slice swept, the ports fall to 3.41 to 3.43 per cycle, in both forms,
       and do not recover after a 64-cycle sweep. Results pile up at the
       heads of the receive buffers (15.6 on average against 4.0) and ports
       sit at their in-flight limit in 14% of cycles.
     - serious
     - Mended by the per-port result offers (see Per-port result offers
       below): a slice whose single offer lost its port delivered nothing.
     - ``random_keys_miss``, ``random_keys_sweep``;
       ``tests/test_dispatch_model.py`` (lost slot, sweeps in every slice)
   * - 6
     - Not caused by the change. A port whose lane takes a result one cycle
       in 16 waits up to 1,152 cycles for a busy slice, because its
       reservation is dropped at its in-flight limit and its free slot goes
       to younger requests. No port was kept off for good.
     - moderate
     - Open, listed as a known limitation.
     - none yet

Registered lane entry
---------------------

After T15 and T17, the worst setup path after global routing ran from a lane
pin's request slice into the rank registers of the dispatch, across about
170 um of the spine (T17: -108.6 ps at SS at the end of the route stage).
The change registers the slot written and the request's slice beside the
pins, so the ranks take a new request a cycle later, and gives each port a
seventh request place. The hit latency rises from 11 to 12 cycles. One
reviewer who had no part in it read only the requirements, the changed plan
and the cycle model, and worked the cases below in the model (seeds 1 to 10,
20,000 and 200,000-cycle windows). Every case of places, slot reuse across
the lag, arrival order, latency, the in-flight limit, reset and a stalled
lane held once the port's own valid bits were named. The findings were fixed
in the plan before the RTL.

.. list-table::
   :header-rows: 1
   :widths: 3 40 8 30 19

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - 1
     - The plan kept slot state in rank position and did not say which valid
       bits choose the free place and count the places for ready. Taken from
       the ranks' valid bits, which lag a cycle, two requests accepted back
       to back both land in place 0, and an eighth request is accepted while
       one slice is busy.
     - moderate
     - The plan states that each place has a valid bit in the port, set on
       acceptance and cleared on the grant, and that the free place, the
       ready count and the write strobe to the ranks come from it.
     - every bench run (each result is matched to its request by tag);
       ``lane_stall`` (places held while the lane stalls)
   * - 2
     - The result loop's text still counted from the old cycle numbers
       (S1 in cycle 5).
     - minor
     - Renumbered. The loop is still 8 cycles.
     - none needed
   * - 3
     - Six places miss the random-key goal by only 0.001 to 0.003, within
       the spread of a 20,000-cycle window (seed 5 gave 3.9607), so a test
       on short windows could pass by its seeds.
     - minor
     - The model test of six places runs 200,000 cycles.
     - ``tests/test_dispatch_model.py``
   * - 4
     - The Units table, the interface specification's queue size and the
       known limitation on ``tpN_req_valid`` into the slot gates still gave
       the old counts. The bench's random-key figure was of the RTL before.
     - minor
     - Updated. The random-key run was repeated on the new RTL (3.985).
       The slot gate path is to be read on the next top run.
     - ``random_keys``
   * - 5
     - The loop estimates were for six places, a 7:1 select per rank and
       108 same-slice bits a port pair, against seven, 8:1 and 147.
     - moderate
     - ``req_xbar`` alone with the top's synthesis recipe, ideal clocks and
       no wires: worst register path 636.3 ps with seven places against
       651.6 ps with six (14,369 cells against 12,390), within the spread
       that small netlist changes give.
     - the next top run

Per-port result offers
----------------------

With one registered offer per slice, a slice whose offer lost its port's
arbitration delivered nothing in that cycle, even with results for idle ports
in its buffer. From a clean start the random-key run never met this, but one
lost S1 slot (a fill, a completion, a sweep slot or a command) shifted a
slice's results by a cycle, results began to meet at the ports, and the four
ports stayed near 3.4 hits per cycle for as long as the lanes kept offering.
The cycle model showed the same fall (3.36 to 3.45 after one lost slot). The
change gives each slice one registered offer per port, lets the four ports
take from one slice in the same cycle, returns the credits of such takes one
per cycle, and grows the receive buffer from 8 to 10 entries per slice.

One reviewer who had no part in the change read only the requirements, the
changed plan and the cycle model, and worked the cases below in the model.
The review ran beside the writing of the RTL, and its findings were fixed in
the plan and the tests before the RTL was laid out. The owed-credit scheme,
the loop figures, random keys with lost slots and sweeps, three ports,
stalled lanes, latency, ordering, the done rule and reset held.

.. list-table::
   :header-rows: 1
   :widths: 3 40 8 30 19

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - 1
     - The Units table, the rules from the second review and the Size
       section still gave 8 receive buffer entries. With 8 entries and sweeps
       in every slice, the model gives 3.958 to 3.961 over 100,000 cycles.
     - moderate
     - All three give 10 entries, with the reason.
     - ``test_result_buffer_of_ten_under_sweeps``
   * - 2
     - The Size section was not redone. Four offers per slice add flops and
       a 10:1 select of the offered entry for every port.
     - moderate
     - Each offer is a one-hot entry index and a valid bit, and the data is
       selected from the registered index, so the select after the port's
       grant stays 8:1. ``res_xbar`` alone grows from 13,225 to 27,851
       cells, and the Size section gives the top as synthesized in T22.
     - run T22
   * - 3
     - The stated reason for 10 entries (results of two ports meeting) is
       not what the model shows. After a lost slot 8 and 10 entries give the
       same rate, and no test told them apart.
     - minor
     - The reason is sweeps in every slice. A model test over 100,000 cycles
       requires at least 3.96 with 10 entries and less with 8.
     - ``test_result_buffer_of_ten_under_sweeps``
   * - 4
     - The plan did not say what happens to the result credit of a slot that
       leaves S4 without a result. If a parked miss kept it, ten parked
       misses would leave the slice no credit for the completions that free
       them.
     - moderate
     - The design returns it to the slice's own counter in that cycle (the
       parked-without-result return in ``slice_io``). The plan now states
       it.
     - ``miss_merge``, ``counter_replay`` (more parked misses than walks)
   * - 5
     - Four ports with keys at random over two slices give 1.945 hits per
       cycle against 2. The result path has no part in it (the same with
       one offer and with 8 to 20 entries).
     - minor
     - Listed under Known limitations with its figure.
     - none
