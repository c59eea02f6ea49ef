Slice ECO revision (E1)
=======================

The ECO revision raises hold uncertainty to 10 ps at SS and FF and lowers
max transition to 100 ps, with logic, clock tree and SRAM placement frozen
and at most 4% of the slice's instances added or moved. Run E1 applied
``flow/eco.tcl`` to the closed slice of run S9c as rebuilt in T11 (its
``close.odb`` and ``close.spef``). It ran in a scratch checkout of this flow
with its own build folder, and that checkout kept the RTL, bench and design
files of T11 (commit 1b5d27a), since the RTL changed after T11. The stage ran
on 8 threads on a machine shared with other jobs. Flow figures are the flow's
own, with every input that shift mode gives no minimum delay taken at 0 ps.

Starting point
--------------

With the ECO constraints the base layout has no hold miss, since its closing
step repaired hold to 10 ps over the base's 5 ps uncertainty. Slews are the
work::

    close layout: setup WNS 20.4 ps, TNS 0.0 ps (slow), hold WNS 11.0 ps (slow), 3.4 ps (fast)
    close layout: 0 hold endpoints under 0 ps (slow), 0 (fast), 1236 pins over their slew limit

Sign-off (``-D layout=close --only slack,electrical``) read the same 1,236
pins at SS and 138 at FF, up to 142.4 ps at the scan enable pins of the result
registers (``u_slice_io.rsp_data[*]$_DFF_P_/SE``). Of the 1,236, 438 are
scan enable pins, and no clock pin is among them.

Repair
------

The repair step buffered and sized on placement estimates for the changed
nets and the extracted parasitics for the rest::

    [INFO RSZ-0034] Found 505 slew violations.
    [INFO RSZ-0039] Resized 72 instances.
    [INFO RSZ-0038] Inserted 886 buffers in 462 nets.
    [INFO RSZ-0046] Found 4 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4 hold buffers.
    repaired: setup WNS 3.9 ps, TNS 0.0 ps (slow), hold WNS 11.0 ps (slow), 3.2 ps (fast)
    eco changed 962 cells and reroutes 1478 nets

Setup fell from +20.4 to +3.9 ps on the reset input, whose fanout tree took
new slew buffers (``wire8631``, ``load_slew7984``). Two earlier tries stopped
in this step:

* With every driver of a clock net held by ``dont_touch``, repair_design could
  not buffer the enable of a clock gate (``[WARNING ODB-1211] ... u_icg/ENA is
  dont_touch`` and ``[ERROR RSZ-3006]``). Clock gates are now left free, and
  the frozen check of sign-off shows no change to the tree.
* With the changed nets estimated from the global route, as in the closing
  step, repair_design stopped once its own legalization had moved cells
  (``[ERROR RSZ-0074] Failed to build tree from global routes for pin
  'u_slice_mgmt.desc_word\[80\]$_SDFFE_PN0P_/QN' ... found route to 2 pins,
  expected 3``). Those nets are now estimated from placement.

Routing
-------

The first route ran in the same session as the repairs. It stopped in its
third pass on a flop that the ECO had not touched::

    [INFO DRT-0199]   Number of violations = 5764.
    [INFO DRT-0199]   Number of violations = 816.
    [ERROR DRT-1231] Pin u_slice_mgmt.clear_address\[5\]$_SDFFE_PN0N_/SI does not have access point

Every signal net was then routed again in that session. The passes went
9,402, 1,854, 1,414 and 705, and then 686 in every pass to the 64th, 438 of
them metal spacing, mostly between clock nets (``clknet_0_*``) and the rails. That
is the pattern that the closing step's first trial left, so we now run each
route in a session of its own. The route step reads the saved layout, and
when the router stops on a pin without access, that cell's nets lose their
wires too and the next session routes again. In E1 the second session
converged in 40 min::

    eco route: 1610 nets to route, 28342 keep their wires
    eco route stopped on u_slice_mgmt.clear_address\[5\]$_SDFFE_PN0N_, whose 4 nets lose their wires too
    eco route: 1614 nets to route, 28338 keep their wires
    (passes: 5,784, 808, 660, 13, 2, 2, 0)
    eco route: 0 routing violations

