Result path after a lost slot
=============================

With random keys on every lane, the four ports gave 3.985 hits per cycle
from a clean start but fell to about 3.4 after one miss or one sweep and
stayed there while the lanes kept offering. ``res_xbar`` kept one registered
offer per slice, the oldest entry of its receive buffer. When two slices
offered to one port in the same cycle, the slice that lost delivered nothing,
even with results for idle ports behind its offer. One lost S1 slot shifts a
slice's results by a cycle, results begin to meet at a port, and the backlog
never drains while every port receives one result per cycle.

The fix gives each slice one offer per port, lets the four ports take from one
slice in the same cycle, returns the credits of such takes one per cycle and
grows the receive buffer from 8 to 10 entries per slice (design
specification, Results and Credit loops; design review, Per-port result
offers). The same change masks the slice's hit counter on replays, which
counted a replayed request that found its page cached as a hit as well as a
miss, and keeps the four column stages of the management broadcast apart.

Bench runs
----------

The three new checks, on the RTL before the change and after it
(``signoff run signoff/srpe.toml --only design,bench``):

===================================== =================== ===================
check                                 before              after
===================================== =================== ===================
``random_keys_miss``, hits per cycle  3.388 (fails)       3.983
``random_keys_sweep``, hits per cycle 3.387 (fails)       3.985
``counter_replay``, hits and misses   +1 and +16 (fails)  +0 and +16
``random_keys`` (FIGURE)              3.985               3.985
hit latency (FIGURE)                  12                  12
===================================== =================== ===================

The cycle model gives 3.36 to 3.45 after one lost slot with one offer per
slice, and 3.983 to 3.986 with one offer per port. With sweeps running in
every slice, 10 entries give 3.983 and 8 entries 3.958 to 3.961 over 100,000
cycles, so the two entries beyond the 8-cycle loop are kept.

Size and placement
------------------

``res_xbar`` alone synthesizes to 27,851 cells against 13,225 (Yosys and
ABC, RVT cells, no scan), most of it the 10:1 select of the offered entry for
every port and slice. The whole top synthesized to 87,799 cells in run T22
against 65,002 in T20.

Run T22 placed 105,387 cells (T21: 79,037) at -75.7 ps, TNS -1,711.2 ps, with
38 endpoints failing::

    u_req_xbar.port_request_select[16]/QN -> u_req_xbar.rank_ready[3][0]/D   -75.7
    28 u_req_xbar.port_request_select -> u_req_xbar.rank_ready
     8 u_res_xbar.offer_valid -> g_port[1].u_tp_port
     1 u_srp_rsp.flags -> scan_out[8]
     1 u_req_xbar.rank_ready -> g_port[3].u_tp_port

The 28 dispatch endpoints were not new logic. The credit counter took the
slices that the port buses copy to, whose number comes from each port's copy
of the granted slot near the lane pins, so the path ran from the grant
register at the west end to the pins and back into every rank's ready bits
in one cycle, with wire hops of 130 and 179 ps. T21's tighter west end had
hidden it. The slices taken are now registered beside the decision. T22 was
stopped after placement.

Run T23 placed 105,271 cells at -44.6 ps (TNS -720.5 ps). Its worst path was
``core_rst_n`` into ``u_mgmt`` through the test mode's reset bypass, which the
functional mode holds off. The functional misses were ``u_mgmt``'s command
decode (-31.8 ps), 15 ``walk_port`` request bits (-15.9 ps) and 90 endpoints
from ``u_res_xbar.offer_valid`` into the result queue of ``g_port[0]``
(-13.7 ps). Its tree stage read -167.4 ps before repair, into the clock gates
of the ports' result queues, whose enables took the result crossbar's grant
of the same cycle. The stage was still in its first setup repair after 40
minutes and was stopped. The queue's free tail entry and free output
register now load in every cycle, and the arbiters start from registered
masked offers.

