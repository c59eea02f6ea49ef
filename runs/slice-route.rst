Slice clock tree and routing
============================

These runs took the slice from its placement to a routed, filled and streamed
layout, and then through the first full sign-off run. Flow figures are the
flow's own (slow corner for setup, fast for hold, 5% OCV, 28 ps and 5 ps of
uncertainty, placement or global-route parasitics unless noted).

SRAM clocking (S6)
------------------

The tree builder puts the three SRAMs on a macro tree of their own, so their
clock pins are taken off the net before the tree is built and fed again
afterwards. We tried three points to feed them from, in three runs of the
clock tree stage on the same placement:

================================ ============ ================================
SRAM clock fed from              hold buffers SRAM clock against its drivers, FF
================================ ============ ================================
net above the nearest leaves     3,369        38 ps later (178 against 139 ps)
tree net two stages from the pin 2,772        up to 17 ps later
net after the root buffer        2,823        15 to 34 ps earlier
================================ ============ ================================

The first choice also put the descriptor SRAM on a gated branch, because the
search did not stop at clock gates, and its 62 um wire broke the clock pin's
slew (155 ps against 150). The search now walks the ungated tree only, a
BUFx4 stands beside each SRAM clock pin, and the SRAMs hang on the net after
the root buffer. Setup into the SRAMs keeps over 500 ps, so the earlier clock
costs nothing there.

Detailed routing stopped (S6)
-----------------------------

The first detailed route stopped in its first pass::

    [ERROR DRT-0255] Maze Route cannot find path of net desc_read_data\[35\] in worker of routeBox ( 15960 63840 ) ( 19950 67830 ).
    Failed to find a path between pin mem_desc.u_ram/wd_in[97] and source aps: ...

