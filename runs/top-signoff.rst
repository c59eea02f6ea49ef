Top sign-off
============

Capture clock swaps on T10 (T10p2)
----------------------------------

The 15 hold misses of T10 all ran from a slice's result pins through two RVT
hold buffers into the registers of one receive buffer entry, so the patch had
no slower flavour left for them. Their capturing registers can see the edge
earlier instead: the entry's clock gate and the two buffer levels below it
were LVT, and each can go one flavour faster. The patch now tries, for every
hold path under 4 ps after its rounds, the leaf buffer above the capturing
register and up to two drivers above that, and keeps a swap only if the path
gains, the worst hold of the design is no worse and the worst setup stays
above 5 ps or no worse. Run again on the closed layout of T10::

    round 3: setup WNS 5.4 ps, TNS 0.0 ps (slow), hold WNS 0.7 ps (fast)
    capture clock clkbuf_3_0__f_u_res_xbar.g_slice[4].g_entry[5].entry_clk: BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL, endpoint u_res_xbar.g_slice[4].g_entry[5].stored[14]$_DFF_P_/D 2.4 to 4.5 ps
    capture clock clkbuf_0_u_res_xbar.g_slice[4].g_entry[5].entry_clk: BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL, endpoint u_res_xbar.g_slice[4].g_entry[5].stored[14]$_DFF_P_/D 4.5 to 6.2 ps
    capture clock u_res_xbar.g_slice[4].g_entry[5].u_entry_gate.u_icg: ICGx1_ASAP7_75t_R to ICGx1_ASAP7_75t_L, endpoint u_res_xbar.g_slice[4].g_entry[5].stored[14]$_DFF_P_/D 6.2 to 9.9 ps
    capture clocks: 28 drivers tried, 26 swapped
    capture clocks: setup WNS 5.4 ps, TNS 0.0 ps (slow), hold WNS 3.7 ps (fast)
    patch swapped 213 cells

The 26 swaps were 22 buffers from LVT to SLVT and four clock gates from RVT
to LVT. The step took about 8 minutes. It reads its list of paths once, so it
also swapped drivers for paths that earlier swaps had already lifted above
4 ps (such as 8.6 to 10.4 ps); a check of each path's slack before each swap
would leave those alone.