Run T24 (those changes, on slice S26) placed 104,454 cells at -249.7 ps (TNS
-9,376.8 ps, 426 endpoints), all from ``u_res_xbar.offer_valid``: into the
registered masked offers (-249.7 ps), back into the offers (-209.0 ps), the
owed credit counts and the result queues of ports 0 and 3. The worst path
has seven logic levels, and the first three hops take 138, 148 and 117 ps
on slow cells driving long wires. T24 was stopped after placement.

The cause was the placement, not the RTL. The cells of that path lay in
the channels and in the 4 um strip below the lower row, far from the spine
that holds the rest of ``res_xbar``::

    u_res_xbar.offer_valid[5][3]   (266.9, 2.4)    edge strip
    _081214_                       (310.5, 50.8)   channel, columns 2 and 3
    place49042, _103223_           (212.9, 52.6)   channel, columns 1 and 2
    u_res_xbar.request_after[0][5] (266.1, 170.9)  spine

About 15,400 cells (1,600 um2) of T24's top stood outside the spine and
the east and west strips, 731 of them from ``res_xbar``. The placement
target of 0.60 with two sites of padding could not hold the spine's cells
inside it, so the placer spread them into every open row, and the channels
and edge strips were open. Soft blockages now keep global placement out of
each channel beyond 20 um from the spine and out of the edge strips (the
APB channel keeps its 20 um mouth, and hard blockages there had stranded
three repair buffers of the APB wires, DPL-0036). The padded cells then take
65% of the open area, so the target density went to 0.70.

Run T25 is T24's synthesized netlist placed on that floorplan:

=====  ============  ==========  ==========  =======================================
run    cells         setup WNS   setup TNS   worst group
=====  ============  ==========  ==========  =======================================
T24    104,454       -249.7 ps   -9,376.8    ``res_xbar`` offers, 426 endpoints
T25    102,762       -5.2 ps     -49.4       dispatch loop (``rank_ready``), 16
=====  ============  ==========  ==========  =======================================

The registered masked offers stay. No ``res_xbar`` endpoint fails in T25's
placement.

T25's tree stage read -105.3 ps before repair (1,276 endpoints, the worst
a scan input of ``u_srp_rsp``) and ended at -15.5 ps (TNS -229.4 ps) with
hold at +9.7 ps after 3,065 hold buffers. The eight slices' registers came
within 20.2 ps of the top's mean arrival (533.7 ps). Its global route did
not converge: it was still in its 22nd extra congestion pass after 70
minutes, against 9 passes and 10 minutes for T21 at 79,037 cells and a
placement density of 0.60, and it was stopped. A separate global route of
the tree database, with congestion allowed after five passes, was meant
to map the overflow but had not finished after 40 minutes and was stopped
too. The pictures of T25's tree (``runs/srpe_top_t25_tree.png`` and
``runs/srpe_spine_density_t25_tree.png``, drawn by ``make top-picture
PICTURE_DB=build/srpe/cts.odb``) show the channels nearly empty, the spine
at 50 to 80% in most 5 um bins and 90 to 100% in the west end's first
columns and in the east strip, against 40 to 70% in T21's placement. The
spine now holds about 102,800 cells at a target density of 0.70. Where the
overflow lies, and whether a longer reach into the channels at a lower
density relieves it without sending cells far from their logic, is the next
question for this top.

T25's overflow
--------------

A global route of T25's tree database with no extra congestion passes
(``global_route -congestion_iterations 0 -allow_congestion``, same layer
adjustments, 2 minutes) maps the overflow that the route stage was working
on::

    Layer     Resource   Demand    Usage (%)   Max H / Max V / Total Overflow
    M2          877344   406273     46.31%      8 /  1 / 28596
    M3         1674697   589237     35.18%      0 /  3 /   598
    M4         1571706   792057     50.39%     15 /  0 / 19150
    M5         1516063   371082     24.48%      0 /  4 /   225
    M6         1128950   504923     44.73%      8 /  0 /  8996
    M7         1112104    97179      8.74%      0 /  2 /    10
    Total      7880864  2760751     35.03%     31 / 10 / 57575

