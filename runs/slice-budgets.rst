Slice budgets from the top's timing
===================================

The slice constraints used to give every spine input 500 ps, every column
input 300 ps and every output 350 ps outside the slice, from an estimate of
the spine hop. The top's own timing left far less on some pins (T11's pin
table: 154.9 ps from the top's arrival at ``req_data[2]`` of ``u_slice_3``
to the slice's capture), so a slice that met its constraints could still
miss at the top, and the ECO slice E1 did, by 44.4 ps on its reset input.

The budgets now come from the pin table (``make pin-table``) of a top run.
``scripts/slice_budgets.py`` takes the least budget of each pin group over
its pins and the eight copies and writes ``941 - 28 - budget`` as the
group's delay into the slice constraints and both slice sign-off
configurations. The first table of this RTL was taken from run T23's
placement, since its tree stage was still in its first setup repair after
40 minutes. It is timed with ideal clocks and each slice's clock pin set
early by the view's insertion (237 ps), because the tree stage aligns the
slice's registers with the top's mean arrival (T23's tree: 1 to 14 ps
after it). Its tightest groups:

==================== ========== ============== ===================================
group                budget ps  delay ps       worst pin
==================== ========== ============== ===================================
request bus          138        775 (was 500)  ``u_slice_3/req_data[20]``
scan inputs          154        759 (was 500)  ``u_slice_0/scan_in[0]``
walk request credit  401        512 (was 500)  ``u_slice_0/walk_req_credit``
reset                464        449 (was 300)  ``u_slice_7/rst_n``
request credit       267        646 (was 350)  ``u_slice_7/req_credit``
result bus           281        632 (was 350)  ``u_slice_5/res_valid``
==================== ========== ============== ===================================

Slice S22, built to the old constraints, needs more than this table gives on
52 pins, the worst ``rst_n`` of ``u_slice_7`` by 72.0 ps and 49 request
pins by up to 47 ps.

Slice runs against the derived delays
-------------------------------------

* S23: placement -43.2 ps, and the tree stage -210.8 ps, from ``req_valid``
  into the clock gate of the input buffer entry at the write pointer, whose
  clock is 147 ps ahead of the mean. The entry at the write pointer now
  loads in every cycle unless the buffer is full.
* S24: placement -32.1 ps and tree -64.4 ps, from ``req_valid`` through the
  count's adder, an XOR and the reset gate (the capture clock 38 ps early).