The patch stage of this commit, run by ``make top-gds`` on the same closed
layout, wrote the same DEF and netlist (equal checksums) and the same list
of swaps. ``signoff run signoff/srpe.toml -j 10`` on that layout (run T10p2,
in a scratch checkout with the slice's run of T10 beside it) then read hold
-0.9 ps at FF on one endpoint, ``u_slice_1/scan_out[1]`` into the scan input
of a port 3 output stage register, against -3.2 ps on 15. Setup stayed at
+6.6 ps at SS, and slews, IR drop, LVS, equivalence, crossings and gate-level
simulation gave the figures of T10. Port skew read 52.0 ps on 199 port
registers (T10: 52.2 ps on 205), and the clock pin slew was unchanged. The
run took 62 minutes and read::

    SIGNOFF OPEN srpe (not signed off): 24 passed; open: mutants, ir, slack,
    clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults

so every check that misses is one that ``signoff/pending`` lists with its
figure. The lock comparison does not apply in the scratch checkout; it
passed in the T10 run.

Patched top (T10)
-----------------

Run T10 is the flow of this commit from an empty build folder: the top's
closing step with a hold margin of 10 ps, then the patch stage, which swaps
threshold voltage flavours on the extracted closed layout and keeps every cell
and wire. The patch read::

    extracted layout: setup WNS -30.4 ps, TNS -68.8 ps (slow), hold WNS -10.8 ps (fast)
    round 1: 20 setup paths under margin, 14 cells swapped
    round 1: 194 hold paths under margin, 120 cells swapped
    round 3: setup WNS 5.4 ps, TNS 0.0 ps (slow), hold WNS 0.7 ps (fast)
    slow transitions: 47 drivers
    patch swapped 189 cells
    patched layout: setup WNS 5.5 ps, TNS 0.0 ps (slow), hold WNS 0.7 ps (fast)

It took 30 minutes on 12 threads, about half of it in the slow-transition
step, which times the whole design twice for each driver. Pins over the slew limit
fell from 131 to 66 in the flow's own report.

``make -j3 signoff`` then ran on that build folder in 73 minutes. The stage
runner found every stage current, so it ran the two sign-off runs, the scan
shift, cell and clock checks, and flat timing. The slice gave SIGNOFF PASS
with 28 checks passed. The top's run started beside the slice's, before that
run had written its report, so it found no slice run for ``levels`` and
counted no slice power (11.6 mW against 312.9 mW on T8). The Makefile now
starts the top's run after the slice's, and ``placement``, ``routing``,
``power``, ``ir``, ``slack`` and ``levels`` were run again with ``--only``
and ``--record`` once the slice's run was in place. The full top run read::

    SIGNOFF FAIL srpe (not signed off): 23 passed; failed: slack, levels, record;
    open: mutants, ir, clocks, electrical; not applicable: frozen, antenna,
    rebuilt, faults

Setup is met at sign-off for the first time (+6.6 ps at SS), so its pending
row is removed. What is left:

============ ============================== ============================== ==========================================
check        T8 (closed)                    T10 (patched)                  cause
============ ============================== ============================== ==========================================
setup, SS    -9.0 ps, 5 endpoints           +6.6 ps                        met
hold, FF     -20.2 ps, 33 (270 in shift)    -3.2 ps, 15 in each mode       slice result pins into the receive
                                                                           buffers; no slower flavour left there
port skew    57.0 ps, 257 registers         52.2 ps, 205 registers         host request registers of ``u_srp_cmd``
                                                                           at 482.6 ps against a mean of 534.8 ps
clock slew   121.3 ps at TT, 13 pins        92.6 ps at TT, 7 pins          ``u_res_xbar.slice_res_credit[4]``
signal slew  195 ps at SS, 177 pins         173.2 ps at SS, 66 pins        wire-bound nets that a flavour swap cannot
                                                                           mend, such as port 2's held entries
IR drop      2.00% on VDD (share 1.5%)      2.04% on VDD                   near ``u_slice_6_clock_buffer``
mutants      24 of 30                       24 of 30                       unchanged RTL and bench
============ ============================== ============================== ==========================================

DRC (326 of 1,628 windows) finished 58 minutes into the 65-minute run and
passed with no marker outside the 18 rules that stock blocks break. LVS
(metal traced to the cell pins), routing, equivalence, the RTL comparison,
crossings, gate-level simulation and the constraint checks passed.

Own checks on T10:

- Scan shift: all 17 chains of the top shifted correctly (65,871 bits), and
  both chains of the slice (5,642 bits).
- Cell checks: 81,412 cells at the top, SLVT 4.53%, hold buffers 5.44% of the
  cell area (10,286 buffers, now under 8%), and 309,660 cells in the engine
  (fails about 209,000).
- Clock report: registers at a mean of 543.6 ps at SS with 112.3 ps of skew
  (fails 94.1 ps), 72.6 ps at FF; slice clock pins from 228.0 to 245.6 ps.
- Flat timing on the sign-off runs' netlists and parasitics: setup -22.5 ps
  at SS in the functional mode, from a ``u_mgmt`` column stage whose clock
  arrives at 615.5 ps into the enable of a slice's descriptor word gate,
  whose clock arrives at 322.0 ps; hold -7.6 ps at FF (the sign-off hold path,
  4.4 ps worse flat); in shift, hold -18.7 ps at SS and -26.5 ps at FF at the
  reset and transport inputs, whose budgets flat timing counts from the mean of
  all registers, the slices' included.

Closed top (T8)
---------------

Run T8 is the top with the two registered gate enables and the synthesis
step that keeps register names, laid out from synthesis by the stage runner.
Its closing step started from the global route of ``top-grt-3``: the clock
and reset edits in one session, then repair on a new global route in a second
session (in one session, repair after the edits stopped with EST-0104), then
legalization of the 7,836 new and resized cells and a full detailed route.
The step's log::

    route layout: setup WNS -1.6 ps, TNS -3.4 ps (slow), hold WNS 8.2 ps (fast)
    clock gate u_walk_port.g_column\[0\].u_column_gate.u_icg: 266 registers 47.2 ps before the mean, 2 buffers ahead of its clock pin
    clock and reset edits: setup WNS -41.5 ps, TNS -921.2 ps (slow), hold WNS -13.1 ps (fast)
    [INFO RSZ-0032] Inserted 4745 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.
    repaired: setup WNS 15.6 ps, TNS 0.0 ps (slow), hold WNS 6.1 ps (fast)
    closing changed 7836 cells and reroutes 0 nets
    closed layout: setup WNS -22.7 ps, TNS -66.8 ps (slow), hold WNS -15.8 ps (fast)
    closed layout: 0 routing violations

It also split two tree branches and sized up eight leaf drivers, and put two
BUFx2 ahead of each pin of the core reset synchronizer. Detailed routing took
2 h 50 min on 12 threads (passes: 47,223, 9,245, 8,023, 355, 33, 4, 4, 0
violations), and no antenna was left. Repair kept a setup margin of 15 ps and
a hold margin of 25 ps on global-route estimates, the differences measured on
T7, and extraction overran both: setup came out 38 ps and hold 22 ps below
the repaired figures. The hold margin also cost buffers: hold repair reached
its cap of 5% of the instances, and the top's hold buffers are now 9.05% of
its cell area.

``signoff run signoff/srpe.toml -j 14 --record`` on the closed and streamed
top took 1 h 1 min::

    SIGNOFF FAIL srpe (not signed off): 22 passed; failed: rtl, grid, slack;
    open: mutants, ir, clocks, electrical; not applicable: frozen, antenna,
    rebuilt, faults, record

The failures of ``rtl`` and ``grid``, and the removal item of ``slack``, are
pending rows under which nothing fails any more (the RTL comparison, the
supply connections and the reset synchronizer's removal are met), and those
rows are removed. Equivalence, crossings, structure and levels, which failed
or were open on T7, pass. What is left:

============ ============================== ============================== ==========================================
check        T7 (routed)                    T8 (closed)                    cause
============ ============================== ============================== ==========================================
setup, SS    -48.5 ps, 52 endpoints         -9.0 ps, 5 endpoints           result crossbar to port 2's output stage
hold, FF     -6.4 ps, 28 endpoints          -20.2 ps, 33 (270 in shift)    slice scan outputs into port slot scan
                                                                           inputs; hold repair hit its cap
removal, FF  -8.1 ps                        met                            two BUFx2 at the synchronizer
port skew    58.3 ps, 255 registers         57.0 ps, 257 registers         host request registers 57 ps early
clock slew   69.5 ps at TT, 6 pins          121.3 ps at TT, 13 pins        judged on global-route estimates
signal slew  308.6 ps at SS, 288 pins       195 ps at SS, 177 pins         same
IR drop      not computed                   2.00% on VDD (share 1.5%)      near a slice's clock buffer
mutants      24 of 30                       24 of 30                       unchanged RTL and bench
============ ============================== ============================== ==========================================

Placement, macros, routing, LVS, DRC (326 of 1,628 windows), power
(312.9 mW), gate-level simulation, coverage, the SDC, corner, exception and
constraint checks passed.

Own checks on T8:

- Scan shift (``scripts/scan_shift.sh srpe`` on the closed netlists): all 17
  chains shifted correctly, 65,871 bits.
- Cell checks: 88,917 cells, SLVT 4.11%, hold buffers 9.05% of the cell area
  (fails under 8%), 317,165 cells in the engine (fails about 209,000).
- Clock report: registers from 479.5 to 600.5 ps at SS, mean 552.1 ps, skew
  121.1 ps (fails 94.1); 81.0 ps at FF (passes). Slice clock pins from 235.5
  to 248.3 ps at SS.
- Flat timing (``make flat-timing FLAT_FROM=flow``, closed netlists and
  extraction of both levels): setup -24.6 ps at SS (a ``u_mgmt`` column stage
  into a slice's clock gate) and hold -29.6 ps at FF in the functional mode;
  hold -24.7 ps at SS and -42.2 ps at FF in shift. The hold misses are at
  input ports, whose budgets flat timing counts from the mean of all
  registers, the slices' included.

What follows from T8: clock slews and the gated branches' balance must be
judged on extracted wires, so the top's closing needs the extracted routed
layout as the slice's does, or an ECO stage on the closed layout; and the
gated banks' skew, which hold repair now pays for in buffers, needs a fix in
the tree itself.

First full run on the routed top (T7)
-------------------------------------

``signoff run signoff/srpe.toml`` ran in full on the routed, filled and
streamed top of run T7 (slice views of S9), in 1 h 28 min on 6 jobs::

    SIGNOFF FAIL srpe (not signed off): 18 passed; failed: equiv, rtl, structure,
    crossings, grid, ir, slack, clocks, electrical, record; open: mutants, levels;
    not applicable: frozen, antenna, rebuilt, faults

Placement, macros, routing, LVS (metal traced to the cell pins), DRC (326 of
1,628 windows, no marker outside the 17 rules that stock blocks break), power
(312.8 mW with each slice at its own 37.6 mW), gate-level simulation, the SDC,
corner and exception checks passed. What failed, and why:

============ ================================================================ ==============================================
check        what the run printed                                             cause and fix
============ ================================================================ ==============================================
structure    195 constant outputs, 82 unread inputs not listed                reserved and aligned bits of the interface
                                                                              specification; listed under ``[[allow]]``
crossings    194 crossings with no entry                                      APB-to-core toggles, enables, reset states and
                                                                              held command words; listed as synchronizer
                                                                              and qualified crossings (6 of 6 pass on T7)
equiv        16 of 4,416 macro inputs differ: ``u_slice_*/scan_in``           chains are stitched after synthesis through
                                                                              the slice scan pins; held at 0 with scan_en
                                                                              (6 of 6 pass on T7)
grid, ir     390,262 supply pins on no net                                    the top's database comes through its placed
                                                                              DEF, which carries no global connection rules;
                                                                              the closing step gives them again
rtl          4,109 of 20,732 registers differ from the RTL                    synthesis merges the eight elements of ten
                                                                              register arrays into two words and renames
                                                                              them, so the check pairs the wrong registers
                                                                              (below); needs a new synthesis of the top
slack        setup -48.5 ps at SS (52 endpoints), hold -6.4 ps at FF,         see below
             removal -8.1 ps at FF in shift
clocks       port skew 58.3 ps (limit 47.1), 255 port registers;              gated branches up to 61 ps early; long tree
             clock pin slew 69.5 ps at TT (limit 60), 6 pins                  branches; the closing step
electrical   288 pins over 150 ps at SS, worst 308.6 ps                       slews extracted above their global-route
                                                                              estimates; the closing step
mutants      24 of 30 (bar 26), open in ``signoff/pending``                   unchanged
levels       the slice run is OPEN                                            the slice's pending rows
record       no row for srpe in ``runs/signoff.csv``                          written by the run on the closed top
============ ================================================================ ==============================================

The worst setup path runs from ``host_req_valid`` (470 ps budget from the
registers' mean arrival) through one AO21 to the enable of the clock gate
``u_srp_cmd.u_in_gate``::

    0.4700    1.0683 ^ input external delay
    0.0300    1.1282 ^ input571/Y (BUFx2_ASAP7_75t_L)
    0.0283    1.1566 ^ hold10684/Y (BUFx2_ASAP7_75t_R)
    0.0665    1.2231 ^ _79561_/Y (AO21x1_ASAP7_75t_SL)
              1.3009 ^ u_srp_cmd.u_in_gate.u_icg/CLK (ICGx1_ASAP7_75t_R)
   -0.048532  slack (VIOLATED)

A clock gate sits high in its branch, so its clock arrives about 240 ps
before the mean of the registers that the port budgets count from, and an
input port that reaches a gate enable cannot meet 941 ps however the cells
are sized. The walk return (``walk_rsp_valid`` into ``u_walk_port.u_input_gate``)
has the same structure. The RTL fix takes both enables from registers. The
other setup misses are ``u_res_xbar.offer_valid`` into ``tp_port`` held
entries (-23.9 ps, launched from a late leaf) and the top's reset stage into
clock gate enables (-22.2 ps in the flow).

The ``rtl`` failure was traced outside the sign-off run. yosys-slang turns
an unpacked register array indexed by constants into a memory, and the
synthesis script's ``memory -nomap`` merges its eight elements into two wide
words before they are mapped to flops, so ``credit_count[1]`` of the netlist
holds slice 4's count and not slice 1's. Per module, an equivalence run of the
RTL against that synthesis proved every register once the merged names were
mapped back to their elements (req_xbar 2,259, res_xbar 7,904, walk_port
3,680). The gate-level bench passes on the same netlist. The fix maps those
memories to plain registers before synthesis merges them, which takes a new
synthesis and layout of the top.

Closing stage on T7, up to global routing
-----------------------------------------

The closing stage was run on the T7 database outside the stage runner, as far
as the global route before detailed routing, to try its top-only steps
before the next layout. Its edits from the extracted timing::

    routed layout: setup WNS -23.9 ps, TNS -342.8 ps (slow), hold WNS -7.1 ps (fast)
    clock net clknet_3_6_0_core_clk_regs: 10 buffer inputs over 135 ps take clock_split_0 at (195.0, 192.0) um
    clock gate u_walk_port.u_input_gate.u_icg: 266 registers 55.7 ps before the mean, 3 buffers ahead of its clock pin
    reset pin u_core_reset_sync.stage\[0\]$_DFF_PN0_/RESETN: 2 buffers ahead of it
    clock and reset edits: setup WNS -23.9 ps, TNS -185.1 ps (slow), hold WNS -37.1 ps (fast)

In all it split one tree branch, sized up 8 leaf drivers, put 28 BUFx4 ahead
of 12 clock gates and 4 BUFx2 ahead of the two reset synchronizer flops.
Repair then found 235 slew violations on the extracted wires (221 buffers,
22 cells resized), and hold repair took 2,705 endpoints with 485 buffers::

    repaired: setup WNS -7.9 ps, TNS -7.9 ps (slow), hold WNS 10.0 ps (fast)

Legalization moved only the 2,102 new and resized cells, by 12.9 um at most.
Three faults of the stage showed on the way and are fixed in it:

- ``[ERROR EST-0104] inconsistent parasitics state`` at the first repair, when
  the global route was made before the clock and reset edits. The edits now
  come first, on the extracted timing alone.
- ``[ERROR GRT-0703] No segment was found in the routing that connects to the
  pin position`` in setup repair, on a net to ``u_slice_4/rst_n``, from the
  incremental global route. At the top, changed nets are now estimated from
  placement and routed globally again after legalization.
- ``[ERROR GRT-0116] Global routing finished with congestion`` in that global
  route, with 30 congestion passes. The route stage needed more than 30 on
  this placement, so the closing stage now allows 100, as the route stage
  does. This was not run again.

Detailed routing was not run on T7, because the top is being laid out again
(T8) with the RTL changes. The slew and hold figures above are on estimates
for the changed nets.

Own checks on T7
----------------

- Scan shift (``scripts/scan_shift.sh srpe`` on the T7 netlist with the
  closed slice's): all 17 chains shifted correctly, 65,855 bits.
- Cell checks on the routed top: 81,171 cells, SLVT 4.32%, hold buffers
  5.57% of the cell area, 309,419 cells in the engine with eight closed
  slices (fails the size target of about 209,000).
- Clock report at SS: the top's registers from 499.3 to 626.1 ps, mean
  572.7 ps, 126.8 ps of skew against the 94.1 ps that the report holds the
  top to (fails); the slice clock pins from 246.4 to 280.6 ps.
- Flat timing (``make flat-timing FLAT_FROM=flow`` with the T7 netlist and
  SPEF and the closed slice's): setup -67.9 ps at SS and hold -8.3 ps at FF in
  the functional mode, hold -75.5 ps at SS and -59.4 ps at FF in shift. The
  worst paths run from the top's reset stages, whose leaf is 53 ps after the
  top's mean, into the slices' resets and the core reset synchronizer.
  Note that flat timing counts port budgets from the mean of all registers,
  the slices' included, which is about 50 ps earlier than the top's own.

Run T14
-------

T14's closed layout was patched by ``make top-gds`` (three rounds of setup
and hold swaps, no capture clock swap, 145 drivers of slow transitions tried
one at a time) to -72.6 ps setup (TNS -7,817.0 ps) and +6.1 ps hold on the
flow's extraction. The patch took 56 minutes, 50 of them in the slow
transition step, which times the whole design twice for every driver.
``signoff run signoff/srpe.toml -j 8`` then ran for 63 minutes beside the
tree and route of T15::

    FAIL  slack        35 of 40 items passed
        fail setup/func/SS: -0.07262 ns (at least 0), u_req_xbar.rank_slot_open[0][0]$_DFF_P_/QN to u_req_xbar.rank_slot_open[1][1]$_DFF_P_/D; 261 of 47335 endpoints miss
        fail removal/shift/SS: -0.015845 ns (at least 0), apb_presetn to u_apb_reset_sync.stage[1]$_DFF_PN0_/RESETN; 2 of 4 endpoints miss
        fail pending/hold/*: nothing fails under the pending row srpe:slack:hold/*: remove the row
    FAIL  clocks       16 of 18 items passed
        fail pending/port_skew/*: nothing fails under the pending row srpe:clocks:port_skew/*: remove the row
        fail pending/slew/*: nothing fails under the pending row srpe:clocks:slew/*: remove the row
    OPEN  electrical   7 of 13 items passed
        fail slew/func/SS: 80 pins over; worst u_slice_4/rst_n 0.2012 ns (at most 0.09)
    ERROR rtl          0 of 1 items passed
    OPEN  mutants      1 of 2 items passed
    SIGNOFF FAIL srpe (not signed off): 24 passed; failed: rtl, slack, clocks, record; open: mutants, electrical

=============================== ====================== ======================
item                            T11 (patched)          T14 (patched)
=============================== ====================== ======================
setup at SS                     +1.0 ps                -72.6 ps (dispatch loop)
hold at FF, functional          -3.4 ps (1 endpoint)   met
hold in shift                   34 endpoints           met
removal in shift, SS            met                    -15.8 ps (2 endpoints)
port skew                       50.9 ps (2 registers)  met
clock pin slew at TT            82.6 ps (9 pins)       met
signal slew at SS               282 pins, 338.8 ps     80 pins, 219.5 ps
IR drop                         1.22%                  passed
DRC, LVS, routing, equivalence  passed                 passed
mutants                         24 of 30               24 of 30
=============================== ====================== ======================

T14 meets hold in both modes, port skew and the clock pin slew, so their
pending rows are removed. Of the 80
slow pins at SS, three are slice reset pins (``u_slice_4/rst_n`` at
201.2 ps, ``u_slice_0/rst_n`` at 193.1 ps) held to the slice views' 90 ps,
18 are slice walk return pins, and the rest are top nets that the closing
step repaired on the global route's estimate. The removal miss runs from
``apb_presetn`` into the APB reset synchronizer in the shift mode. Neither
was worked on in this run.

The ``rtl`` check did not run: its Yosys was stopped by the kernel at 30.6 GB
(out of memory, ``oom_score_adj`` 1000) while the tree of T15 ran beside it.
It has to be run alone. The ``record`` check fails because
``runs/signoff.csv`` has no top row with the random-key figure yet.