The overflow is horizontal (M2, M4, M6), while M5 and M7 stay under a
quarter used. Of the overflow in its congestion report, 16,000 lies in the
spine, almost all between x = 160 and 320 um, and 9,400 in cells of no
capacity, where the first pattern route crossed a slice: the APB wires
between the APB channel and repair buffers that the legalizer had left in
the channel between columns 2 and 3 beyond its soft blockage, and one
``apb_pclk`` wire (``net275``) that ran along slice 2's pin edge with its
non-default rule (3,800 in 19 cells).

Counting the signal nets whose pins lie on both sides of a vertical line
gives the demand across the spine::

    x (um)        100     150     200     250     300     350
    nets        2,348   2,233   2,668   2,974   2,723   1,534

At x = 250 um about 3,200 horizontal tracks remain in the spine's 74 um
once the router's own reductions for each layer are applied, so the nets that must cross there take more
than nine tenths of them before any local wiring. Most of them are driven
by unnamed logic of the result crossbar, whose per-port offers from the
eight slices' buffers converge on four port arbiters, and ``res_xbar``'s
named cells lie between x = 160 and 360 um. CUGR (``global_route
-use_cugr``) on the same database reported 66,153 nets with overflow after
pattern routing and 67,070 after maze routing (total wire overflow 153,316).
More congestion passes cannot clear this.

Run T26 (not committed) tried to keep the crossbars and transport ports at
the spine's west end, as the plan draws them, by a placement region and
group that took their registers and the logic feeding them. That logic
came to 62,047 cells, 13,606 um2 with padding, about three fifths of the
top, and the region needed the spine up to x = 263 um. Global placement
stopped on it at 120% utilization of the region (GPL-0301), which it read
as 19,436 um2 with 10,977 um2 fixed. The region does not
change the demand across the spine's middle, so it was not pursued.

The top of this RTL therefore needs fewer wires along the spine's middle
before it can route. The offers carry 80 bits for each of 32 slice and
port pairs into the port arbiters. That is a change to the result crossbar
and its placement, and it was not made here.

Gathering the results by column
-------------------------------

Tracing each net that crosses x = 250 um back to the first register ahead of
it and forward to the first register after it sorts T25's 2,974 nets:

=================================================== ======== ========= =========
driving registers, then the registers they reach    T25 tree T27 place T28 place
=================================================== ======== ========= =========
``res_xbar`` offer index, then port result queues   965      644       250
``res_xbar`` masked offers, then port result queues 419      338       266
port bus select, then slice request pins            285      not read  285
walk return column stages, then slice pins          235      not read  224
all signal nets across x = 250 um                   2,974    2,779     1,916
=================================================== ======== ========= =========

The first two rows are the port arbiters' 8:1 select, the AND of each
slice's offered data with its grant and the OR over the slices, on its way
from the receive buffers beside the columns to the port result queues at
the west end. The RTL ORed the slices in slice order, and slices s and
s + 4 stand in column s, so the running result went east and west along
the spine up to four times. T27 gathers them from the east column to the
west one, which synthesis partly rebalanced. T28 also keeps the partial
result after each column through synthesis (``(* keep *)``), so one 81-bit
bus per port crosses each column boundary. Placement and a global route
with no extra passes:

=====  ========  ==========  ==========  ==============  ========================
run    cells     setup WNS   setup TNS   GR overflow     overflow where
=====  ========  ==========  ==========  ==============  ========================
T25    102,762   -5.2 ps     -49.4 ps    57,575 (tree)   spine x = 160 to 320 um
T27    102,317   -2.9 ps     -7.2 ps     33,337          not mapped
T28    102,063   -2.0 ps     -2.0 ps     18,518          spine x = 80 to 220 um
=====  ========  ==========  ==========  ==============  ========================