The first sign-off run on that layout failed routing on untouched nets (7,747
minimum area errors on M2, 2,350 corner spacing errors on M2 to M5) and LVS
(4 M2 shapes missing from the GDS). The route step had extracted before it
wrote the database, and extraction drops the router's patches. The route step
now writes ``eco_routed.odb`` before it extracts, and the swaps run in a
third session. The second route session and the swap step were run again by
hand on the saved ``eco_route.odb`` of E1, with the same figures, and the
DEF grew from 18.4 MB to 33.4 MB (the base's is 33.0 MB).

Swaps and result
----------------

On the extracted wires setup read -6.0 ps, and three cells one flavour
faster restored it::

    extracted eco layout: setup WNS -6.0 ps, TNS -9.1 ps (slow), hold WNS 10.6 ps (slow), 1.4 ps (fast)
    setup paths under 3 ps: 6, 3 cells swapped faster
    eco layout: setup WNS 4.3 ps, TNS 0.0 ps (slow), hold WNS 10.6 ps (slow), 1.4 ps (fast)
    eco layout: 0 hold endpoints under 0 ps (slow), 0 (fast), 0 pins over their slew limit

``signoff run signoff/srpe_slice_eco.toml -j 3`` passed every check but one::

    SIGNOFF FAIL srpe_slice_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

``record`` fails because ``runs/signoff.csv`` has no row for
``srpe_slice_eco`` yet. The frozen check kept logic, clock tree, pins, pin
order and outline with 0 changes.

=============================================== ============ ============
figure                                          base (S9c)   ECO (E1)
=============================================== ============ ============
pins over 100 ps, sign-off, SS                  1,236        0
pins over 100 ps, sign-off, FF                  138          0
worst slew, sign-off, SS                        142.4 ps     94.4 ps
hold endpoints under 0 at 10 ps, SS and FF      0 and 0      0 and 0
hold slack at 10 ps, sign-off, FF (both modes)  +3.4 ps      +1.4 ps
hold slack at 10 ps, sign-off, SS (both modes)  +11.0 ps     +10.6 ps
setup slack, sign-off, SS                       +18.7 ps     +3.8 ps
instances added                                              890
instances resized (sign-off counts 3 swaps too)              72 (75)
instances swapped to another flavour only                    3
instances moved                                              33
added, moved and removed, of 28,534                          923 (3.23%)
SLVT share                                      3.20%        3.33%
hold buffers, of the cell area                  5.71%        5.54%
utilization                                     54.97%       56.01%
=============================================== ============ ============

The instance figures come from ``scripts/eco_budget.tcl`` and the SLVT,
hold-buffer and utilization figures from ``scripts/cell_checks.tcl`` on the
ECO database. The budget check failed, as it should, on a scratch copy of the
ECO database with the descriptor SRAM moved by 1.08 um::

    FAIL macro mem_desc.u_ram moved from (540, 56400) MY to (1620, 56400) MY
    ECO BUDGET FAILED (1)

Not checked
-----------

* The whole stage has not run in one go with the final script. The repair
  step and the first route session ran in the stage, and the second route
  session and the swap step by hand on their saved layout.
* The ECO views and GDS were built (``eco-views``, ``eco-gds``), but scan
  shift was not run on the ECO netlist. Flat timing ran only with the ECO
  slice in the base top, since the top's ECO was not finished (run record
  "Top ECO revision trials").
* The checkout's RTL changed after T11 (``slice_io.sv`` among others), so
  the ECO layout matches the RTL of T11, not that of this commit. With this
  commit's RTL and bench, sign-off failed bench, coverage, mutants, gatesim and
  rtl on the test ``lane_stall`` and on 186 registers.

ECO on the slice of the greedy dispatch (E2, E3)
------------------------------------------------

Run S11 is the slice of the current RTL, held to its locked outline, and
signed off with 28 checks (+12.2 ps setup, +6.9 ps hold). The ECO stage ran
on its closed layout in one go, with its three sessions (repair, route,
swaps), on 8 threads::

    close layout: setup WNS 24.5 ps, TNS 0.0 ps (slow), hold WNS 8.7 ps (slow), 1.9 ps (fast)
    close layout: 0 hold endpoints under 0 ps (slow), 0 (fast), 1200 pins over their slew limit
    eco changed 877 cells and reroutes 1330 nets
    eco route: 1463 nets to route, 28941 keep their wires
    eco route: 0 routing violations
    extracted eco layout: setup WNS -12.6 ps, TNS -14.1 ps (slow), hold WNS 8.6 ps (slow), 2.5 ps (fast)

The route needed no second session this time. In E2 the swap step aimed at
3 ps and read +3.5 ps, but sign-off read -5.6 ps on 2 endpoints, from
``rst_n`` into the clock gate enable of miss buffer entry 1::

    fail setup/func/SS: -0.005555 ns (at least 0), rst_n to u_miss_buffer.g_data[1].u_gate.u_icg/ENA; 2 of 11604 endpoints miss, by 0.006564 ns in all

Sign-off reads these port paths into clock gate enables about 12 ps worse
than the flow (S11 itself: +12.2 against +24.5 ps, on ``req_valid`` into an
input buffer gate). E3 repeats the stage with the swaps aimed at 15 ps::

    setup paths under 15 ps: 6, 4 cells swapped faster
    eco layout: setup WNS 18.6 ps, TNS 0.0 ps (slow), hold WNS 8.6 ps (slow), 2.5 ps (fast)

