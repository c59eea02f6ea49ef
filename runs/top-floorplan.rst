Top spine placement trials
==========================

The patched top of run T11 put about 56% of the top's cell area in the west
third of the spine (``tp_port``, ``req_xbar`` and ``res_xbar``), at 57% mean
utilization and bins up to 95% after the tree and hold repair. Its detailed
route started from 45,417 violations, most of them on M2 to M4 in the west
two thirds of the spine, and took 2 h 49 min on 12 threads. The middle of
the spine, from 260 to 360 um, was nearly empty (``runs/srpe_top.png`` and
``runs/srpe_spine_density.png``).

We judged each idea on T12's top netlist (the RTL before the dispatch
change) at global route, from the flow's own figures and from the
utilization map of ``make top-picture`` in 5 um bins over the spine. Every
trial ran the top's place, tree and route stages at 4 threads from the same
floorplan, with the tree of T12.

Trials
------

F1 and F2 lowered the placer's target density from 60% to 45% and 40%. Both
spread the west end along the spine and emptied its dense bins, but they
also pulled apart units that talk every cycle. At 40% the offers of
``res_xbar`` moved away from the port queues, and at 45% the core reset
column stages and the lane inputs went further from their loads::

    F2  -17.1 u_res_xbar.offer_port[4][0] -> g_port[0].u_tp_port.g_held[3].u_held_gate.u_icg
    F1  -17.4 column_rst_stage_n[0] -> u_slice_4 (rst_n)
    F1  -16.2 tp2_req_valid -> g_port[2].u_tp_port.g_slot[0].u_slot_gate.u_icg

F3 added hard placement blockages over the channels between columns and
the west strip beside the rows, to keep top cells in the spine. Detailed
placement then failed (DPL-0036) on repair buffers of long nets that the
blockages left no room for, so the trial stopped at placement.

F4 kept the 60% target and padded every cell by one site on each side in
global placement only. The units stay where the data flow puts them, and
each unit's densest bins spread into its own surroundings. Placement timing
improved (setup +4.1 ps against -16.6 ps after repair), and the global
route's setup before repair from -56.5 to -45.3 ps.

F5 derated M3 to 60% and M4 to 80% of their tracks in global routing, to
keep the detailed router off the crowded M2 to M4 tracks. The global route
detoured and read -83.7 ps before repair (T12: -56.5 ps), and the trial was
stopped there.

Results at global route
-----------------------

Utilization figures are for the spine after the tree, hold and slew repair
(route stage), and the west third runs from 0.5 to 144 um.

=============== ===== ===== ===== ==== ====== =======
figure          T12   F1    F2    F3   F4     F5
=============== ===== ===== ===== ==== ====== =======
target density  60%   45%   40%   40%  60%    60%
padding         none  none  none  none 1 site none
setup WNS, ps   +0.4  -17.4 -17.1 n/a  -0.1   stopped
setup TNS, ps   0     -73.4 -80.8 n/a  -0.1   stopped
hold WNS, ps    +8.7  +9.7  +1.4  n/a  +9.1   stopped
overflow        0     0     0     n/a  0      stopped
slew buffers    733   681   766   n/a  634    stopped
pins over limit 5     29    38    n/a  11     stopped
spine mean      43.6% 43.0% 41.8% n/a  43.4%  n/a
west mean       57.0% 52.0% 46.5% n/a  56.7%  n/a
west bins >60%  56.8% 17.2% 7.4%  n/a  45.7%  n/a
spine bins >70% 17.7% 3.6%  2.5%  n/a  8.5%   n/a
=============== ===== ===== ===== ==== ====== =======

F4 is the flow of this commit. It halves the spine's bins over 70% with no
loss of timing, while F1 and F2 empty them at a cost of 17 ps that the
closing step would have to win back on the routed layout. The pins over
their limit at global route are mostly slice reset and management pins,
whose 90 ps limit the closing step repairs.

First full run with the padding
-------------------------------

Run T13 (commit 3b2f2d0) placed the top with the greedy dispatch, which adds
about 11,000 synthesized cells at the west end, with F4's padding. At
placement its spine reads 43.2% mean, 53.7% in the west third, 5.3% of the
west bins over 60% and 0.1% of the spine's bins over 70%, against 50.7%,
43.2% and 0.2% for T12 at placement without padding and with 11,000 fewer
cells.

