Model checking of the walk protocol and the slice pipeline
==========================================================

The miss path of a slice is a small coherence protocol. Requests merge onto
walks in flight, walk returns are broadcast to every slice, fills race with
lookups in S1 to S4, and descriptor writes change the generation under all
of it. We checked it with two Murphi models before its RTL was written, at
the smallest sizes at which requests collide. ``make model`` runs both
through ``scripts/run_models.sh``, which generates each checker with
``rumur``, builds it with ``cc -O2 -mcx16`` and runs it for at most five
minutes. A run fails on any invariant, assertion, deadlock or liveness
error, and on a run that does not finish in time. This is outside CI.

Results
-------

Figures from one run of ``scripts/run_models.sh`` with 4 threads (Debian's
rumur v2025.02.02).

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - rules fired
     - time
   * - ``walk_messages.m``
     - 2 walk entries, 2 keys, 2 pages, 3 requests, 2 DMA credits
     - 2,492,367
     - 13,037,911
     - 67 s
   * - ``slice_pipeline.m``
     - 2 walk entries, 2 miss buffer entries
     - 2,132,840
     - 4,854,232
     - 85 s
   * - ``slice_pipeline.m``, second size
     - 1 walk entry, 3 miss buffer entries
     - 2,261,038
     - 6,695,888
     - 142 s

The liveness proof takes most of each run. Every property below passed at
these sizes.

Walk messages
-------------

``walk_messages.m`` holds slice 0 with its walk table and parked requests,
a second slice with one walk, ``walk_port`` with a two-entry request buffer
per slice, the DMA engine and the management commands. Messages are the
walk request with its credit, the directory and leaf returns on the
broadcast bus, the credit pulse of the DMA engine, invalidation and
descriptor write. A lookup reads the descriptor, and its in-flight check is a
separate later step, so commands and returns can fall between the two. The
DMA engine takes reads in any order, may send the credit pulse before the
data, and may answer any read with an error.

Each slice decodes the tag of a return, and the named walk must be waiting
for a read of exactly that level. Anything else stops the run as an
unexpected message. The checks are:

- a waiter completes with the frame that its own walk read, for its own key,
  page and generation (data);
- no OK result under a generation whose invalidation is done (order);
- KEY only where the descriptor was invalid at lookup or changed since;
- a walk number is never in use under a parked waiter by another walk, at
  most one visible walk exists per key, page and generation, and a walk in
  use always has a waiter (ownership);
- a freed walk entry goes to the oldest request waiting without a walk, so
  no entry is free while a request waits;
- walk request credits and DMA credits are conserved, and at most one read
  is outstanding per tag;
- every request completes and every command finishes (liveness).

The model leaves out:

- the cache, so every lookup misses (the pipeline model has it);
- the access, bounds and enable checks, which do not touch the walk state;
- the delay of credit pulses, which are returned at once, since a late
  credit only delays a send;
- result credits, the result path and the ports;
- core reset;
- generations beyond one invalidation per key, which the pipeline model
  covers with wrapping.

Slice pipeline
--------------

``slice_pipeline.m`` is cycle-accurate from S1 to S4. One rule is one core
cycle, and its parameters are the inputs of that cycle: a new request, a
walk return (OK or error) and a descriptor write. The state holds the
descriptor SRAM, both ways, the per-set LRU bit, the four stage registers
with the read data they carry, the walk table, the miss buffer with its
queue of requests waiting for a walk entry, the sweep with its pending and
active bit per local key, and the command sequencer. S1 arbitration follows
the plan: the sweep every fourth slot while it has work, then commands, then
fills and waiter completions, then replays, then new requests.

The model has only the stalls and bypasses that the plan states:

- the fill is forwarded into the S2 output register and into the S3 compare
  when the set matches;
- the walk entry stays visible to the in-flight check until its fill has
  passed S4, then is hidden and keeps its number until its last waiter has
  left;
- a freed entry is reserved for the oldest waiting request, which replays
  from S1 and takes it in S4;
- the descriptor write is forwarded to S3 and S4, marks the walks of its key
  stale and sets the key's pending sweep bit;
- a command waits while its key's pending or active bit is set;
- done is set when the slot behind the descriptor write has left S4.

Checked at each result leaving S4: an OK result must carry the generation of
the current descriptor word, and must not come from a way entry or walk
written under a generation that has since been invalidated (a model-only bit
on each entry, so a hit after a wrap is caught). At each allocation: no
visible walk matches, and the cache does not hold the page. As invariants:
no set holds one page twice in one generation, plus the ownership and
reservation invariants of the message model. Liveness: every request
completes, every command finishes, every sweep finishes.

The sizes are cut as follows, and we run the model twice:

- one set of two ways. The three request tags (key 0 with two pages, key 1
  with one) all map to it, so every fill competes with every lookup. The
  set-index XOR itself is not covered.
- a 1-bit generation, so two writes of one key wrap it. The design's 3-bit
  generation wraps after eight. The smaller one is the harder case for the
  sweep.
- a sweep period of 4 slots instead of 16. The sweep gets no idle slots in
  the model, which is its rate under full load and its slowest.
- first size: two walk entries and two miss buffer entries, for the
  in-flight check. Second size: one walk entry and three miss buffer
  entries, so that two requests can wait for a walk entry at once.

Descriptor writes go to key 0 only and always find it valid, so each write
is an invalidation and a write in one word. Key 1 is never written. The
model also leaves out the walk port and the two-level walk (a walk is one
return at any later cycle), the input buffer (a request is offered each
cycle and dropped if not taken), result credits, the access and bounds
checks, reset with the SRAM clear, counters, and the port side of done (the
epoch count of the result crossbar).