* S25: forming both counts ahead and selecting by ``req_valid`` did not
  survive synthesis, which folded the select back into an XNOR (placement
  -29.1 ps). The slice number, which is tied at the top and has no budget in
  the table, had been put with ``rst_n`` (-19.6 ps in S24's tree), and now
  keeps the minimum input delay.
* S26: ``req_valid`` only loads a register at the pin. The count and the
  write pointer take the request a cycle later, and the effective count and
  pointer add the registered valid, so a request still enters S1 in the
  cycle after it is written and the hit latency stays 12.

S23 and S24 were stopped after their tree stages and S25 after placement.
S26 met the derived delays at placement (+0.2 ps), at its tree (+0.7 ps,
hold +4.5 ps) and after global route (-1.1 ps, TNS -5.5 ps, before the
closing step's hold repair: -17.7 ps at FF). Its first detailed route was
stopped in its third pass beside the top's T24 and a CI run. Run again
alone, it routed clean in five passes and read -2.7 ps at SS and -11.2 ps
of hold at FF on the extracted layout.

Closing S26
-----------

The first closing step left hold at -33.2 ps at FF, all from the request
bus into the entries of input buffer bank 2::

    req_data[128] -> u_slice_io.g_buffer[2].entry[128]/D   hold -33.2 ps (FF, min 0)
                                                           setup +15.1 ps at bank 0 (SS)

Two things met there. The closing step took every input at the shift
mode's minimum delay of 0 ps, and bank 2's gated branch has long wires, so
its registers see the edge 41 ps after the mean at FF but 21 ps before it at
SS. With the request bus's derived budget of 138 ps there was no window left
between setup and hold. The top drives the spine inputs from its own
``core_clk`` registers in both modes, so the shift constraints now keep
their functional minimum delay of 20 ps there, and the closing step takes
only the scan and column inputs at 0 ps. That left 26 entries of bank 2 at
up to -11.2 ps, which hold repair did not take although each had 25 to 50 ps
of setup at SS. The closing step now puts one BUFx2 ahead of each register
pin that hold repair leaves under 0 ps, where its setup at SS exceeds 30 ps.
In a trial on the routed layout 20 such cells took hold from -11.2 to
-3.3 ps and left setup unchanged. Inside the closing step the slice's
incremental global route then stopped on the new nets (GRT-0229), so the
slice is now routed globally again after legalization, as the top is.

=============================================== ======================= =========== ========== ===========
closing step                                    reached                 setup, SS   hold, FF   delay cells
=============================================== ======================= =========== ========== ===========
all inputs at 0 ps in shift mode                closed                  +1.1 ps     -33.2 ps   none
spine inputs at 20 ps                           repair, then stopped    +0.5 ps     -11.3 ps   none
delay cells, up to three a pin, incremental GR  repair, then GRT-0229   -6.6 ps     -7.5 ps    21
delay cells, one a pin, global route again      closed                  +0.9 ps     -9.0 ps    14
=============================================== ======================= =========== ========== ===========

The last row is the committed flow. Its hold figure is the flow's own, with
scan inputs at 0 ps, and its worst path runs from ``scan_in[0]`` into the
scan input of a bank 2 entry, the first register of chain 0, through three
hold buffers.

Sign-off of S26
---------------

``signoff run signoff/srpe_slice.toml -j 3 --record`` on the closed S26
failed ``slack``, which passed 29 of 36 items. Twenty-one other checks had
passed when this record was written (lock, placement, grid, size,
structure, design, lvs, electrical, parasitics, corners, equiv, crossings,
macros, routing, power, ir, bench, coverage, drc, rtl and gatesim), and
so did clocks. The run read the configuration from before its shift-mode
port entry for the spine inputs, so its sdc check failed on the shift
constraints' 20 ps there (128 pins); the early check passes with the entry
(22 of 22 items). The run ended before its mutants check reported::

    FAIL  slack        29 of 36 items passed, 517 s
          fail setup/func/SS: -0.000244 ns, req_data[22] to u_slice_io.g_buffer[3].entry[22]/D; 1 of 11606 endpoints
          fail hold/func/SS:  -0.007842 ns, req_data[95] to u_slice_io.g_buffer[3].entry[95]/D; 4 of 11606 endpoints
          fail hold/func/FF:  -0.00492 ns,  req_data[5] to u_slice_io.g_buffer[2].entry[5]/D; 20 of 11606 endpoints
          fail hold/shift/FF: -0.009514 ns, scan_in[0] to u_slice_io.g_buffer[2].entry[129]/SI; 21 of 11606 endpoints

Hold at TT misses by 0.9 ps on one endpoint in each mode, and the shift
mode's SS hold equals the functional one. The hold miss at SS comes from
bank 3, whose registers take the edge at 266.5 ps on the late path, against
219.3 ps at the register that the constraints take as the mean on the early
path. Bank 2 is 41 ps late at FF. Both banks' gated branches end in long
wires across the request pins (clkbuf_0 of each gate drives 16 buffers and
25 to 29 fF).

The closing step only delays gates whose registers are early, and its delay
cells stop where setup runs out. Bringing late gated banks onto the mean in
the tree, and a table written again from a routed top, are the next steps
for the slice.

The ECO revision was started on this layout. Its repair step, with the ECO's
10 ps hold uncertainty, left hold endpoints that took 71 delay cells, and read::

    repaired: setup WNS -28.0 ps, TNS -561.3 ps (slow), hold WNS -2.3 ps (slow), -2.7 ps (fast)

Its detailed route had 6,103 and 799 violations after two passes and was
stopped in its third, so its threshold voltage swaps, its views and its
sign-off run were not reached.

Closing S26 again
-----------------

Probes of the closed S26 placed the hold misses in input buffer bank 2's
gated branch. Its root buffer drives 16 leaf buffers, and the far ones see
up to 90 ps of input slew at SS, so the bank's registers reach from 7 ps
before to 26 ps after the mean of all registers (bank 3: from 8 ps before
to 10 ps after). Three changes to the closing step were tried on S26's
routed layout:

* Cutting each such fan in two, with a second root buffer of the same size
  for the far half (not committed). On the global route's estimate the far
  half then saw the edge 49 ps before the mean, setup fell to -27.1 ps on
  bank 2's entries, and repair stopped on an unrelated net (RSZ-0074).
* The threshold voltage patch that the top uses, on the closed layout
  (not committed). It swapped 115 cells and left the flow's hold at
  -9.0 ps, on ``scan_in[0]`` into entry 129 of bank 2, whose three hold
  buffers are RVT already.
* Graded delay cells. Hold repair had left 16 entries of bank 2 at up to
  -4.9 ps with 22 to 32 ps of setup at SS, less than the RVT buffer's
  23 ps, so each such pin now gets the slowest BUFx2 of RVT, LVT and SLVT
  that keeps its setup above 0 ps on the estimate.

With the graded cells, a run that also freed the scan inputs of their
functional budget in the repairs closed at -0.7 ps of setup and -2.1 ps of
hold in the flow. Its sign-off read -48.0 ps of setup at SS in the
functional mode, on ``scan_in[0]`` into entry 129's scan input, since
sign-off times that path in the functional mode too, so the scan inputs
keep their budget. The committed closing step (22 delay cells, 0 routing
violations) reads -8.7 ps of setup and -2.4 ps of hold in the flow, and
``signoff run signoff/srpe_slice.toml -j 3 --record`` gives::

    OPEN  slack        31 of 36 items passed
          fail setup/func/SS: -0.007295 ns, scan_in[0] to u_slice_io.g_buffer[2].entry[129]/SI; 1 of 11606 endpoints
          fail hold/func/SS:  -0.003762 ns, req_data[95] to u_slice_io.g_buffer[3].entry[95]/D; 2 of 11606 endpoints
          fail hold/func/FF:  -0.00202 ns,  req_data[16] to u_slice_io.g_buffer[2].entry[16]/D; 11 of 11606 endpoints

The shift mode's hold equals the functional one, and the scan path's shift
hold at FF, -9.5 ps before, now passes. Every other check passed.

============================== ============ ============ ========== =========== ==========
closing step of S26             flow setup   flow hold    sign-off   sign-off    sign-off
                                SS           FF           setup SS   hold FF     hold SS
============================== ============ ============ ========== =========== ==========
one RVT cell a pin (before)     +0.9 ps      -9.0 ps      -0.2 ps    -4.9 ps     -7.8 ps
graded cells, scan inputs free  -0.7 ps      -2.1 ps      -48.0 ps   -1.4 ps     -2.5 ps
graded cells (committed)        -8.7 ps      -2.4 ps      -7.3 ps    -2.0 ps     -3.8 ps
============================== ============ ============ ========== =========== ==========

Entry 129 of bank 2 is chain 0's first register, fed from ``scan_in[0]``
with a functional budget of 759 ps and a shift minimum of 0 ps, and it
sees the edge about 25 ps after the mean. A delay cell there costs about
twice as much setup at SS as it gives hold at FF, and so does an earlier
clock, so no delay satisfies both: the committed step trades the shift
hold miss (-9.5 ps) for a setup miss (-7.3 ps). The hold misses left on
the request bus are 1 to 4 ps. The skew of bank 2's branch, or a chain
that does not start on that bank, is what remains for the slice.

The ECO revision was started on the run with free scan inputs and stopped
when its base was replaced. Its repair read -49.3 ps of setup at SS (TNS
-707.2 ps) and -1.4 ps of hold at SS. A trial of the closing step that kept
10 ps of setup beyond the margin for each delay cell stopped when a cell
that fitted under no margin was taken out again (GRT-0013 in
``remove_buffers``), so such a cell now stays.

Against the tree of run T25, written with this slice in place (propagated
clocks, placement estimates, not committed), the pin table gives less than
the committed budgets to four groups, and S26 needs more than T25 gives on
25 pins:

==================== ============ ============ ====================================
group                T23 place    T25 tree     worst pin in T25
==================== ============ ============ ====================================
request bus          138 ps       113 ps       ``u_slice_7/req_data[70]``
request credit       267 ps       87 ps        ``u_slice_3/req_credit``
result bus           281 ps       188 ps       ``u_slice_4/res_data[97]``
walk returns         473 ps       399 ps       ``u_slice_1/walk_rsp_data[91]``
==================== ============ ============ ====================================

The worst pins there are ``req_data[99]`` of ``u_slice_7`` (-20.9 ps) and
the request credit of ``u_slice_3`` (-14.2 ps). T25's own setup was at
-15.5 ps before routing.

Gated branches in the slice's tree (S27, S28)
---------------------------------------------

The top's tree step has measured each clock gate's registers against the
mean of all registers since T20 and moved a late gate one stage up the tree
or put buffers ahead of an early one. The slice's tree step now does the
same (``flow/gated_branches.tcl``, shared by both levels). In S27 it moved
17 gates over six rounds and left one 17.8 ps off the mean on the
placement estimate (42 gates). On S27's routed layout the input buffer
banks 0, 1 and 3 came within 10 ps of the mean, and bank 2 was left at
+13.5 ps on average at SS (from -6.1 to +24.4 ps over its 125 registers)
and +11.1 ps at FF, against +26 ps at most on S26.

S27 closed at -9.9 ps of setup and -1.1 ps of hold in the flow, with one
delay cell. Its setup miss was again ``scan_in[0]`` into entry 129 of
bank 2, the first flop of chain 0. Its hold miss, on ``req_data[103]``
into the same bank, had 49.2 ps of setup at SS, so a delay cell would have
fitted, but the closing step had left it at +0.5 ps on the global route's
estimate, and only pins under 0 ps got one. S28 makes two changes:

* Each chain now starts on the first flop in its order whose clock is the
  ungated clock net, so no scan input feeds a register behind a gate.
* The closing step gives a delay cell to every register pin under the
  hold repair's margin of 10 ps, not only to those under 0 ps.

========================= =========== =========== ============ =========
run and step              setup SS    hold FF     delay cells  DRC
========================= =========== =========== ============ =========
S26 closed (committed)    -8.7 ps     -2.4 ps     22           0
S27 final                 -4.1 ps     -7.7 ps     n/a          0
S27 closed                -9.9 ps     -1.1 ps     1            0
S28 final                 -4.7 ps     -9.0 ps     n/a          0
S28 closed                -6.6 ps     +8.5 ps     39           0
========================= =========== =========== ============ =========

The figures are the flow's own, on extracted wires after the final and
closing stages. S28 no longer misses on the scan input, and its hold is met with
8.5 ps to spare, but the delay cells that the closing step chose on the
global route's estimate left 20 endpoints of bank 2 under 0 ps of setup on
the extracted layout (-6.6 ps on ``req_data[97]`` into entry 97, TNS
-61.1 ps). Each cell was the slowest that kept its pin above 0 ps on the
estimate, and the extracted wires of bank 2's branch came out slower.

``signoff run signoff/srpe_slice.toml -j 3`` on S28 (record not kept)
read far more than the flow::

    OPEN  slack        33 of 36 items passed
          fail setup/func/SS: -0.01916 ns, req_data[97] to u_slice_io.g_buffer[2].entry[97]/D; 494 of 11606 endpoints miss, by 2.576 ns in all
          fail hold/func/SS:  -0.001808 ns, req_data[103] to u_slice_io.g_buffer[0].entry[103]/D; 5 of 11606 endpoints miss

Hold at FF passed in both modes. The 494 setup endpoints are 491
request-bus paths into input buffer entries, the two scan inputs into
their chains' first flops (-12.1 and -11.5 ps) and one management key into
a clock gate's enable (-2.1 ps). The data and capture clock paths of
``req_data[97]`` are the same in the flow and in sign-off to 0.1 ps. The
input delay is not: it counts from the register nearest the mean clock
arrival, and that register is picked when the constraints are read. The
closing step read them before any parasitics, so it picked
``u_lookup.complete_done_walk[1]`` (244.3 ps at SS on the extracted
layout), while sign-off, which reads its parasitics first, picked entry 86
of miss buffer 15 (256.8 ps). Every input path of the flow was therefore
12.5 ps easier than at sign-off, and every output path as much harder. The
closing step now reads the extracted wires, or the global route's estimate,
ahead of the constraints. The tree, route and final stages still read the
constraints first, and are to be mended in the same way when the slice is
next laid out from its tree. The run ended ``SIGNOFF FAIL`` with 27 checks
passed, among them lvs, drc, equiv, gatesim, rtl, electrical, ir, bench,
coverage and mutants (2 of 2, the same three survivors as on S26). Besides
``slack``, its ``record`` check failed, because ``runs/signoff.csv`` keeps
the figures of S11, the last slice signed off, whose RTL had a hit latency
of 11 cycles against 12 now.

The closing step run again on S28's final layout with the parasitics read
first saw that layout at -20.8 ps of setup (TNS -4,306.0 ps) and -11.5 ps
of hold, where it had seen -4.7 and -9.0 ps before. Its repair and 287
delay cells (7 of them under the setup margin) reached -16.8 ps of setup
and -2.6 ps of hold on the global route's estimate. Its detailed route had
not ended when this record was written. With the request bus's budget of
138 ps, the input buffer entries behind gated branches have no window
between setup at SS and hold at FF, while T30's table gives that group
255 ps.

Bank 2's gated branch is the cause that remains. Its root buffer drives 16
leaf buffers over up to about 100 um of wire, and about 35 ps of each
leaf's arrival at FF is wire delay. Wire delay does not scale with the
corner as cell delay does, so against the registers of the buffered
ungated tree the bank's registers stand later at FF than at SS, and the
window between the request bus's setup at SS and its hold at FF is
narrower there than anywhere else in the slice.

Against the global route of top run T30 (built on S27's views, propagated
clocks, not committed), the pin table (``make pin-table
PIN_TOP_STAGE=route`` with S27's closed slice) gives more than the committed
budgets to eleven groups and less to three:

==================== ============ ============ ====================================
group                T23 place    T30 route    worst pin in T30
==================== ============ ============ ====================================
request bus          138 ps       255 ps       ``u_slice_3/req_data[53]``
request credit       267 ps       248 ps       ``u_slice_4/req_credit``
result bus           281 ps       138 ps       ``u_slice_4/res_valid``
counter pulses       460 ps       454 ps       ``u_slice_4/stat_pulse[1]``
scan inputs          154 ps       231 ps       ``u_slice_4/scan_in[0]``
walk returns         473 ps       504 ps       ``u_slice_5/walk_rsp_data[16]``
==================== ============ ============ ====================================

The slice's budgets therefore still have to be derived from the closed
top, and the result bus is the group that the slice would have to meet in
less time. They were left at the table of T23 for S27 and S28.

Parasitics first in every stage (S30)
-------------------------------------

The tree's repair, the route stage's repairs, the final stage's reports,
the top's patch and both levels' ECO stages now read parasitics (placement
estimate, global route estimate or extracted wires) before the
constraints, as the closing step already did, so every stage counts the
port budgets from the register that sign-off picks. S30 is the slice of
commit 48da227, built from synthesis on a new machine with the budgets of
T23, and its sign-off run (``signoff run signoff/srpe_slice.toml -j 4``,
without GDS, for timing) reads close to its closing step:

========================= =========== =========== ============ =========
run and step              setup SS    hold FF     delay cells  DRC
========================= =========== =========== ============ =========
S28 closed                -6.6 ps     +8.5 ps     39           0
S28 sign-off              -19.2 ps    -1.8 ps SS  n/a          0
S30 final                 +6.7 ps     -13.9 ps    n/a          0
S30 closed                -11.1 ps    -0.6 ps     225          0
S30 sign-off              -6.5 ps     -0.2 ps     n/a          not run
========================= =========== =========== ============ =========

The flow now reads setup 4.6 ps worse than sign-off on the same layout,
where it read 12.6 ps better on S28. S30's sign-off misses on 4 endpoints
(``scan_in[0]`` into the first flop of chain 0, 9.2 ps in all) and on one
hold endpoint at FF (``req_data[4]`` into entry 4 of input buffer bank 2,
-0.2 ps), and it passes 25 checks. Its ``drc`` and ``lvs`` could not run
because no GDS was written for this timing run, and ``record`` failed on
the hit latency, as on S28. The closing step had given 225 delay cells to
hold endpoints of bank 2 and the scan inputs, and the scan input's three
buffers then cost it setup against its budget of 154 ps.

Budgets from T32's route stage (S31)
------------------------------------

Top run T32 is this RTL built on S30's views. Its route stage ended with
no overflow after 12 extra passes and -39.1 ps of setup (below), and its
pin table (``make pin-table PIN_TOP_STAGE=route`` with S30's closed slice,
propagated clocks, global route estimate) is now ``doc/slice_pins.csv``,
from which ``scripts/slice_budgets.py --write`` wrote the slice budgets.
S30 needs no more than this table gives on any of the 547 timed pins.

==================== ============ ============ ============ ====================================
group                T23 place    T30 route    T32 route    worst pin in T32
==================== ============ ============ ============ ====================================
request bus          138 ps       255 ps       224 ps       ``u_slice_3/req_data[65]``
result credit        569 ps       n/r          603 ps       ``u_slice_4/res_credit``
walk request credit  401 ps       n/r          498 ps       ``u_slice_4/walk_req_credit``
scan inputs          154 ps       231 ps       217 ps       ``u_slice_0/scan_in[0]``
reset                464 ps       n/r          560 ps       ``u_slice_7/rst_n``
walk returns         473 ps       504 ps       440 ps       ``u_slice_5/walk_rsp_data[153]``
management bus       478 ps       n/r          645 ps       ``u_slice_4/mgmt_valid``
enables              440 ps       n/r          659 ps       ``u_slice_1/cfg_enable``
request credit       267 ps       248 ps       288 ps       ``u_slice_3/req_credit``
result bus           281 ps       138 ps       170 ps       ``u_slice_5/res_valid``
walk requests        353 ps       n/r          379 ps       ``u_slice_4/walk_req_valid``
management ack       483 ps       n/r          547 ps       ``u_slice_4/mgmt_ack``
counter pulses       460 ps       454 ps       407 ps       ``u_slice_4/stat_pulse[0]``
scan outputs         737 ps       n/r          710 ps       ``u_slice_7/scan_out[1]``
==================== ============ ============ ============ ====================================

(n/r: not recorded for that table.) The request bus gains 86 ps and the
scan inputs 63 ps, which opens the window between setup at SS and hold at
FF behind bank 2's gated branch, and the result bus loses 111 ps. S31 is
the slice of these budgets, built from synthesis:

========================= =========== =========== ============ =========
run and step              setup SS    hold FF     delay cells  DRC
========================= =========== =========== ============ =========
S31 placement             +38.0 ps    +15.4 ps    n/a          n/a
S31 tree                  +0.4 ps     +9.9 ps     n/a          n/a
S31 global route          +1.6 ps     +10.0 ps    n/a          n/a
S31 final                 +21.0 ps    +5.9 ps     n/a          0
S31 closed                +27.2 ps    +7.9 ps     0            0
========================= =========== =========== ============ =========

Hold repair met the request bus at the route stage, so the closing step
needed no delay cell, where S30 took 225.

``signoff run signoff/srpe_slice.toml -j 4 --record`` on S31 failed only
``slack``, and only because the two pending rows for the slice's setup and
hold misses had nothing left to cover. With the rows removed, a second full
run (``-j 3``) read::

    PASS  slack        36 of 36 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS srpe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=========================== =========== =========== ==========
figure (S31 sign-off)        SS          TT          FF
=========================== =========== =========== ==========
setup slack, functional     +25.4 ps    +76.4 ps    +101.8 ps
hold slack, functional      +14.8 ps    +12.3 ps    +8.3 ps
=========================== =========== =========== ==========

Clock skew was 39.6 ps and port skew 12.4 ps, static IR drop 0.53%
(3.7 mV), utilization 55.75% with 4,317 um2 of cells on 29,354 placed
cells, and the bench and mutants checks passed (96.7% of all drawn mutants and
90% of the control mutants caught, the same three survivors as on S28). The project's own checks on S31 passed: ``make
cell-checks-srpe_slice`` (SLVT 3.92% of cells, hold buffers 6.20% of
cell area, utilization 55.75%), ``make clock-report-srpe_slice-slow`` and
``-fast`` (register skew 43.0 ps at SS and 36.0 ps at FF, mean insertion
240.9 ps and 140.1 ps) and ``scripts/scan_shift.sh srpe_slice`` (both
chains, 5,768 bits). The slice now meets budgets that the top of this RTL
gives at its route stage, with 25.4 ps to spare at SS. Whether the closed
top gives as much is not known until a top of this RTL is closed.
