Top sign-off
============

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