Three reductions keep the state count down without changing behaviour. Read
data held in a stage is stored only while it differs from the SRAM word.
Generations of a key are stored relative to its descriptor's, since only
their equality and increment matter. Miss buffer entries are a scalarset,
so states that differ only in entry numbering are one state.

Liveness in rumur means that a good state can always still be reached
(AG EF), not that it will be. Starvation under an unfair schedule is
therefore not covered. With the youngest waiting request replayed first,
all properties still pass, and so they did in an earlier version of the
model that gave the sweep idle slots, once its reserved slot was removed.
The rate of the sweep and the order among waiting requests rest on the RTL
and its tests.

What the models found
---------------------

Two counterexamples came up while the models were written. To show that
each rule of the plan is needed, we then removed the rules one at a time
and kept every counterexample. Each one is a directed case in
``tests/cases`` (format in ``tests/cases/README.rst``).

.. list-table::
   :header-rows: 1

   * - how it came up
     - failed check
     - case
   * - walk model as first written, with stale marking only on walks still waiting for a read
     - OK under a generation whose invalidation is done
     - ``stale_after_fill``
   * - pipeline model while cut down for size, with the sweep left out
     - OK from an entry whose generation wrapped
     - ``generation_wrap_without_sweep``
   * - descriptor write not forwarded to a lookup that read the old word (walk model)
     - OK under a generation whose invalidation is done
     - ``invalidate_between_lookup_and_check``
   * - walk entry freed at its first waiter (walk model) or when its fill left S4 (pipeline model) although waiters remained
     - walk number never reused under a parked waiter
     - ``walk_freed_under_waiter``
   * - stale walk freed at the invalidation, before its return
     - return for a walk that is not waiting
     - ``stale_walk_keeps_its_return``
   * - stale walks not excluded from the in-flight check, in the walk model also without the generation compare
     - walk number never reused under a parked waiter, merge onto a walk of a wrapped generation
     - ``merge_onto_stale_walk``
   * - freed entry not reserved for the oldest waiting request
     - no free walk entry while a request waits, and liveness
     - ``replay_reservation``
   * - walk hidden from the check when its fill is chosen, and also with neither forwarding nor longer visibility
     - a page cached once per generation, second walk for a page the cache holds
     - ``fill_race``
   * - descriptor write not forwarded to the slot in S3, or to the slot in S4
     - OK under an old generation
     - ``write_forwarding``
   * - command started while the sweep bits of its key are set
     - OK from an entry whose generation wrapped
     - ``invalidation_during_sweep``
   * - return of a stale walk written into the cache
     - OK from an entry whose generation wrapped
     - ``stale_walk_must_not_fill``
   * - no walk marked stale by a descriptor write
     - OK under an old generation
     - ``stale_marking``

Some rules of the plan turned out to overlap. With fill forwarding removed
(the walk visible until the fill passed S4) all checks pass, and they pass
too with forwarding kept and the walk hidden once the fill has left S1. Only
with both removed does the second walk appear. Either mechanism alone is
enough. We keep both, because forwarding turns requests that would merge
into hits and saves their completion slots. The same holds for the
generation compare in the in-flight check, which adds nothing once stale
walks are excluded. The stale bit is the part that is needed, because the
generation wraps. In the small model the wait for the sweep bits is only
needed when the sweep is slow: with idle slots given to the sweep, a pass
over one set ends before the next command can start. We therefore model the
sweep at its slowest.

Decisions the models forced
---------------------------

The plan left these points open. The models were run with the choices
below, so the RTL and the interface specification need the same ones.

- A descriptor write takes effect while its slot is in S2. In that cycle
  every slot of its key in S3 or S4 (lookup, fill or waiter completion)
  ends with KEY, every walk entry of the key in use is marked stale, the
  key's pending sweep bit is set and the result epoch flips. Results
  leaving S4 up to that cycle belong to the old epoch.
- Stale marking covers every walk entry of the key that is in use,
  including filled walks whose waiters are still draining.
- A waiter completion reads its walk entry (stale bit, error and frame) in
  S4, not when its S1 slot is chosen.
- A stale walk keeps its number until its outstanding read has returned.
  A stale walk issues no further read, and its waiters complete with KEY.
- A fill in the cycle right after the write took effect can still write an
  entry of the old generation, because the stale bit is registered at the
  end of that cycle. This is allowed: the entry cannot hit, and the sweep
  pass for that write starts later and clears it.
- The command sequencer reads the descriptor in one S1 slot and writes it in
  a later one, once the read data is registered in S3. A write of a valid
  descriptor adds one to the generation, and a write of an invalid one keeps
  it. Every command of a key, invalidation or write, waits before its read
  slot while the key's pending or active sweep bit is set.
- Command slots come after the sweep's reserved slot and ahead of fills.
  Among fills and completions the lowest walk entry goes first, its fill
  before its other waiters, and the fill carries the first waiter parked on
  the walk.
- A reserved entry that its replay does not use (the replay hits, merges or
  ends with KEY) passes at once to the next oldest waiting request.
- A request that waited without a walk reads the descriptor again when it
  replays, so its result follows the descriptor at that time.
- The sweep reads a set in one slot and clears, in a later slot, only the
  ways whose read showed an active key. A fill between the two is not
  forwarded to the sweep. An entry written then belongs to the current
  generation and may stay.
- The DMA engine may return the credit of a read before its data. Walk
  credits gate only sends, so the order of credit and data is free.