T25's figure is of its tree database, the others of placement. T28
synthesized to 89,046 cells (T25: 87,829), and the bench passes 16 of 16
with the same figures. T28's remaining overflow lies in the lower half of
the spine between x = 80 and 220 um, where the port bus registers and the
dispatch ranking sit, and along the upper row's pin edge near x = 220 um.

T28's tree read -2.5 ps of setup (TNS -2.7 ps) and +9.5 ps of hold after
8,359 hold buffers, with the eight slices' registers 538.1 to 558.4 ps
against the top's mean of 541.8 ps. A global route of the tree database
with ten extra congestion passes and a report every second pass (``-congestion_report_iter_step 2``,
not part of the flow) left 1,223 cells over capacity (1,476 in all) in
its last report before this record was written. They lie almost all in one band across the whole height
of the spine between x = 160 and 200 um, where the placer put the port bus
registers and the dispatch ranking (``req_xbar``, orange in
``runs/srpe_top_t28_tree.png``), between the lanes at the west end and the
four column selects that the buses feed, so the buses leave that band in
both directions::

    y \ x (um)   160   180   200
    140           54    58     0
    150          107   124     0
    170           76   123     0
    190           78   101     0
    210           36    75     6

T28's route stage (the flow's global route, after 20 minutes of pin access)
was stopped in its 30th extra congestion pass, 1 h 46 min after it began.
A trial placement of T28's netlist with the global router's congestion
estimate in global placement (``-routability_use_grt``, not committed)
stopped with a floating point exception (signal 8) in the timing-driven
step of global placement.

The top of this RTL therefore still needs the band around the port bus
registers relieved before its global route converges. The bus registers
sit where their wire length is least, between the lanes and the four column
selects, so the 520 bus wires leave that band in both directions beside the
registers' own pins and the dispatch ranking's inputs. That is the next
question for this top.

Relieving the spine (T29, T30)
------------------------------

Global routes of T28's tree with ten extra passes and a report every fifth
or second pass (``-congestion_report_iter_step``, not part of the flow)
show that the band lacks only a few percent of horizontal capacity. Half
of M2 is taken out of the router's count (layer adjustment 0.5), and M2
carries a third of the spine's horizontal tracks:

=================================================== ========= ========= =========
M2 / M4 / M6 adjustment (others as the flow)        2 passes  4 passes  6 passes
=================================================== ========= ========= =========
0.5 / 0.1 / 0.1 (the flow of T28)                   2,136     1,617     1,482
0.4 / 0.05 / 0.05                                   5,329     2,006     1,043
0.3 / 0.1 / 0.1                                     1,926     443       123
0.5 overall, 0.3 over the spine by region           27,076    stopped   stopped
=================================================== ========= ========= =========

A region adjustment takes its share from what the layer adjustment has
left, so it can only lower capacity. With M2 at 0.3 the band converged
(12 after 10 passes), and what stayed was about 90 of vertical overflow in
the west strip at x = 0 to 10 um where it joins the spine's north edge
(y = 200 to 220 um). All 915 west pins lie on the spine's edge, and the
placer had filled the strip beside both rows with lane logic (blue in
``runs/srpe_top_t28_tree.png``), whose wires came down through the strip's
10 um beside those pins' wires.

T29 keeps the west strip beside the rows free with soft blockages, as the
channels and edge strips already were, and global routing keeps seven
tenths of M2. Its placement read -33.7 ps of setup on one path (a scan
output, below), and a global route of it with 20 extra passes allowed had
59 of overflow after 5 and 16 after 10, none in the west strip.

T29's tree read -37.7 ps of setup (TNS -112.7 ps). One branch of the
register tree reached 96 ps after the mean: the step that moves a
wire-bound leaf driver to the centre of its registers had moved an inner
buffer of the tree 150 um west, to three registers that the tree builder
had hung on its net, and the next step then moved those registers to
leaves. The registers now leave inner nets first (commit after T29), and
T29's route stage was stopped. T30 is T29 with that tree:

