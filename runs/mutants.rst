Mutants at the top
==================

The sign-off mutants run draws 30 mutants over all modules of ``srpe`` and
needs 26 caught. On the RTL with the greedy dispatch (commit 3b2f2d0) and
its bench, 24 are caught and 3 more are proved equivalent. The run on
commit dbe42ae read::

    OPEN  mutants      1 of 2 items passed, 1800 s
          fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent)

The control group (state machines, counters, enables, resets) passes with
18 of 20.

Survivors
---------

=== ============================================ ===================================
#   mutant                                       why no run fails
=== ============================================ ===================================
1   walk error flag set while the walk is idle   cleared when the entry is
                                                 allocated again
2   stale mark set on a free walk entry          cleared when the entry is
                                                 allocated again
3   descriptor SRAM enabled on idle cycles (a)   no read data is used
4   descriptor SRAM enabled on idle cycles (b)   no read data is used
5   input buffer clock gate inverted             captures the same data half a
                                                 cycle early into an entry that
                                                 cannot be read then
6   bit 18 of slice 2's walk counter             needs 262,144 walks
=== ============================================ ===================================

The first three were applied by hand to a scratch copy of the RTL (error
flag set on an idle walk, stale mark set on free entry 5, descriptor SRAM
enable stuck at 1), and all 12 bench runs still ended BENCH PASS, so none of
them changes a port. The command replaces a mutant that changes no output
under any inputs, or only a RAM's pins while idle, once its proof finishes;
on this design the proof did not finish for any of the five.

Attempts
--------

- Tests at the ports. The bench's 12 runs check every result, credit and
  walk message against the reference model, including random keys, bursts
  on one slice, stalls and generation wrap. Every mutant in ``req_xbar`` and
  ``tp_port`` is caught or proved equivalent.
- Assertions on the rules that the specification states for these signals
  (the SRAM enable, the stale mark and error flag of a walk entry), written
  in a scratch copy of the bench with hierarchical references. They held on
  the design and caught mutants 1 to 4 when applied by hand, but the design
  check then failed (``bench/inside: 56 places where the bench reaches inside
  the design``), and the mutants run simulates a flattened netlist in which
  those paths do not exist (Verilator: ``Can't find definition of
  'u_slice_0'``). An assertion inside the RTL is dropped too, since mutants
  are drawn on the RTL as Yosys reads it, without assertions.
- A directed run for the counter. The bench runs at 6,500 to 9,500 cycles a
  second, its 12 runs (the most allowed) take 36.0 s of the 40 s allowed, and
  262,144 walks take about 1.6 million cycles. A backdoor preload of the
  counter reaches inside the design and fails the same design check.

The assertions also showed that the specification's rule "a free walk entry
holds no stale mark and no error flag" did not match the RTL, which clears
both bits only when the entry is allocated again. The specification (Hit
pipeline) now states the rule that holds: both are set only while the walk
is live.

The miss stays in ``signoff/pending`` at 24 of 30.

First turns on a free slice
---------------------------

With the open bits, credits and reservations taken off the decision loop,
the RTL of commit 6999dab gave 23 of 30 with the old bench. One survivor was
new: the first term of the reservation leader of slice 0 at rank 2 in
``req_xbar``, stuck at 1. We applied it by hand to a scratch copy of the RTL.
Rank 2 then counts as the leader of a free slice 0 whenever rank 1 does not
ask for it. When the ports at ranks 0 and 2 both start on slice 0, the rank-2
port is dropped from the asking ports and gets no reservation, and the
rank-0 port takes the slice again in the next cycle. The sharing checks did
not see this, because a slice shared at full rate is reserved in every cycle
after the first, so the leader of a free slice only decides at the start of
a burst.

The rule that shows at the ports is in the interface specification (Ordering
and contention): a port whose oldest request loses its slice reserves it, and
the slice then takes that port's next request for it before any other port's.
The ``slice_share`` run now starts with a series of first turns:

- Two ports queue two hits each for an idle slice in the same cycle, while
  the other two ports do the same on another slice.
- Bursts start 7 cycles apart, so every 24 in a row meet all 24 rank orders.
  The slice pairs 0 and 4 up to 3 and 7 each take all six pairings of the
  ports, which gives 576 bursts in 4,032 cycles.
- Hits of one slice return in the order taken, so each slice's results must
  alternate between its two ports. A burst that does not return four results
  per slice, or whose ports did not start in the same cycle, fails as a bench
  error.

The run now registers a key on each of the eight slices instead of four, and
it grew from 11,039 to 16,395 cycles. On the mutant applied by hand, and in the
mutants run, the first burst on slice 0 fails::

    ERROR at 6769.6 ns, cycle 7194: slice 0, ports 0 and 1 starting together: port 0
    took the slice twice in a row (hit accepted at cycle 3163, taken at cycle 3174)

The second term of the leader of slice 5 at rank 3, stuck the same way,
fails on slice 5 as well. The
runs were made in an export of commit 6999dab with the new bench, since the
RTL in the working tree was being changed at the time.