and ``signoff run signoff/srpe_slice_eco.toml -j 3 --record`` gave::

    SIGNOFF PASS srpe_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with the frozen check's five items (logic, clock tree, pins, pin order,
outline) unchanged against S11.

=============================================== ============ ============
figure                                          base (S11)   ECO (E3)
=============================================== ============ ============
pins over 100 ps, flow, SS                      1,200        0
worst slew, sign-off, SS and FF                 n/r          98.8 and 82.0 ps
hold endpoints under 0 at 10 ps, SS and FF      0 and 0      0 and 0
hold slack at 10 ps, flow, FF                   +1.9 ps      +2.5 ps
hold slack at 10 ps, sign-off (both modes)                   +2.5 ps
setup slack, sign-off, SS                       +12.2 ps     +9.6 ps
instances added                                              811
instances resized                                            66
instances swapped to another flavour only                    2
instances moved                                              28
added and moved, of 29,078                                   839 (2.89%)
SLVT share                                                   2.48%
hold buffers, of the cell area                               5.81%
utilization                                                  56.52%
=============================================== ============ ============

The instance figures are ``make eco-budget-srpe_slice`` and the rest of the
ECO column ``make eco-cell-checks-srpe_slice``, both passed. The base's
sign-off slews were judged against 150 ps, so its count over 100 ps is the
flow's. ``scripts/scan_shift.sh srpe_slice build/srpe_slice/eco.v`` shifted
both chains of the E3 netlist correctly (5,766 bits), as it did on S11's.
Flat timing was not run on E3, since the top of this RTL is not yet closed.

ECO E4 on slice S31
-------------------

E4 is the ECO stage of this commit's flow on S31's closed layout (``make
slice-eco-gds slice-eco-views``), with the hold uncertainty of 10 ps and
the 100 ps transition limit::

    close layout: setup WNS 25.9 ps, TNS 0.0 ps (slow), hold WNS 9.8 ps (slow), 3.3 ps (fast)
    close layout: 0 hold endpoints under 0 ps (slow), 0 (fast), 1424 pins over their slew limit
    eco changed 1004 cells and reroutes 1540 nets
    extracted eco layout: 0 hold endpoints under 0 ps (slow), 0 (fast), 26 pins over their slew limit
    pins over their slew limit: 26, 5 drivers swapped faster
    eco layout: setup WNS 15.5 ps, TNS 0.0 ps (slow), hold WNS 8.9 ps (slow), 3.6 ps (fast)
    eco layout: 0 hold endpoints under 0 ps (slow), 0 (fast), 8 pins over their slew limit

``signoff run signoff/srpe_slice_eco.toml -j 4`` (record not kept)
passed 28 checks, among them frozen (5 of 5 against S31), slack (setup
+12.9 ps at SS, hold +3.6 ps at FF), lvs, drc, ir and mutants, and failed
``electrical``::

    fail slew/func/SS: 8 pins over; worst _35364_/A1 0.1031 ns (at most 0.1)
    fail slew/func/FF: 5 pins over; worst _35364_/A1 0.1014 ns (at most 0.1)

All eight pins are loads of one net, ``net2721``, whose driver
``place2722`` is a BUFx6f already in SLVT, so the flavour swaps after
extraction could not speed it. The repair step had left the net under
90 ps on its estimate, and the extracted wires came out about 14% slower,
where the slew margin of 10% assumes at most 3%. The ECO changed 972
instances, 3.31% of 29,357 (``make eco-budget-srpe_slice``), so a larger
margin for every net would add repairs against the 4% limit. A trial with
the margin at 15% confirmed it: its repair step changed 1,610 cells where
E4's changed 1,004, about 5.3% of the instances at E4's ratio, so it was
stopped in its route step and the margin stays at 10%. What is still to be
done is a sized-up driver, or a split of the net's 15 loads, for the pins
that are left over the limit after extraction, with the changed nets
routed again.

=============================================== ============ ============
figure                                          base (S31)   ECO (E4)
=============================================== ============ ============
pins over 100 ps, flow, SS                      1,424        8
worst slew, sign-off, SS and FF                 n/r          103.1 and 101.4 ps
setup slack, sign-off, SS                       +25.4 ps     +12.9 ps
hold slack, sign-off, FF                        +8.3 ps      +3.6 ps (10 ps)
instances added                                              943
instances resized                                            61
instances swapped to another flavour only                    6
instances moved                                              29
changed, of 29,357                                           972 (3.31%)
SLVT share                                      3.92%        4.05%
hold buffers, of the cell area                  6.20%        6.02%
utilization                                     55.75%       56.85%
=============================================== ============ ============

``make eco-cell-checks-srpe_slice`` and ``make eco-budget-srpe_slice``
passed, and ``scripts/scan_shift.sh srpe_slice build/srpe_slice/eco.v``
shifted both chains of the E4 netlist (5,768 bits). Flat timing was not
run, since no top of this RTL is closed.
