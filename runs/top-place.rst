Top placement
=============

The top (``srpe``) was synthesized with the slice as a black box read from
its abstract views (LEF and one Liberty per corner from the placed slice),
floorplanned with the eight slices in two rows either side of the spine
(upper row R0, lower row MX), scan-swapped and placed. All 20,989 top scan
flops are stitched; chain 16 holds the 255 APB flops.

========== =========== =========== ========== ========= ============
run        synth cells WNS after   TNS after  util      die um
========== =========== =========== ========== ========= ============
T2         48,036      +19.3       0          74.9%     432.4 x 356.1
T3         55,296      +23.5       0          76.0%     432.4 x 356.1
========== =========== =========== ========== ========= ============

T3 includes the per-port result queues. The worst core path is
``u_walk_port.fill`` to ``request_out`` (+31.7 ps). The overall worst path,
``core_rst_n`` through the test-mode multiplexer into the slices (+23.5 ps),
exists only because the flow leaves ``test_mode`` free.

The die follows from the real slice outline, so it is larger than the plan's
414 x 340 um. The top's size is over the plan's 17,000 cells: the plan's own
buffers fix about 15,400 flops, and the measured 55,296 synthesized cells are
against the locked planned size of 34,000 (synthesis may hold 1.5 times that,
buffers and ties aside; the sign-off size check has not been run yet).

The early sign-off check on the synthesized top found 160 unconstrained
endpoints: west-end registers storing slice outputs that the slice ties low
(status bit 3, walk address bits 4 to 0 and walk number bit 3). The slice's
timing view has no arc for a tied output. The top constraints now state
those pins as constant by case analysis, with the reason.

Not run: global routing of the spine, which is the check on the spine's wire
count, and the power grid's drop.