Global route of the greedy dispatch
-----------------------------------

T13's route stage (on its tree) needed 42 congestion passes and 48 minutes
of global routing, where T12 needed 4, and then read -959.7 ps before
repair. Its timing repair was still at -421 ps on 1,370 endpoints after
1,700 passes when the session ended. Two causes showed in probes on T13's
databases, each a separate OpenROAD session on 4 threads:

- The congestion passes detour nets that timing needs. ``net39558``
  (``place39559``, BUFx3, from ``u_res_xbar.offer_entry[7][0]`` into port 1's
  output stage) is 68 um long after two passes and took 866.7 ps after 42.
  With 10% of the nets marked critical and resistance-aware layer
  assignment, the same route ended without overflow and read -67.8 ps
  before repair, with M7 at 7.8% use against 4.9%.
- The overflow sits where the request crossbar, the result crossbar and
  slice 5's result and walk pins meet: after two passes, 472 of the
  overflowed tracks on T13's placement lie in x 160 to 200 um, y 140 to
  180 um, at the south edge of the spine. Of the 2,072 nets through those
  cells, 1,349 are driven by the place stage's slew and wire buffers, which
  carry 1,165 different long nets across that corner.

The scan order of the tree stage also left a chain link from port 0's held
requests to ``u_srp_rsp`` unbuffered across the spine (807 ps at the
flop's output, 1,173.9 ps of wire on the global route), since nothing
repaired slews after the new order. A ``repair_design`` in the tree stage
after the new order stopped OpenROAD with signal 11 (in
``dbNetwork::findFlatDbNet``, on T14's first tree), so these links are
still buffered by the route stage's slew repair, right after its global
route.

=================== ============ ============ ============= ============
figure              T13 tree     T13 tree     T13 place     P2 place
=================== ============ ============ ============= ============
padding             1 site       1 site       1 site        2 sites
route options       stock        critical 10% stock         stock
                                 resistance
overflow, 2 passes  240          n/a          472           318 [1]
extra passes        42           about 44     not run       10
route time          48 min       52 min [2]   not run       4 min 27 s
WNS before repair   -959.7 ps    -67.8 ps     -82.3 ps [3]  -102.7 ps
=================== ============ ============ ============= ============

[1] 164 of the 318 are one net across slice 0, which the later passes
route round it. [2] With pin access. [3] After two passes.

P2 is the placement stage of this commit on T13's floorplan, with two sites
of padding in global placement; it placed at -17.0 ps against T13's
-2.0 ps. Both changes go into the next full run: two sites of padding, and
10% critical nets with resistance-aware assignment in every global route
of the top.

What remains on T14
-------------------

T14 placed at -10.3 ps, built its tree at -50.9 ps and routed globally
with no overflow in 11 passes (10 min 46 s) at -52.6 ps before repair, so
the route no longer detours. Every setup miss that is left runs from a
lane input into the dispatch's rank registers, for example at the tree::

    380.0  917.7 v input external delay
      5.7  923.4 v tp0_req_data[24] (in)
     99.3 1046.0 v place53493/Y (BUFx12f_ASAP7_75t_SL)
    ...
     24.1 1416.1 ^ u_req_xbar.rank_same[4][14]$_DFFE_PP_/D
    475.0 1416.0   clock network delay (propagated)
    -50.9   slack (VIOLATED)

The input's 380 ps budget counts from the mean clock arrival, while the
capture clock takes the 5% early derate (475.0 ps against a late arrival of
about 500 ps), and about 130 ps of the path is wire from the west edge to
the rank logic in the middle of the spine. Timing repair on the global
route brought the top to -44.0 ps on 87 endpoints, and the 20 worst paths
after repair run inside the dispatch decision loop, from the rank registers
back to ``u_req_xbar.rank_slot_open`` (see the run record of T14's closing
step in ``runs.rst``).

What is unchecked
-----------------

None of the trials was routed in detail, so the router's run time, which is
what the spine's density costs, is measured first on the next full run.
The trials used T12's tree, not the tree of this commit, and T12's RTL.
