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