=====  =============  =============  ===============================================
run    place          tree           global route (route stage)
=====  =============  =============  ===============================================
T28    -2.0 ps        -2.5 ps        not converged after 30 passes, stopped
T29    -33.7 ps       -37.7 ps       stopped, tree rebuilt
T30    same as T29    -40.4 ps       0 overflow after 9 passes, -24.9 ps before repair
=====  =============  =============  ===============================================

T30's global route::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1230330        467735           38.02%             0 /  0 /  0
    M4             1571706        699975           44.54%             0 /  0 /  0
    M6             1128950        435037           38.53%             0 /  0 /  0
    Total          8233850       2716483           32.99%             0 /  0 /  0

The route stage took 20 minutes of pin access and about 8 minutes of
global routing. T29's and T30's worst path at placement and after the tree
is a scan output in the functional mode (``scan_out[8]``, -40.4 ps): the
resizer buffered the last flop's output westward over 160 um toward its
functional loads and hung the port's buffer at the end of that chain, so
the wire runs back east to the pin. Every other path of T30's tree meets
setup (TNS -49.6 ps in all).

Run T32: the route stage on slice S30
-------------------------------------

T32 is the RTL and flow of commit 48da227 built from synthesis on a new
machine, with S30's abstract and views. It placed at -0.3 ps (102,238
cells) and its tree read -3.0 ps (TNS -6.2 ps, hold +10.0 ps, 6,666 hold
buffers). The tree's gated-branch step did not settle: its last round
left 14 of 271 gates more than 15 ps off the register mean, the worst
55.1 ps. The route stage's global route ended with no overflow after 12
extra passes (14 min), and read -120.7 ps before repair, on a scan hop
into ``u_srp_rsp`` that slew repair then buffered. After the repairs:

=========================================================== =========
path (route stage of T32, SS, global route estimate)        slack
=========================================================== =========
``u_res_xbar.offer_valid[0][0]`` to port 3's ``out_stage``  -39.1 ps
``u_req_xbar.rank_age[1][1]`` to ``rank_ready[3][5]``       -32.9 ps
``u_res_xbar.offer_valid[0][1]`` to port 2's ``out_stage``  -25.9 ps
=========================================================== =========

TNS was -1,871.1 ps, hold +10.0 ps. Both loops are the ones that T30
missed (-30.1 ps in the ranking loop). Timed on the placement estimate
with the same cells, the ranking path meets by 35.3 ps: its 20 cells take
832 ps of data path there, and the global route's wires add about 68 ps.
Its launch register is clocked 68 ps after its capture register (549.0
against 480.9 ps, the capture side early-derated), of which CRPR gives
back 45.3 ps. The result path spends 195.5 ps in one AO221 whose input
wire crosses a column of the spine, and its launch register is clocked
77 ps after port 3's output stage, less 22.6 ps of CRPR.

The closing step's repair, on its own global route with a setup margin of
15 ps, reached +15.1 ps of setup and +10.0 ps of hold on the estimate. Its
detailed route (12 threads) had ended its first pass with 76,354
violations when the kernel killed it for want of memory, at 27.7 GB,
while the slice's ECO stage routed beside it (13 GB) and a slice sign-off
run was reading its layout. The top's detailed route needs the machine's
memory to itself. ``build/srpe/close_edits.odb`` and ``route.odb`` are
kept, and no closed top of this RTL exists yet.

``runs/srpe_top_t32_route.png`` (drawn by ``make top-picture
PICTURE_DB=build/srpe/route.odb``) shows why both loops carry long wires.
``req_xbar`` (orange) is placed mostly at x = 180 to 230 um, in the middle
of the spine, with parts of it among the lanes at x = 60 to 80 um and
160 um, so its ranking registers lie up to 150 um apart. ``res_xbar``
(green) fills the spine from x = 100 to 400 um, and every port's gathered
result runs from there to the output stages among the lanes in the west
100 um.
