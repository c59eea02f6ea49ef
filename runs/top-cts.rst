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

The registers then saw the clock anywhere from 301 to 705 ps at SS::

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

======================== =================== ============= ==============
tree builder setting     register latency    hold, FF      setup, SS
======================== =================== ============= ==============
default                  301 to 705 ps       -58 ps        -184 ps
``-balance_levels``      301 to 705 ps       -58 ps        -184 ps
``-no_insertion_delay``  from 191 ps         -80 ps        -273 ps
======================== =================== ============= ==============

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
