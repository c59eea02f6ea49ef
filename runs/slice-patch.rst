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