.. list-table::
   :header-rows: 1

   * - run on commit 6999dab's RTL
     - ``slice_share`` cycles
     - 12 runs
     - mutants caught
   * - old bench, ``--only mutants``
     - 11,039
     - 27.3 s
     - 23 of 30, 3 equivalent
   * - new bench, ``--only design,bench``
     - 16,395
     - 31.1 s
     - not run
   * - new bench, ``--only mutants``
     - 16,395
     - not given
     - 24 of 30, 3 equivalent

The mutants run (1,383 s on 4 cores) read::

    OPEN  mutants      1 of 2 items passed, 1383 s
            fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent)

Most of the rise in run time is the machine's load on the day: every run
went from about 10,200 to 9,200 cycles a second, while the new series adds
1.9% of the cycles.

Bench speed and the counter
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The runs take 7,100 to 10,500 cycles a second. A ``perf`` profile shows that
the bench's own code is not what costs the time:

.. list-table::
   :header-rows: 1

   * - share of samples
     - ``random_keys``
     - ``miss_merge``
     - ``reset_joint``
     - ``generation_wrap``
   * - slices
     - 43.0%
     - 45.7%
     - 44.6%
     - 45.2%
   * - top logic, inlined into the bench
     - 32.6%
     - 32.6%
     - 32.2%
     - 34.3%
   * - Verilator's scheduler
     - 16.8%
     - 17.7%
     - 18.0%
     - 16.4%
   * - bench methods and containers
     - 6.1%
     - 3.0%
     - 2.4%
     - 2.7%

Nothing was sped up, since no change to the bench's code could win more than
a few percent. Survivor 6 is bit 18 of counter 10, the walk counter of slice
2. The walk port takes one request per cycle and a walk needs two reads, so
262,144 walks of one slice need at least 524,288 cycles. That is 50 s at the
fastest rate measured, more than the 40 s allowed for all runs together, so
no run was added.

Survivors on this RTL
~~~~~~~~~~~~~~~~~~~~~

- 6: needs 262,144 walks, as above.
- 8 and 23: the error flag and the stale mark of a free walk entry, which
  are cleared when the entry is allocated again (design specification, Hit
  pipeline).
- 12: the clock of one input buffer entry's gate inverted. The entry takes
  the same data half a cycle early, in a cycle in which it cannot be read.
- 17 and 30: the descriptor SRAM enabled on idle cycles, whose read data no
  output uses.

None of these changes a value at the ports that the specification states,
so no check was added for them.

The bench also met a hazard of Verilator 5.046. A task whose first wait is
inside a loop loses what the loop stored ahead of that wait, when nothing in
the loop reads it after the wait. The new series waits once before its
bursts to avoid it, and checks all 1,152 of its slice bursts by number, so a
lost store fails the run. A search of the other tasks for a first wait
inside a loop found eight, and none of them uses such a store after the
loop.

Per-port result offers
----------------------

The RTL with one result offer per port in each slice drew a new set of 30
mutants and caught 24 (``signoff run signoff/srpe.toml --only
lock,design,bench,coverage,mutants``, 2,268 s on 3 cores). One survivor was
new: the clock gate of entry 8 of slice 7's receive buffer stuck open, so the
entry takes every arriving result. A new result takes the lowest free entry,
so entry 8 holds one only while eight others are valid, and no run filled a
buffer that far (the cycle model saw at most six). The ``receive_buffer``
check parks twelve waiters of each slice in turn on one held walk, three from
each port, and releases it while every port takes a hit a cycle from the
other seven slices, so each port's oldest waiter waits a full round-robin
turn and the buffer reaches all ten entries. Every result is checked by
tag. Entry 8 or 9 stuck open in any of the 16 slice and entry cases fails it
(copies of ``res_xbar`` with the gate enable forced), and the RTL passes at
ten entries in every slice for seeds 1 to 6.

On the RTL of commit 0988e56 (with the registered slice request valid) the
run drew 30 mutants again and caught 25 (2,095 s), one short of the bar of
26:

- 8: the counter select of bit 18, which needs a counter past 262,144
  events, at least 524,288 cycles, as above.
- 10 and 24: the error flag and the stale mark of a free walk entry.
- 17 and 29: the descriptor SRAM enabled on idle cycles.

The control group's survivor 90 sets a free result queue entry's gate of
``tp_port`` open in every cycle, which the RTL already does for the tail
entry and which loads only a free entry, so it changes nothing.

On the RTL that gathers the port results by column (commit d2c92a7),
``signoff run signoff/srpe.toml --only lock,design,bench,coverage,mutants``
caught 25 of 30 (bar 26, 2 others proved equivalent, 2,289 s beside other
runs). The survivors are the walk error flag of an idle walk, a stale mark
on a free walk, the descriptor SRAM's chip enable at two places, and the
select of one counter inverted in ``u_mgmt``'s counter read, which was not
analysed further. Two control mutants, in a result queue entry gate of
``tp_port`` and in the page walker's return match, survived as well.
