Patch stage trial on the slice
==============================

The patch stage (``flow/patch.tcl``) was written for the top, whose closed
layout of T8 missed setup, hold and slews once extracted. Before its first
top run it was tried on the slice's routed and extracted layout of S9c
(``final.odb`` and ``final.spef``, rebuilt from an empty build folder), run by
hand outside the stage runner on 3 threads with the slice's patch settings
(hold margin 10 ps). The slice itself is closed by its closing step and is
not patched in the flow.

First try: reroute only the changed nets
----------------------------------------

The repairs found what the slice's closing step also finds on that layout::

    extracted layout: setup WNS 20.9 ps, TNS 0.0 ps (slow), hold WNS -6.7 ps (fast)
    clock drivers sized up: 3
    [INFO RSZ-0032] Inserted 514 hold buffers.
    repaired: setup WNS 20.9 ps, TNS 0.0 ps (slow), hold WNS 10.0 ps (fast)
    patch changed 518 cells and reroutes 1034 nets

The three SRAM clock pin buffers, whose SRAM clock pins read over 60 ps at
SS, went from BUFx4 to BUFx8. Sized by odb, or by ``replace_cell`` ahead of
``repair_design``, the next repair stopped with ``[ERROR EST-0104]
inconsistent parasitics state``. After ``repair_design`` the same
``replace_cell`` calls pass, so the stage sizes clock drivers there.

With the wires of the 1034 nets destroyed and every other wire kept, the
detailed router left 848 violations after its first pass and 424 after its
second, and the third stopped::

    [ERROR DRT-1231] Pin u_miss_buffer.g_data\[4\].entry\[38\]$_DFF_P_/SE does not have access point

The flop was not touched. The try had by then taken about as long as the
closing step's full detailed route of the slice (26 minutes on 8 threads).

Second try: route every net again
---------------------------------

The stage now destroys every signal wire and routes from a new global route,
as the closing step does. With the same repairs, 28,413 nets were routed in
1 h 16 min on 3 threads, the passes went 8,723, 1,040, 668, 19, 7, 7 and 0,
and no antenna violation was left::

    patched layout: setup WNS 15.0 ps, TNS 0.0 ps (slow), hold WNS 5.0 ps (fast)
    patched layout: 0 routing violations

The hold figure is the flow's, with every shift-mode input at no minimum
delay. Repair estimated +10.0 ps for the hold buffers' nets from their
placement, and extraction read 5 ps less, against the 8 ps hold margin that
the top's patch keeps. Sign-off was not run on this layout.

Third try: threshold voltage swaps only
---------------------------------------

On the next rebuild (same ``final.odb``, same repairs and 514 hold buffers)
the stage rerouted only the changed nets again, now destroying the wires of
the flop's nets and starting over when the router stopped on a pin without
access, as a workaround for DRT-1231. The passes ran on 3 threads::

    pass 0: 848 violations, 14 min 50 s (43 min 48 s of processor time)
    pass 1: 424 violations, 13 min 50 s (40 min 53 s)
    pass 2: [ERROR DRT-1231] Pin u_miss_buffer.g_data\[4\].entry\[38\]$_DFF_P_/SE does not have access point
    patch route attempt 1 stopped on ..., rerouting 5 more nets
    pass 0 again: 1,292 violations, 13 min 43 s

The first pass of the full route of the same slice took 47 min 47 s of
processor time, so a pass costs about as much whether one net changed or all
of them, and the incremental route converges no faster. It was stopped there.
A second full route of the top would take as long as its closing step's.

The patch stage now changes only threshold voltages, which keeps every cell
and wire (specification, "Patch on the extracted top"). On the slice's
routed layout, with every input at no minimum delay and a 10 ps hold margin,
it ran in about a minute on 2 threads::

    extracted layout: setup WNS 20.9 ps, TNS 0.0 ps (slow), hold WNS -6.7 ps (fast)
    round 1: 993 hold paths under margin, 510 cells swapped
    round 2: 550 hold paths under margin, 12 cells swapped
    round 3: 539 hold paths under margin, 0 cells swapped
    clock driver mem_desc.u_ram_clock_buffer4475: BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_SL
    patched layout: setup WNS 20.9 ps, TNS 0.0 ps (slow), hold WNS -4.6 ps (fast)

With the drivers of the pins over the slew limit swapped as well (two
more cells), the slice's 26 slew misses at SS fell to 13 and the worst from
158.6 to 153.1 ps, in 1 min 41 s on one thread. Of the first 525 swaps, 264 were LVT buffers and 256 LVT scan flops made RVT. The
remaining misses are input ports through a hold buffer and an input buffer
that are both RVT already, into the capturing flop, which the patch leaves
alone; the slice's own closing step mends those with hold buffers.

Two faults of the tool turned up on the way. ``replace_cell`` and a swap by
odb gave the same result, but after a register had been swapped
``sta::worst_slack`` read -847 ps while ``report_checks`` read +20.9 ps, so
the stage forces a full search (``sta::arrivals_invalid``) before each
figure. And reading pin slacks while iterating over the paths that
``find_timing_paths`` returned crashed OpenROAD (signal 11), so the stage
lists each path's cells first.
