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

The change: open bits, credits and reservations off the loop
-------------------------------------------------------------

We measured the extracted layout of T14 by endpoint group inside
``u_req_xbar`` (setup slack at SS, before the patch):

=========================== ========= ===============================
registers                   worst     reached from
=========================== ========= ===============================
``rank_slot_open``          -89.0 ps  the grants (the loop)
``reserve_pointer``         -73.7 ps  the grants
``credit_count``            -69.8 ps  the grants
``reserve_port``            -61.9 ps  the grants
``rank_same``               -42.9 ps  the lane inputs
``rank_live``               -28.7 ps  the grants
``rank_slice``              -23.5 ps  the lane inputs
=========================== ========= ===============================

So the loop's tail after the last grant, not the decision alone, is what
missed. The design specification (Dispatch) now forms the open bits, the
credit counts and the reservations from registered state only: a slice opens
to the next decision only with a credit to spare, the credit of the slice
taken is subtracted a cycle late, and each slice decides its next
reservation from the asking ports and the registered open bits. The change
was reviewed before its RTL (design review, Dispatch timing after the first
routed top). On the module alone, with the recipe above:

====================================== ============== ============
figure                                 first form     built
====================================== ============== ============
cells                                  13,734         12,484
worst register to register arrival     718.3 ps       639.9 ps
worst slack into ``credit_count``      212.2 ps       687.7 ps
worst slack into ``rank_live``         243.8 ps       317.0 ps
====================================== ============== ============

The longest path of the built form runs from a live bit through the
reservations into a ready bit, and no longer passes a grant.

