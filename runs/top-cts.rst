Top clock tree
==============

The top's tree was first built on the top placement of run T3b (placed
against the slice's placed abstract, 66,408 cells, setup +25.0 ps at
placement), with the routed slice's views of run S8 for the slices. The
slices' Liberty gives their clock insertion as 123 to 246 ps at SS, which the
tree builder balances against the top's registers.

Balanced through the clock gates (T4)
-------------------------------------

The tree builder put the eight slice clock pins and the 243 clock gates on
one macro tree and the 1,204 register clusters on another, and balanced
them with delay buffers::

    [INFO CTS-0011]  Clock net "core_clk" for macros has 251 sinks.
    [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 1204 sinks.
    [INFO CTS-0033] Balancing latency for clock core_clk
    [INFO CTS-0036]  inserted 144 delay buffers

The registers then saw the clock anywhere from 301 ps (the earliest, at FF)
to 705 ps (the latest, at SS). The report below mixes the two corners, which
the first version of this record missed::

     300.95         network latency u_srp_cmd.cdb[12]$_DFF_P_/CLK
             704.63 network latency g_port[1].u_tp_port.g_held[9].stored[40]$_DFF_P_/CLK
     300.95  704.63 latency
             403.68 skew

Twelve delay buffers sit in front of the ungated register tree and seven
more behind some clock gates, while other gated branches have none. Before
repair, hold missed at 15,701 endpoints by up to 82 ps at FF, most of them
scan paths between flops of different branches, and setup missed at four
``scan_out`` ports by up to 184 ps. Setup repair brought that to 69 ps.
Hold repair stopped at its cap of 15% of the instances::

    [INFO RSZ-0032] Inserted 12582 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Two other settings of the tree builder were tried on the same placement,
without repair:

======================== ========================= ============= ==============
tree builder setting     register latency          hold, FF      setup, SS
======================== ========================= ============= ==============
default                  301 (FF) to 705 (SS) ps   -58 ps        -184 ps
``-balance_levels``      301 (FF) to 705 (SS) ps   -58 ps        -184 ps
``-no_insertion_delay``  from 191 ps (FF)          -80 ps        -273 ps
======================== ========================= ============= ==============

The cause is the tree builder's balancing of gated branches against the
slices' insertion delay, not the placement. The fix we plan is the one that
served the SRAMs in the slice: take the slice clock pins off the net, build
the register tree alone, and hang each slice pin on that tree at the point
whose latency is the slice's insertion delay ahead of the registers beside
its column, through a buffer beside the pin.

The ``scan_out`` misses come from the chain order. Each top chain ends in a
slice chain, so ``scan_out`` is driven from a slice pin up to 380 um from the
east edge. Ending each chain on a top flop instead puts a register next to
the long wire.

Slices hung on the register tree (T5)
-------------------------------------

Run T5 took the slice clock pins off the net before the tree was built, as
planned above, on a new placement with a 74 um spine and the scan chains
ending on flops beside the east edge. Built alone, the top's tree reaches its
20,402 registers at 429 to 525 ps at SS (mean 486 ps on the T3b placement,
499 ps on T5), so a slice pin must see the edge about 244 ps ahead of that.
Each pin was hung on the ungated tree through a BUFx4 beside it, at the tap
chosen by the wire estimate, and further BUFx4 were added until the slice's
latest registers came within 10 ps of the top's mean::

    u_slice_0 registers at 496.1 ps after 4 delay buffers, the top's at 498.6 ps
    u_slice_1 registers at 492.0 ps after 3 delay buffers, the top's at 498.6 ps
    u_slice_2 registers at 508.7 ps after 1 delay buffers, the top's at 498.6 ps
    u_slice_3 registers at 528.9 ps after 0 delay buffers, the top's at 498.6 ps

Slices 3 and 7, at the east end, were 30 ps late, because no tap near them
was early enough. A first try with the tap that had the least lead left
slices 1 and 5 up to 52 ps late, since the wire estimate of 0.3 ps a micron
was short, so the tap is now chosen 50 ps ahead of need at 0.6 ps a micron,
and the pin buffers take up the rest.

Hold repair still needed 13,976 buffers, and 42 ps of hold stayed open at FF.
The worst paths are scan paths between neighbouring flops on different
leaves of the tree. Two flops of ``u_res_xbar`` 0.3 um apart hung on leaf
buffers driven from 132 um and 274 um, and saw the edge 62 ps apart at SS::

    u_res_xbar.g_slice\[1\].ahead\[25\]$_SDFFE_PP0P_ at 168858 196020 clk 533.748779
      clkbuf_leaf_46_core_clk_regs(BUFx8_ASAP7_75t_L)@167 193
      clkbuf_3_3_0_core_clk_regs(BUFx12_ASAP7_75t_L)@132 183
    u_res_xbar.g_slice\[1\].ahead\[6\]$_SDFFE_PP0P_ at 168750 196290 clk 595.980896
      clkbuf_leaf_47_core_clk_regs(BUFx8_ASAP7_75t_L)@189 198
      clkbuf_3_6_0_core_clk_regs(BUFx12_ASAP7_75t_L)@274 184

Setup missed by 96 ps on the paths from ``scan_in`` to the slice scan pins,
which run from the east edge to the slice in half a cycle.

Scan chains in leaf order (T6)
------------------------------

Two changes followed. Each core chain now also starts on a flop beside the
east edge, so ``scan_in`` reaches a register near its pin, and the clock tree
stage puts the top flops of every chain in order again once the tree exists:
leaf by leaf in serpentine order, and each leaf's flops in serpentine order.
On the T6 placement (explored outside the stage runner, with the slice views
of run S8):

=================================== ============ ============
figure                              T5           T6
=================================== ============ ============
hold buffers                        13,976       5,923
hold WNS at FF after repair         -42.3 ps     +9.8 ps
setup WNS at SS after repair        -95.7 ps     -82.0 ps
=================================== ============ ============

The remaining setup miss of T6 was a port path: the chain's port buffers had
been placed on the way to the slice and stayed there when the chain moved. The
stitching now moves them to the chain's first and last flops.

Spine check by global routing (T4)
----------------------------------

The flow's own global route of T4 ran for over half an hour with 100
congestion passes and was stopped. A global route of the same tree with two
congestion passes and congestion allowed (OpenROAD, 8 threads, 6 minutes)
ended with::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              857484        297453           34.69%             3 /  0 / 279
    M3             1618752        460211           28.43%             1 /  3 / 24
    M4             1363600        567884           41.65%             3 /  0 / 260
    M5             1450988        286825           19.77%             0 /  1 /  1
    M6              965328        324687           33.63%             2 /  0 / 64
    M7              945289         30708            3.25%             0 /  0 /  0
    Total          7201441       1967768           27.32%             9 /  4 / 628

Of the 503 overflowing edges of the congestion report, 487 are horizontal,
every one lies in the spine (y from 143 to 217 um), and they cluster between
x = 60 and 240 um, the west half where the result buses, the request buses
and the walk return run side by side. No edge overflows by more than 3
tracks. The spine is therefore short by a few percent of its horizontal
capacity in its west half, close to the plan's estimate of 84 to 88% of the
usable tracks. The remedies, to be judged at global route in the next runs,
are less derating of M4 and M6 in the spine (set for the slice's dense
cells), the 4 um the plan left unused in the spine's height, and moving the
west-end registers of the walk return off the west half.

Level balancing trial on the rebuilt T8 placement
-------------------------------------------------

The top's skew of 121 ps at SS (closed T8) comes from gated branches that
the tree builder balances coarsely. The tree step was run once more on the
T8 placement, rebuilt from an empty build folder, outside the stage runner
with ``-balance_levels`` added to ``clock_tree_synthesis``. The tool answered::

    [WARNING CTS-0132] -balance_levels is obsolete.

and built the same tree: the same 2,012 hold buffers and the same figures
after the step (setup WNS -19.4 ps, TNS -26.2 ps at SS, hold +9.8 ps at FF)
as the stage run. The option was not kept. The stage run itself repeated
T8's tree step exactly.