Pin access had found no planar access point on any SRAM pin
(``#macroValidPlanarAp = 0``). The SRAM pins are 24 nm squares on M4, and with
the SRAMs flush with a core top of 511 rows every pin centre lay 30 nm off
the M4 track grid (48 nm pitch from 12 nm). The floorplan now grows the core a
row at a time until the pins lie on tracks (518 rows, core 92.0 x 139.9 um),
and pin access then found 406 planar access points and no failures.

One spacing error left (S7)
---------------------------

The next route converged to one violation in 64 passes::

    violation type: Metal Spacing
        srcs: inst:mem_way1.u_ram net:mem_way0.read_data\[0\]
        bbox = (75.8360, 98.4000) - (75.8600, 98.4480) on Layer M4

The two ways were abutted, and the upper way's lowest pin wire touched the
lower way's M4 obstruction. The ways now stand 0.48 um apart, ten M4 tracks,
so both stay on the track grid.

Routed slice (S8)
-----------------

The route of S8 ended with no violation. Its layout is
``runs/srpe_slice_final.png``.

===================== ========= ========= =========== =================
figure                S7 (flow) S8 (flow) S8 sign-off note
===================== ========= ========= =========== =================
setup WNS, SS         +106.4 ps +102.6 ps +17.2 ps    func
hold WNS, FF          +2.7 ps   +3.6 ps   +6.2 ps     func
hold WNS, shift       not read  not read  -5.3 ps     SS, 5 endpoints
routing violations    1         0         0
placed cells                    27,986
cell area                       4,176 um2             54.7% utilization
clock latency, SS                         235 ps      mean at registers
clock skew, SS                            39.7 ps
clock pin slew, TT                        44.5 ps     limit 60
static IR drop                            0.53%       limit 1.5%
power, workload at TT                     37.6 mW     32.0 mW in SRAMs
===================== ========= ========= =========== =================

The sign-off run (``signoff run signoff/srpe_slice.toml``, build of this
commit's flow) failed on five checks:

- structure: 26 tied outputs and 130 unread inputs were not listed. They are
  by design (reserved and tied result and walk request bits, the R_Key's slice
  bits, page table entry bits other than valid and frame, and ``test_mode``)
  and are now listed with their reasons. A rerun of the check alone passed.
- slack: hold in shift mode misses by up to 5.3 ps on five paths from
  ``scan_in[0]``. The flow's constraints give scan inputs a minimum input delay
  of 20 ps, and shift mode gives 0, so the flow's hold repair never saw them.
- electrical: 9 pins at SS and 13 at FF exceed 150 ps by up to 3.8 ps
  (``_23894_/A2``), after extraction. Repair ran against the estimate without
  a slew margin.
- mutants: the slice-level draw catches 24 of 30 (bar 26) and 18 of 20
  control mutants.
- record: ``runs/signoff.csv`` has no row yet.

The flow's final setup figure (+102.6 ps) is far above sign-off's (+17.2 ps)
on the same extracted layout. Sign-off's worst path is the clock gate enable
from ``req_valid`` at the 500 ps input budget. The difference has not been
traced yet.

Rerun with a slew margin and scan inputs at 0 ps (S9)
------------------------------------------------------

Run S9 reran the slice from its clock tree with three flow changes: hold
repair takes the scan inputs at shift mode's minimum input delay of 0 ps,
repair after global routing aims at 90% of the slew limit, and the final
stage reads its own extracted parasitics back before it reports. The last
change explains the gap above: the final stage had timed the routed layout
without any wire parasitics. It now reports +20.9 ps, and sign-off +21.5 ps.

=========================== ========= ========= ==================
figure                      S8        S9        note
=========================== ========= ========= ==================
setup WNS, SS, sign-off     +17.2 ps  +21.5 ps  func
hold WNS, FF, func          +6.2 ps   +5.9 ps   sign-off
hold WNS, shift, sign-off   -5.3 ps   -5.9 ps   S8 at SS, S9 at FF
slew over 150 ps            13 pins   26 pins   worst 162.5 ps, FF
routing violations          0         0
placed cells                27,986    28,014
cell area                   4,176 um2 4,178 um2 54.7% utilization
hold buffers                2,778     2,790     4.9% of cell area
clock skew, SS              40.7 ps   39.6 ps   own clock report
=========================== ========= ========= ==================

The sign-off run (``signoff run signoff/srpe_slice.toml``) left three checks
open on their pending rows and passed the other 25:

- slack: the scan inputs now pass, but hold in shift mode misses by up to
  5.9 ps at FF on nine paths from ``walk_rsp_data`` to its port registers.
  Shift mode gives every input 0 ps of minimum delay, the functional
  constraints 20 ps, and the flow only takes the scan inputs at 0.
- electrical: the 26 pins over 150 ps are all loads of one BUFx10 that drives
  64 gate inputs spread over 18 um at the south edge (``place2724``). The
  margin did not help, because the estimate for such a net is far below its
  extracted slew. A fanout limit in repair is the fix.
- mutants: unchanged.

Both misses need a rerun of the slice or a closure step on its routed
database. We did not rerun the slice again in this pass, because the top's
clock tree and routing take the slice's views as they are.

Closing step on the routed slice, tried outside the flow
--------------------------------------------------------

A script run by hand on a copy of the S9 database removed the fillers, routed
globally again, held every input at 0 ps of minimum delay, set a fanout limit
of 32 and repaired, then routed in detail again. It did not work as it
stands:

- The fanout limit added 134 buffers on 122 nets and took setup from +1.4 to
  -182.3 ps on global-route estimates, so a limit of 32 is too tight for this
  netlist, or the critical nets must be kept out of it.
- Hold repair at 0 ps added 331 buffers and met hold with its 10 ps margin.
- Detailed routing stopped in its 2nd pass with ``[ERROR DRT-1231] Pin
  u_miss_buffer.g_data\[4\].entry\[38\]$_DFF_P_/SE does not have access
  point``, because pin access was not computed again after the cells moved.

The script is not part of the flow. The two slice misses stay open.

Closing stage (S9c)
-------------------

The closing stage now runs in the flow on the routed S9 database (see the
specification, Closing step). It starts from the extracted parasitics, which
read +20.9 ps setup at SS and -6.7 ps hold at FF with every input at 0 ps of
minimum delay. Repair found three nets over the slew limit on the extracted
wires and added 5 buffers, and hold repair took 993 endpoints. The database
gained 517 cells in all, so 512 of them are hold buffers, although the
resizer's summary line counts 18::

    routed layout: setup WNS 20.9 ps, TNS 0.0 ps (slow), hold WNS -6.7 ps (fast)
    [INFO RSZ-0034] Found 3 slew violations.
    [INFO RSZ-0038] Inserted 5 buffers in 3 nets.
    [INFO RSZ-0046] Found 993 endpoints with hold violations.
    repaired: setup WNS 20.9 ps, TNS 0.0 ps (slow), hold WNS 10.0 ps (fast)

No cell that the repairs left unchanged moved in legalization. Routing only
the nets of the 517 new cells did not work, in two tries:

- The router stopped in its third pass with ``[ERROR DRT-1231] Pin
  u_miss_buffer.g_data\[4\].entry\[38\]$_DFF_P_/SE does not have access
  point``, on the same pin as in the trial by hand. That flop had not moved
  and no new cell stood next to it, and ``pin_access`` run on its own found an
  access point for every pin, so the cause given for the trial was wrong.
  Taking the wires off that flop's five nets got the router past it.
- It then stopped improving at 436 violations and ran all 64 passes: 382
  metal spacing violations between old clock wires and the rails on M1 and
  M2, 41 shorts and a few end-of-line rules.

The stage therefore routes every signal net again from the global route, as
the first detailed route did. That took about 30 minutes and converged to no
violation.

============================== ============ ============
figure                         S9           S9c
============================== ============ ============
setup WNS at SS (flow)         +20.9 ps     +20.4 ps
hold WNS at FF (flow)          +6.2 ps      +9.1 ps
sign-off setup, SS             +21.5 ps     +18.7 ps
sign-off hold, shift, FF       -5.9 ps      +8.4 ps (worst of both modes)
slew over 150 ps               26 pins      none
cells                          28,014       28,531
hold-buffer area               4.87%        5.71%
SLVT share                     3.26%        3.20%
utilization                    54.67%       54.97%
register skew at SS            39.6 ps      40.0 ps
routing violations             0            0
============================== ============ ============

Sign-off figures are from ``signoff run signoff/srpe_slice.toml`` on the
closed layout, the rest from the stage's log and ``make cell-checks
clock-report``. The scan shift simulation of the closed netlist passed on both
chains (5,642 bits). The first sign-off run on S9c passed every check but
slack and electrical, whose only failures were the two pending rows that
nothing failed under any more. They were removed and the run repeated.
