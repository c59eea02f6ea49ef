Dispatch decision loop
======================

After detailed routing, T14's worst setup paths are one loop of one cycle
inside ``u_req_xbar``: from ``rank_live`` and ``rank_slot_open`` through the
four ranks' choices, the grants, the slices taken and the slices open to
each rank next, back to ``rank_slot_open``. It read -44.0 ps at global route,
-89.0 ps extracted and -72.6 ps after the patch (run record of T14 in
``runs.rst``). The registers launch and capture each other, so clock skew
cannot help, and the patch's swaps cannot close it.

Trial: late grants at the last gates
------------------------------------

We tried one restructured form of the module, with the function kept cycle
for cycle. For each held slot and each rank that may take its slice, the
open bit was formed ahead of the grants, and the grants then only selected
it (the last rank's case select folded in). The written slot kept today's
form, selected at the last gate.

The module alone was synthesized for both forms with the same recipe
(Yosys, the flow's ABC speed script at 941 ps, LVT, RVT and SLVT at SS) and
timed in OpenSTA with an ideal clock, no wires and 560 ps on the request
inputs. These are data arrival times, not the flow's slacks:

====================================== ============== ============
figure                                 today's form   trial
====================================== ============== ============
cells                                  13,734         18,187
worst path into ``rank_slot_open``     714.6 ps       780.9 ps
request inputs to a register           954.6 ps       961.3 ps
request inputs to ``rank_slot_open``   868.7 ps       964.8 ps
====================================== ============== ============

The trial lost 66 ps. Timing each half with the other registered showed why:
the reservation path into the open bits (``outcome_open``, 739.9 ps alone)
is as long as the decision (717.8 ps alone), so forming the open bits ahead
of the grants adds a level after the longer half, and per-slot hits triple
the grants' fanout (``grant[2]`` from 484 to 627 ps). A variant that forms
the open bits from the asking ranks reached 728.0 ps, also no gain. Three
other variants read 754.0 to 805.4 ps.

The trial's form was proved equal to today's with ABC's ``iprove`` on a miter
of every output and register next state (35 outputs, unsatisfiable in
1,298 s), under invariants of the reachable state: one-hot rank ports, live
slots valid, and slice numbers, targets and pair compares that agree for
valid slots. Without the invariants the miter fails, so they are needed,
and Yosys's own ``sat`` on the same miter did not finish in 14 minutes. The
bench passed all 12 runs on the trial's RTL (3.984 hits per cycle with
random keys). The trial's RTL and scripts were not committed, since the form
gained nothing.

What follows
------------

Both halves of the loop are about 720 to 740 ps before wires, against about
870 ps for the whole data path at SS after uncertainty, derate and setup,
and T14's layout adds about 240 ps of wire, buffers and loads to it. A
rearrangement inside the cycle does not close that. The next step is a
change of the decision's timing, for example taking the reservation state
one cycle earlier, which changes the architecture and is reviewed before
its RTL is written.
