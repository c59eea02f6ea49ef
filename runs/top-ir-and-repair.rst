Top IR drop and post-route repair on T10
========================================

Three findings on the closed and patched top of run T10 changed the top's
floorplan and closing step ahead of run T11.

IR drop on the first spine row
------------------------------

Sign-off's drop analysis of T10 read::

    ir  drop/VDD  2.038 % (at most 1.5), 14.3 mV at u_slice_6_clock_buffer (253.935, 146.07)

Sorting its node voltages (``ir/VDD.voltage.csv`` of the run) by row showed
that every one of the 153 nodes under 689.5 mV lies on one rail, y =
146.07 um, the VDD rail of the first full spine row above the lower slices.
The worst node of any other row read 698.1 mV, a drop of 1.9 mV (0.27%).
Along that rail the drop is largest in the middle of each slice column
(about 14 mV at x = 240 to 260 um) and smallest at the channels between
columns.

The floorplan database explained it. The slice macro grid had a halo of
1.08 um on every side, so the core M5 straps over the spine began at
146.587 um, while row cutting had kept the row at 146.07 um. That rail had
M1 to M2 vias along its length and no stack up to M5 except in the channels,
about 103 um apart:

=========================== ===================================
floorplan                   longest rail run without an M5 stack
=========================== ===================================
T10 (halo 1.08 um)          102.6 um, VDD at y = 146.07 um
this change (0.4 um above   under 12 um on every VDD and VSS
and below a slice)          rail
=========================== ===================================

The figures come from a query of each floorplan database that lists the
M2 rails and the 0.12 um wide M4 to M5 vias on them. The straps now stop
0.4 um from a slice's top and bottom edges (``strap_halo``), which gave M5
straps from 146.047 um and a via stack on the 146.07 um rail. The west and
east halos stay at 1.08 um. The drop of the new layout is measured by the
next sign-off run of the top.

Post-route repair with incremental routing
------------------------------------------

A post-route stage was tried on T10's closed layout, to repair what
extraction overran and then route only the changed nets. Its clock edits
(odb, in a session of their own, since the resizer stopped with EST-0104 on
edited clock nets of a layout read with its parasitics) sized seven clock
drivers from BUFx12 to BUFx16f and delayed 14 gated branches that were 25
to 62 ps early on the extracted wires. Repair on the extracted parasitics
then read::

    extracted layout: setup WNS -30.4 ps, TNS -68.8 ps (slow), hold WNS -10.8 ps (fast)
    clock edits: setup WNS -29.0 ps, TNS -63.5 ps (slow), hold WNS -29.5 ps (fast)
    [INFO RSZ-0038] Inserted 144 buffers in 142 nets.
    [INFO RSZ-0032] Inserted 859 hold buffers.
    repaired: setup WNS -17.5 ps, TNS -34.6 ps (slow), hold WNS 8.0 ps (fast)
    post-route repair changed 1062 cells and reroutes 2067 nets

The global router routed only the 2,067 nets without wires, around the kept
ones, and stopped with GRT-0116 after 68 of 100 congestion passes (17
minutes) with 137 resources over capacity. With ``-allow_congestion`` the
detailed router started, but it walks the whole top in every pass:

=============================== ================ ================
step                            full route (T10) post-route trial
=============================== ================ ================
pin access                      2 min 33 s       6 min 23 s
first pass, 10% done            1 min 16 s       5 min 52 s
memory at 10% of the first pass 16.7 GB          20.7 GB
=============================== ================ ================

The trial was stopped there. A route of a few thousand nets costs as much as
a route of the whole top, and its memory would not fit beside another
detailed route of the top on this machine. The stage is not kept. Its
targets move into the closing step, whose detailed route is the only one:

========================= ======== ======= ======================================
setting (top)             T10      T11     reason
========================= ======== ======= ======================================
``close_slew_margin``     10%      20%     131 pins over 150 ps once extracted,
                                           up to 183 ps
``clock_sink_slew``       60 ps    45 ps   seven register pins at 93 ps (TT)
                                           behind drivers sized on the estimate
``clock_sink_split``      none     1       a tail behind a BUFx16f moves to a
                                           BUFx8 of its own
``clock_gate_early``      40 ps    25 ps   14 gated branches 25 to 62 ps early
                                           once extracted
========================= ======== ======= ======================================

Gated branch measurement
------------------------

The closing step measured each gate's registers after delaying the gates
before it. A trial of the edits alone on T10's global route with the new
settings read a gate 97.6 ps early (``u_mgmt.g_counter[20]``) that read
29.8 ps when every gate is measured first, and delayed 27 gates where the
measurement first delays 21 (25.2 to 44.6 ps early). With T10's own
settings, both orders give one gate at 47.2 ps, so T10's closing step was
not misled. Every gate is now measured before any is delayed.

Not run: the new settings have not yet been through a detailed route or a
sign-off run. Run T11 carries them.
