Runs
====

Placement runs judge timing with ideal clocks at SS, with 5% OCV, 28 ps
setup uncertainty and the locked port budgets. No run has reached clock tree
synthesis or routing yet, so overflow and DRC columns are empty.

======================= ========= ============ ======== ======== ========= ======== ====== ====================
run                     level     stage        WNS ps   TNS ps   hold ps   overflow DRC    cell area um2 (util)
======================= ========= ============ ======== ======== ========= ======== ====== ====================
slice-place-1 (S2)      slice     placement    +3.2     0        not read  not run  n/a    not recorded (52.6%)
slice-place-2 (S3)      slice     placement    -1.5     -2.5     not read  not run  n/a    not recorded (52.7%)
slice-place-3 (S4)      slice     placement    +114.3   0        not read  not run  n/a    3,780 (52.7%)
slice-place-4 (S5)      slice     placement    +102.0   0        +15.9     not run  n/a    3,816 (52.6%)
top-place-1 (T2)        top       placement    +19.3    0        +34.8     not run  n/a    10,695 (74.9%)
top-place-2 (T3)        top       placement    +23.5    0        +34.7     not run  n/a    12,392 (76.0%)
======================= ========= ============ ======== ======== ========= ======== ====== ====================

Hold is read at placement with ideal clocks and is only indicative. The top's
utilization counts the eight slices as macros. Records of the runs that
decided something are in ``slice-place.rst`` and ``top-place.rst``.