Run T15 took this RTL through the top's flow of commit 12e698a on slice S11
(the stages' own logs and reports):

======================== ========= =========== ===========================
stage                    setup WNS TNS         worst endpoints
======================== ========= =========== ===========================
placement                -15.7 ps  -42.9 ps    a scan output port
tree                     -51.9 ps  -3,680.0 ps lane inputs into ready bits
global route, unrepaired -73.0 ps  n/r         ``u_res_xbar`` offers
global route, repaired   -24.7 ps  -468.3 ps   lane inputs into ready bits
======================== ========= =========== ===========================

T14 read -50.9 ps at its tree and -44.0 ps (TNS -1,799.1 ps) after the same
repair. Every one of the 20 worst paths of T15's repaired global route starts
at a lane input: 19 at ``tp3_res_ready``, through the port's count of
translations in flight and the rank's limit into the live and ready bits
(-24.7 ps), and one at ``tp2_req_valid``, through the port's slot write
strobe and the slot's slice decode into a ready bit. Three more changes
followed:

* The credit of the slice taken is taken from the slice that the port buses
  already form from the registered grants, so the register of slices taken
  (-24.4 ps at T15's tree, a grant loop endpoint) went.
* The ready bit is formed for a written slot and for a held one, and the
  write strobe selects between them at the last gate.
* The in-flight limit of the next decision comes from the registered count
  alone, so ``tpN_res_ready`` no longer reaches the rank registers. A result
  accepted by the lane frees its place one decision later, and 13 places
  keep one spare for a streaming port.

A fourth change came from T16's placement, where the lane inputs into
``rank_same`` read -32.0 ps even with ideal clocks. The column selects took
the granted slot's slice from the rank registers' targets, which tied the
rank logic to the columns spread along the spine. Each port now keeps the
slice number beside its slot data and hands the granted slot's slice to the
crossbar with the data. With nothing else changed, the placement of that
RTL (in a scratch build folder) put ``rank_same`` at x = 175 um on average (T15: 227 um)
and read -11.9 ps at a scan output and -2.3 ps at the worst lane
input, against -32.0 ps. T16 was stopped in its tree stage, and run T17
takes all four changes through the flow.

Two placement trials on T15's netlist had not moved the rank logic west: a
margin of 55 ps on the core clock's input budgets during placement (the
derate spread that the tree adds) gave -60.3 ps with the margin and the rank
registers where they were, and a region for the 803 dispatch registers was
first not taken up by global placement at all (same result to the
picosecond) and, once grouped, left global placement at about half as much
wirelength again (HPWL 1.44e9 against 0.96e9) and was stopped. Neither went
into the flow.

Run T17
-------

T17 is the RTL of the four changes on the flow of this record's commit, in
the working build folder (stage logs and reports):

=========================== ============ ============= ==============================
stage                       setup WNS    TNS           worst endpoints
=========================== ============ ============= ==============================
placement                   -11.9 ps     -18.9 ps      a scan output port
tree                        -17.5 ps     -99.8 ps      lane inputs into ``rank_same``
global route, unrepaired    -40.5 ps     n/r           a rank target into a ready bit
after slew repair           -113.8 ps    n/r           lane inputs into ``rank_same``
after timing repair         -89.4 ps     n/r           lane inputs into ``rank_same``
end of the route stage      -108.6 ps    -18,329.8 ps  lane inputs into ``rank_same``
=========================== ============ ============= ==============================

The tree came out far better than T15's (-51.9 ps), and the loop no longer
shows among the worst paths. The global route needed 24 extra passes to
clear its overflow (T15: 10), and the lane inputs then came out slow. On the
worst path the port's buffer drives 47.4 fF and the next buffer is reached
only after 213.3 ps of wire::

     380.0  917.0 v input external delay
       5.6  922.5 v tp0_req_data[24] (in)
      24.3  946.8 v wire20573/Y (BUFx16f_ASAP7_75t_SL)
     213.3 1160.1 v rebuffer51696/Y (BUFx12f_ASAP7_75t_SL)
     ...
           1492.8   data arrival time
    -108.6   slack (VIOLATED)

At the tree the same class read -17.2 ps on the placement's estimate. A
query of the route stage's database puts the port's buffer at x = 0.8 um
beside its pin and the next buffer, which timing repair inserted, at
x = 146.4 um, so one 146 um wire carries the request into the spine. The
path's gates after it lie between y = 153 and 193 um. The global route's 24
extra passes (T15: 10) and the slew repair's 678 buffers on 342 nets
(T15: 390 on 166) show a more crowded west end, now that the rank logic sits
nearer it. No repair step bounds the length of an unbuffered wire, so a
maximum wire length for the top's repairs is the next thing to try. No
closing step was run on T17.

The same path read 15.6 ps of slack on the placement estimate of the tree
stage's database, with both buffers already where they ended. The global
route put that 146 um net on 166 guides from M2 to M6 (about 65 um of M2
and 91 um of M3 guides among them) rather than on the upper layers, so the
estimate after routing is 150 ps longer than the placement's. The cause is
the path itself: the request's slice went from the lane pins straight into
the rank registers in the middle of the spine, against the plan's rule that
every top port is registered next to its pin.

Registered lane entry and run T18
---------------------------------

The port now registers the slot written and the request's slice beside the
pins, and the ranks take the new request a cycle later (design
specification, Dispatch; design review, Registered lane entry). Each port
has a seventh place, and the hit latency is 12 of 13 cycles. ``req_xbar``
alone with seven places came to 14,369 cells and a worst register path of
636.3 ps, against 12,390 cells and 651.6 ps with six. The top synthesized to
66,881 cells (T17: 64,305).

Run T18 placed at -3.7 ps (T17: -11.9 ps), with no lane input among the
worst paths. Its tree read -88.6 ps (TNS -351.2 ps) and was stopped in its
route stage for two causes in the RTL that the tree report showed:

* ``column_rst_stage_n[0]`` into ``u_slice_7/rst_n``, -88.6 ps, and into
  slices 3, 6 and 2. Synthesis had merged the four equal column reset
  registers into one, which drove all eight slice reset pins through a
  chain of buffers across the spine, where the slice's view asks 344.2 ps
  of setup. The same merged net left T14's slice reset pins at up to
  201.2 ps of transition against the slice views' 90 ps. The column
  registers are now kept apart (``(* keep *)`` on each stage).
* ``tp0_req_valid`` into the clock gates of its port's places, -34.4 ps.
  The free place was decoded from the valid bits in the same cycle, and the
  lane's valid entered that decode five gates ahead of each gate's enable,
  which is timed against the gate's early clock. The place for the next
  request is now chosen a cycle ahead and registered, so the valid meets
  one AND gate.

Run T19 took both changes. It synthesized to 67,216 cells and placed at
-24.8 ps, the worst path a scan chain's last register into its output port
(``scan_out[8]``, a wire that the route stage's repairs buffer). Its tree
read -28.5 ps (TNS -69.3 ps, T18: -88.6 ps), and no reset pin or lane input
into the ranks remained among the worst paths. The worst was
``tp3_req_valid`` into a place's clock gate again: the valid now met one
gate ahead of the enable, but the clock gates sit with their 128 registers
in the spine, and each gate's clock arrives about 174 ps ahead of the
registers' mean::

     380.0  944.8 v input external delay
       3.2  948.0 v tp3_req_valid (in)
     ...
      64.3 1267.5 v g_port[3].u_tp_port.g_slot[5].u_slot_gate.u_icg/ENA
     390.7 1331.7   clock network delay (propagated)
     -28.5   slack (VIOLATED)

T19 was stopped in its route stage. The place chosen for the next request
now loads the pins whenever ready is high, with or without valid, so the
gate enables come from registers alone (design specification, Dispatch).
Run T20 takes that change.

Before T20, the sign-off ``rtl`` check's read of the RTL was traced: the
kernel had stopped it at 30.6 GB on T14, and alone it grew past 44.6 GB and
was stopped. The rank state moved between ranks was indexed by ``pair()`` of
the moved rank numbers, which are signals, so each of the 294 same-slice bits
carried a 32-bit multiply and divide, and the check's read does not optimize
them away. The source pair is now found by compare with constant indices.
The check's read then took 45 s and 1.6 GB, and the top synthesized to
65,002 cells (T19: 67,216). A first form of the select unrolled 4,704 loop
steps and stopped the flow's synthesis at the frontend's limit of 4,000; it
was reworked before T20 ran.

Run T20
-------

T20 is the RTL of commit 3d801df on the flow of this record, in the working
build folder. It placed at +3.0 ps (TNS 0, 78,958 cells), the first top of
the greedy dispatch to meet setup at placement. Its tree read -78.0 ps (TNS
-181.3 ps, 6,195 hold buffers, hold +10.0 ps). The two worst paths are scan
hops across the spine, timed as functional paths while the flow leaves
``scan_en`` free: a slot register of port 0 into ``u_srp_rsp`` over a
75.8 fF wire with a 1,624 ps edge (-78.0 ps), and a result register of port
0 into ``u_srp_rsp`` (-55.0 ps). The route stage's slew repair buffers such
wires. The functional paths that follow are a ``u_mgmt`` column stage into
``u_slice_4`` (-14.0 ps), a result output port (-11.6 ps) and the dispatch
loop into ``tp_req_ready`` and ``rank_live`` (-5.7 ps and less). No lane
input and no reset pin is among them.

Its global route had not converged when it was stopped in its 39th extra
congestion pass, the later passes taking about three minutes each (T17: 24
passes in all).
A separate global route of the same tree database, stopped after five
passes with congestion allowed, left 1,159 gcells over capacity, all but
18 of them horizontal gcells of no capacity at y = 220 to 245 um and
x = 0 to 210 um, which is over slices 0 and 1. The router sends horizontal
wires over the top-row slices, where M2, M4 and M6 are blocked, because the
spine's horizontal tracks along its north edge in the west half are used
up. That edge is where the cells now reach the R0 slices' pin rows: the
spine's density map after the tree shows 60 to 75% in the bins along it from
x = 0 to 100 um. Run T21 keeps a strip 5 um tall along the pin edge of
slices 0 and 1 (x = 0 to 206.2 um, y = 213.9 to 218.9 um) free of cells: its
19 rows are cut back to the strip's east end before the taps go in, and a
placement blockage keeps global placement out. A first try with the blockage
alone failed the placement check, since the taps already stood in the strip.
T21 is judged at global route by its overflow passes.

T21 placed at -2.1 ps (TNS -6.7 ps, 79,037 cells), the worst path the
dispatch loop from a ready bit to a live bit. Its density map after
placement (``runs/srpe_spine_density_t21_place.png``, drawn by
``make top-picture PICTURE_DB=build/srpe/place.odb``) shows the empty strip
below slices 0 and 1 and the spine filled at 40 to 70% from end to end.
Its tree read -1.2 ps (TNS -4.3 ps, hold +9.7 ps, 7,228 hold buffers), the
best tree of the top so far, with the dispatch loop into the ready bits and
an in-flight count as the only paths under zero. Its global route cleared
its overflow in 9 extra passes and 10 min (T20: stopped after 39 passes;
T17: 24; T14: 11), with no gcell over capacity, and read -24.5 ps before
repair (hold +3.0 ps), the worst path a result offer into a held-entry clock
gate of port 3, then the dispatch loop at -23.1 ps:

=========================== ============ ========== ====================
run                         extra passes WNS        worst path
=========================== ============ ========== ====================
T17                         24           -40.5 ps   rank target to a ready bit
T20 (no strip)              39, stopped  n/a        n/a
T21 (north strip)           9            -24.5 ps   result offer to a held gate
=========================== ============ ========== ====================

The route stage ended in 30 min (T17: 61 min) at -25.9 ps (TNS -193.6 ps,
hold +10.0 ps), after the slew repair's 449 buffers on 250 nets (T17: 678 on
342) and a timing repair that stopped at -31.6 ps with five endpoints left.
The worst paths are ``u_mgmt.g_column[0].column_valid`` into the
``mgmt_valid`` pins of ``u_slice_4`` (-25.9 ps, through five buffers and
290 ps, against 314.6 ps of setup in the slice's view) and of ``u_slice_5``
(-19.8 ps), then result offers into held-entry clock gates (-13.8 ps).
Slice 5 belongs to column 1, and the synthesized netlist holds the column
registers of ``u_mgmt`` for column 0 only: synthesis merged the four equal
column stages of the management broadcast, as it had merged the column
reset registers, so one register bank drives all eight slices. The next run
keeps the four apart. No closing step was run on T21.
