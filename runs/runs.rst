Runs
====

Placement runs judge timing with ideal clocks at SS, with 5% OCV, 28 ps
setup uncertainty and the locked port budgets. From the clock tree on, the
flow reads setup at SS and hold at FF with propagated clocks, and the rows
marked sign-off come from ``signoff run`` on the routed layout.

======================= ========= ============ ======== ======== ========= ======== ====== ====================
run                     level     stage        WNS ps   TNS ps   hold ps   overflow DRC    cell area um2 (util)
======================= ========= ============ ======== ======== ========= ======== ====== ====================
slice-place-1 (S2)      slice     placement    +3.2     0        not read  not run  n/a    not recorded (52.6%)
slice-place-2 (S3)      slice     placement    -1.5     -2.5     not read  not run  n/a    not recorded (52.7%)
slice-place-3 (S4)      slice     placement    +114.3   0        not read  not run  n/a    3,780 (52.7%)
slice-place-4 (S5)      slice     placement    +102.0   0        +15.9     not run  n/a    3,816 (52.6%)
top-place-1 (T2)        top       placement    +19.3    0        +34.8     not run  n/a    10,695 (74.9%)
top-place-2 (T3)        top       placement    +23.5    0        +34.7     not run  n/a    12,392 (76.0%)
slice-route-1 (S6)      slice     detailed     +2.8     0        +10.0     n/r      n/a    stopped, DRT-0255
slice-route-2 (S7)      slice     routed       +106.4   0        +2.7      n/r      1      not recorded
slice-route-3 (S8)      slice     routed       +102.6   0        +3.6      n/r      0      4,176 (54.7%)
slice sign-off (S8)     slice     sign-off     +17.2    0        -5.3      n/r      0      4,176 (54.7%)
top-place-3 (T3b)       top       placement    +25.0    0        +34.7     not run  n/a    12,229 (76.0%)
top-cts-1 (T4)          top       clock tree   -69.2    -159.7   -48.4     not run  n/a    14,483 hold buffers
top-grt-1 (T4)          top       global route not read not read not read  628      n/a    2 congestion passes
slice-route-4 (S9)      slice     routed       +20.9    0        +6.2      n/r      0      4,178 (54.7%)
slice sign-off (S9)     slice     sign-off     +21.5    0        -5.9      n/r      0      4,178 (54.7%)
top-place-4 (T5)        top       placement    +9.7     0        +34.6     not run  n/a    12,237 (75.2%)
top-cts-2 (T5)          top       clock tree   -95.7    -341.4   -42.3     not run  n/a    13,976 hold buffers
top-place-5 (T6)        top       placement    -36.1    -66.1    +34.6     not run  n/a    12,255 (75.2%)
top-cts-3 (T6)          top       clock tree   -82.0    -130.2   +9.8      not run  n/a    5,923 hold buffers
top-place-6 (T7)        top       placement    +0.7     0        +34.7     not run  n/a    12,251 (75.2%)
top-cts-4 (T7)          top       clock tree   -81.8    -236.6   +9.8      not run  n/a    13,569 (7,995 hold buffers)
top-grt-2 (T7)          top       global route -8.8     -23.4    +9.5      0        n/a    4 extra passes
top-route-1 (T7)        top       routed       -23.9    -342.8   -4.2      0        0      not recorded
top sign-off (T7)       top       sign-off     -48.5    n/r      -8.1      n/r      0      13,778
slice-close-1 (S9c)     slice     closed       +20.4    0        +9.1      n/r      0      4,216 (55.0%)
slice sign-off (S9c)    slice     sign-off     +18.7    0        +8.4      n/r      0      4,216 (55.0%)
top-place-7 (T8)        top       placement    -19.4    -19.4    +34.6     not run  n/a    12,260 (75.2%)
top-cts-5 (T8)          top       clock tree   -19.4    -26.2    +9.8      not run  n/a    2,012 hold buffers
top-grt-3 (T8)          top       global route -1.6     -4.3     +8.2      0        n/a    81,204 cells
top-close-1 (T8)        top       closed       -22.7    -66.8    -15.8     0        0      14,326 (88,917 cells)
top sign-off (T8)       top       sign-off     -9.0     -22.2    -20.2     n/r      0      14,326
slice rebuild (S9c)     slice     sign-off     +18.7    0        +8.4      n/r      0      4,216 (55.0%)
top-place-8 (T9)        top       placement    -19.4    -19.4    +34.6     not run  n/a    12,260 (75.2%)
top-cts-6 (T9)          top       clock tree   -19.4    -26.2    +9.8      not run  n/a    2,012 hold buffers
top-grt-4 (T9)          top       global route -1.6     -4.3     +8.2      0        n/a    490 hold buffers
top-close-2 (T9)        top       repaired     +15.6    0        +10.0     0        14     did not finish
slice rebuild (T10)     slice     sign-off     +18.7    0        +8.4      n/r      0      4,216 (55.0%)
top-close-3 (T10)       top       closed       -30.4    -68.8    -10.8     0        0      81,412 cells
top-patch-1 (T10)       top       patched      +5.5     0        +0.7      n/r      0      189 cells swapped
top sign-off (T10)      top       sign-off     +6.6     0        -3.2      n/r      0      13,779 (81,412 cells)
top-patch-2 (T10)       top       patched      +5.5     0        +3.7      n/r      0      213 cells swapped
top sign-off (T10p2)    top       sign-off     +6.6     0        -0.9      n/r      0      13,779 (81,412 cells)
top-postroute-1 (T10)   top       repaired     -17.5    -34.6    +8.0      137      n/a    stopped in detailed route
top-patch-3 (T10)       top       patched      +5.5     0        +3.7      n/r      0      246 cells swapped
top slack (T10p3)       top       sign-off     +6.6     0        -0.9      n/r      n/a    ``--only slack``
slice rebuild (T11)     slice     sign-off     +18.7    0        +8.4      n/r      0      4,216 (55.0%)
top-place-9 (T11)       top       placement    -16.6    -16.6    +34.7     not run  n/a    12,258 (75.2%)
top-cts-7 (T11)         top       clock tree   -12.8    -26.7    +9.9      not run  n/a    1,645 hold buffers
top-grt-5 (T11)         top       global route +0.9     0        +8.4      0        n/a    79,130 cells
top-close-4 (T11)       top       repaired     +15.1    0        +5.8      354      n/a    GRT-0116, stopped
top-close-5 (T11)       top       repaired     +15.1    0        +2.7      11       n/a    GRT-0116, stopped
top-close-6 (T11)       top       routed       -74.7    -516.5   -13.7     11       0      2,401 cells changed
top-patch-4 (T11)       top       patched      +9.7     0        -2.1      n/r      0      332 cells swapped
top sign-off (T11)      top       sign-off     +1.0     0        -3.4      n/r      0      13,795 (81,448 cells)
top-cts-8 (T12)         top       clock tree   -12.8    -26.7    +9.9      not run  n/a    1,645 hold buffers
top-grt-6 (T12)         top       global route +0.4     0        +8.7      0        n/a    80,380 cells
top-grt-7 (F1)          top       global route -17.4    -73.4    +9.7      0        n/a    density 45%
top-grt-8 (F2)          top       global route -17.1    -80.8    +1.4      0        n/a    density 40%
top-place-10 (F3)       top       placement    n/a      n/a      n/a       not run  n/a    DPL-0036, stopped
top-grt-9 (F4)          top       global route -0.1     -0.1     +9.1      0        n/a    padding 1 site
top-grt-10 (F5)         top       global route -83.7    n/r      -44.4     n/r      n/a    before repair, stopped
slice-close-2 (S10)     slice     closed       +18.9    0        +9.0      n/r      0      24,726 cells placed
top-place-11 (T13)      top       placement    -2.0     -9.4     +34.9     not run  n/a    13,996 (76.3%)
top-cts-9 (T13)         top       clock tree   -45.0    -2703.6  +9.5      not run  n/a    6,619 hold buffers
slice sign-off (S10)    slice     sign-off     +20.0    0        +4.2      n/r      0      4,284 (goals failed)
slice-close-3 (S11)     slice     closed       +24.5    0        +8.1      n/r      0      die 13,121 um2
slice sign-off (S11)    slice     sign-off     +12.2    0        +6.9      n/r      0      4,296
top-place-12 (T14)      top       placement    -10.3    -165.4   +34.8     not run  n/a    14,074 (76.4%)
slice ECO sign-off (E2) slice     ECO sign-off -5.6     -6.6     +2.5      n/r      0      swaps aimed at 3 ps
slice ECO sign-off (E3) slice     ECO sign-off +9.6     0        +2.5      n/r      0      4,417 (839 changed)
top-cts-10 (T14)        top       clock tree   -50.9    -5647.7  +9.9      not run  n/a    6,246 hold buffers
top-grt-11 (T14)        top       global route -44.0    -1707.5  +10.0     GRT-0116 n/a    11 extra passes, stopped
top-grt-12 (T14)        top       global route -44.0    -1799.1  +10.0     0        n/a    route stage, 48 min
top-close-7 (T14)       top       repaired     -36.9    -1264.6  +10.0     0        n/a    144 hold buffers
top-close-8 (T14)       top       routed       -89.0    -11126.9 -0.4      n/r      0      2 h 43 min detailed route
top-patch-5 (T14)       top       patched      -72.6    -7817.1  +6.1      n/r      0      330 cells swapped
top sign-off (T14)      top       sign-off     -72.6    n/r      met       n/r      0      80 slow pins, removal -15.8
top-place-13 (T15)      top       placement    -15.7    -42.9    +34.5     not run  n/a    dispatch change
top-cts-11 (T15)        top       clock tree   -51.9    -3680.0  +10.0     not run  n/a    6,374 hold buffers
top-grt-13 (T15)        top       global route -24.7    -468.3   +8.9      0        n/a    route stage, 34 min
top-place-14 (T16)      top       placement    -32.0    -435.1   +34.7     not run  n/a    tree stopped
top-place-15 (T17)      top       placement    -11.9    -18.9    +34.8     not run  n/a    column select change
top-cts-12 (T17)        top       clock tree   -17.5    -99.8    +9.8      not run  n/a    6,599 hold buffers
top-grt-14 (T17)        top       global route -108.6   -18329.8 +5.9      0        n/a    24 extra passes
top-place-16 (T18)      top       placement    -3.7     -16.0    +34.7     not run  n/a    registered lane entry
top-cts-13 (T18)        top       clock tree   -88.6    -351.2   n/r       not run  n/a    merged reset, stopped
top-place-17 (T19)      top       placement    -24.8    -24.8    n/r       not run  n/a    a scan output port
top-cts-14 (T19)        top       clock tree   -28.5    -69.3    +10.0     not run  n/a    place gates, stopped
top-place-18 (T20)      top       placement    +3.0     0        +34.8     not run  n/a    78,958 cells
top-cts-15 (T20)        top       clock tree   -78.0    -181.3   +10.0     not run  n/a    6,195 hold buffers
top-place-19 (T21)      top       placement    -2.1     -6.7     +34.9     not run  n/a    north strip
top-cts-16 (T21)        top       clock tree   -1.2     -4.3     +9.7      not run  n/a    7,228 hold buffers
top-grt-15 (T21)        top       global route -24.5    n/r      +3.0      0        n/a    9 extra passes, unrepaired
top-grt-16 (T21)        top       global route -25.9    -193.6   +10.0     0        n/a    route stage, 30 min
slice-place-5 (S22)     slice     placement    +95.5    0        +16.6     not run  n/a    24,855 cells (52.4%)
slice-route-5 (S22)     slice     routed       +12.1    0        -0.8      n/r      0      result credits 10
slice-close-4 (S22)     slice     closed       +14.5    0        +7.1      n/r      0      383 cells changed
top-place-20 (T22)      top       placement    -75.7    -1711.2  +34.8     not run  n/a    105,387 cells, stopped
top-place-21 (T23)      top       placement    -44.6    -720.5   +34.7     not run  n/a    105,271 cells
top-cts-17 (T23)        top       clock tree   -167.4   n/r      n/r       not run  n/a    unrepaired, stopped
slice-place-6 (S23)     slice     placement    -43.2    -357.7   +15.4     not run  n/a    derived budgets
slice-cts-5 (S23)       slice     clock tree   -210.8   -2169.3  +4.0      not run  n/a    entry gates, stopped
slice-place-7 (S24)     slice     placement    -32.1    -75.4    n/r       not run  n/a    entry gates fixed
slice-cts-6 (S24)       slice     clock tree   -64.4    -279.3   +0.8      not run  n/a    request count, stopped
slice-place-8 (S25)     slice     placement    -29.1    -98.3    n/r       not run  n/a    count select, stopped
slice-place-9 (S26)     slice     placement    +0.2     0        +16.8     not run  n/a    registered req_valid
slice-cts-7 (S26)       slice     clock tree   +0.7     0        +4.5      not run  n/a    derived budgets
slice-grt-1 (S26)       slice     global route -1.1     -5.5     -17.7     n/r      n/a    route stage
slice-route-6 (S26)     slice     detailed     n/r      n/r      n/r       n/r      570    stopped, 3rd DR pass
top-place-22 (T24)      top       placement    -249.7   -9376.8  +34.7     not run  n/a    104,454 cells, stopped
top-place-23 (T25)      top       placement    -5.2     -49.4    +34.7     not run  n/a    102,762 cells, channels blocked
top-cts-18 (T25)        top       clock tree   -15.5    -229.4   +9.7      not run  n/a    3,065 hold buffers
top-grt-17 (T25)        top       global route n/r      n/r      n/r       n/r      n/a    22 extra passes, stopped
slice-route-7 (S26)     slice     routed       -2.7     -2.7     -11.2     n/r      0      final stage
slice-close-5 (S26)     slice     closed       +0.9     0        -9.0      n/r      0      14 delay cells
slice sign-off (S26)    slice     sign-off     -0.2     -0.2     -9.5      n/r      n/r    slack failed, see record
slice-eco-3 (S26 ECO)   slice     ECO repair   -28.0    -561.3   -2.7      n/r      799    71 delay cells, stopped
slice-close-6 (S26)     slice     closed       -0.7     -0.7     -2.1      n/r      0      graded cells, scan free
slice sign-off (S26)    slice     sign-off     -48.0    n/r      -2.5      n/r      0      scan_in[0] setup
slice-eco-4 (S26 ECO)   slice     ECO repair   -49.3    -707.2   -1.4      n/r      599    stopped, base replaced
slice-close-7 (S26)     slice     closed       -8.7     -8.7     -2.4      n/r      0      graded cells, 22
slice sign-off (S26)    slice     sign-off     -7.3     n/r      -3.8      n/r      0      slack open, see record
top-grt-18 (T25)        top       global route n/r      n/r      n/r       57,575   n/a    no extra passes, map only
top-place-24 (T26)      top       placement    n/r      n/r      n/r       not run  n/a    west end region, GPL-0301
top-place-25 (T27)      top       placement    -2.9     -7.2     +34.6     33,337   n/a    column order, 102,317 cells
top-place-26 (T28)      top       placement    -2.0     -2.0     +34.7     18,518   n/a    kept column partials
top-cts-19 (T28)        top       clock tree   -2.5     -2.7     +9.5      not run  n/a    8,359 hold buffers
top-grt-19 (T28)        top       global route n/r      n/r      n/r       n/r      n/a    30 extra passes, stopped
slice-cts-8 (S27)       slice     clock tree   +1.6     0        -1.2      not run  n/a    gated branches balanced
slice-route-8 (S27)     slice     routed       -4.1     -18.0    -7.7      n/r      0      final stage
slice-close-8 (S27)     slice     closed       -9.9     -11.9    -1.1      n/r      0      1 delay cell
top-place-27 (T29)      top       placement    -33.7    -37.5    +34.7     59       n/a    west strip kept free
top-cts-20 (T29)        top       clock tree   -37.7    -112.7   +9.4      not run  n/a    6,581 hold buffers
top-cts-21 (T30)        top       clock tree   -40.4    -49.6    +9.6      not run  n/a    strays moved first
top-grt-20 (T30)        top       global route -30.1    -541.8   +10.0     0        n/a    9 extra passes, M2 0.3
slice-route-9 (S28)     slice     routed       -4.7     -12.4    -9.0      n/r      0      chains start ungated
slice-close-9 (S28)     slice     closed       -6.6     -61.1    +8.5      n/r      0      39 delay cells
top-place-28 (T31)      top       placement    +0.7     0        +34.9     not run  n/a    on S28's abstract
slice-place-10 (S30)    slice     placement    +0.2     0        +16.8     not run  n/a    new machine
slice-cts-9 (S30)       slice     clock tree   +1.6     0        -1.2      not run  n/a    parasitics first
slice-route-10 (S30)    slice     routed       +6.7     0        -13.9     n/r      0      final stage
slice-close-10 (S30)    slice     closed       -11.1    -75.9    -0.6      n/r      0      225 delay cells
slice sign-off (S30)    slice     sign-off     -6.5     -9.2     -0.2      n/r      n/r    timing only, no GDS
top-place-29 (T32)      top       placement    -0.3     -0.3     +34.7     not run  n/a    102,238 cells
top-cts-22 (T32)        top       clock tree   -3.0     -6.2     +10.0     not run  n/a    6,666 hold buffers
top-grt-21 (T32)        top       global route -39.1    -1871.1  +10.0     0        n/a    12 extra passes
slice-place-11 (S31)    slice     placement    +38.0    0        +15.4     not run  n/a    budgets of T32
slice-cts-10 (S31)      slice     clock tree   +0.4     0        +9.9      not run  n/a    3,884 (52.4%) placed
slice-route-11 (S31)    slice     routed       +21.0    0        +5.9      n/r      0      final stage
slice-close-11 (S31)    slice     closed       +27.2    0        +7.9      n/r      0      no delay cell
top-close-9 (T32)       top       repaired     +15.1    0        +10.0     0        n/a    killed in detailed route
slice sign-off (S31)    slice     sign-off     +25.4    0        +8.3      n/r      0      SIGNOFF PASS, 29 checks
slice-eco-5 (E4)        slice     ECO          +15.5    0        +3.6      n/r      0      972 changed (3.31%)
slice ECO sign-off (E4) slice     ECO sign-off +12.9    0        +3.6      n/r      0      8 pins over 100 ps
======================= ========= ============ ======== ======== ========= ======== ====== ====================

Hold is read at placement with ideal clocks and is only indicative.

The overflow of top-grt-18 (T25), T27 and T28 is the total of a global
route with no extra congestion passes, which maps where the route stage's
passes would start. T29's is that of a global route of its placement after
five extra passes (not part of the flow). T30's global route row is the
route stage's, after its repairs.

Stage times of recent runs, from their logs and stamps, on a machine
shared with other runs (4 threads a stage, 8 for the slice's detailed
routes and ECO):

=============================== ================
step                            time
=============================== ================
slice floorplan and placement   3 min
slice tree                      4 min
slice route and final (S11)     27 min
slice closing step (S11)        26 min
slice views, GDS, hand-off      3 min
slice sign-off run              22 min
slice ECO stage (E3)            28 min
slice ECO sign-off run          24 min
top placement (T14)             13 min
top tree (T14)                  42 min
top global route (T14)          11 min with 6 min of pin access
top timing repair on it (T14)   about 85 min, stopped at -44.0 ps
top tree, rerun (T14)           42 min
top route stage (T14)           48 min
top closing step (T14)          3 h 34 min, 2 h 43 min of it in detailed route
top patch (T14)                 56 min, about 50 in the slow transition step
top patch, one search a driver  33.6 min on T14's closed layout, same netlist
top sign-off run (T14)          63 min, beside other runs
top synth and floorplan (T15)   3 min
top placement (T15)             18 min
top tree (T15)                  32 min
top route stage (T15)           34 min
top placement (T17)             11 min
top tree (T17)                  36 min
top route stage (T17)           61 min, 24 extra passes
top placement (T18)             17 min
top tree (T18)                  22 min
top placement (T19)             20 min
top tree (T19)                  21 min
top placement (T20)             20 min
top tree (T20)                  24 min
top placement (T21)             20 min
top tree (T21)                  20 min
top route stage (T21)           30 min, 9 extra passes
slice to closed layout (S22)    2 h 02 min, beside other runs
top synth and placement (T22)   45 min, beside the slice
top synth and placement (T23)   56 min, beside the slice
top tree (T23)                  stopped after 57 min in setup repair
slice synth to tree (S26)       7 min
slice route stage (S26)         15 min
top floorplan and place (T25)   27 min, beside the slice
top tree (T25)                  53 min, beside the slice
top route stage (T25)           stopped after 1 h 45 min (18 min pin access, 22 extra passes)
slice final stage (S26)         57 min, beside the top
slice closing step (S26)        44 min, beside a top global route
top global route map (T25)      2 min, no extra passes (CUGR: 2 min)
top synth and placement (T27)   about 30 min, beside the slice
top synth and placement (T28)   41 min, beside the slice and its sign-off
top tree (T28)                  36 min, beside the slice
slice closing step (S26)        about 55 min, beside the top
slice sign-off run (S26)        about 45 min with -j 3, beside the top
top route stage (T28)           stopped after 1 h 46 min (20 min pin access, 30 extra passes)
slice route stage (S27)         15 min
slice final stage (S27)         55 min, beside the top
slice closing step (S27)        54 min, beside the top
top floorplan and place (T29)   36 min, beside the slice
top tree (T29)                  35 min, beside the slice
top route stage (T30)           about 70 min (20 min pin access, 8 min global route, 9 extra passes)
slice final stage (S28)         65 min, beside the top
slice closing step (S28)        65 min, beside the top
slice synth to place (S30)      5 min, new machine
slice tree and route (S30)      8 min
slice final stage (S30)         33 min, beside the top
slice closing step (S30)        32 min, beside the top
slice sign-off run (S30)        47 min with -j 4, beside the top
top synth and floorplan (T32)   4 min
top placement (T32)             26 min, beside the slice
top tree (T32)                  18 min, beside the slice
top route stage (T32)           70 min (14 min global route, 12 extra passes)
slice synth to route (S31)      10 min, beside the top's closing step
slice final stage (S31)         32 min, beside the top's closing step
slice closing step (S31)        34 min, beside the top's closing step
slice sign-off runs (S31)       42 and 33 min with -j 4 and -j 3, beside the top
slice ECO stage (E4)            57 min, beside the top and a sign-off run
slice ECO sign-off run (E4)     31 min with -j 4, beside the top
top closing step (T32)          repair about 45 min, killed (out of memory) about 1 h 20 min into detailed route
=============================== ================


Run S10's sign-off failed only its outline goal (13,182 against 13,125 um2)
and its record, since the seven-entry input buffer had widened the core by
eight sites. Run S11 holds the core to the locked outline (92.016 um wide)
and gave SIGNOFF PASS with 28 checks, recorded with ``--record`` with the scripts
of commit 3d8493e. Run T14 is the top of commit 586e109 on S11: two sites of padding,
and critical nets with resistance-aware layers in every global route of the
top (see ``top-floorplan.rst``). Its first tree stage stopped with signal 11
in a slew repair added after the scan order, which was then taken out again.
Its first route stage was killed by the kernel when it reached 20.7 GB
beside a CI run. The second routed globally in 11 extra passes and 10 min
46 s with no overflow, and read -52.6 ps and +3.6 ps before repair. Slew
repair added 386 buffers, timing repair took setup to -44.0 ps (87
endpoints, TNS -1,707.5 ps, all lane inputs into the dispatch's rank
registers), and hold repair added 127 buffers. The incremental global
route after them then stopped with GRT-0116. The route stage now leaves up
to 50 cells over capacity after its repairs to the closing step, which
routes every net again, as the closing step itself does before detailed
routing.

The rerun of T14's tree gave the same database as the first (-50.9 ps, same
size to the byte), and its route stage then finished in 48 minutes with no
cell over capacity: -52.6 ps before repair, -44.0 ps (TNS -1,799.1 ps) and
+10.0 ps after it. The 20 worst paths in its report all run inside the
dispatch decision, from ``u_req_xbar.rank_live`` and ``rank_slot_open`` to
``rank_slot_open``, a loop of one cycle through the four ranks' choices, the
grants, the slices taken and the slices open to each rank next. Its data path
is 24 cells and about 910 ps at SS, five of them buffers. The closing step's
repair on its own global route reached -36.9 ps with 144 hold buffers, and
its detailed route took 2 h 43 min on 12 threads with 52,366, 13,103 and
10,876 violations after the first three passes and none after the last. The
extracted layout reads::

    closed layout: setup WNS -89.0 ps, TNS -11126.9 ps (slow), hold WNS -0.4 ps (fast)
    closed layout: 0 routing violations

The same decision loop holds the worst 20 paths, now 959 ps of data path
against about 870 ps, so detailed routing cost this loop 52 ps more than the
global route's estimate. The threshold voltage patch's three rounds of swaps
(226 cells one flavour faster on setup paths, 104 one slower on hold paths)
left::

    round 3: setup WNS -72.6 ps, TNS -7817.1 ps (slow), hold WNS 6.1 ps (fast)

Its capture clock step swapped nothing, and its slew step (145 drivers) was
still running at the end of this record, so the patched layout's final line,
its GDS and its sign-off run are not recorded here. T14 cannot close setup.
The loop's registers launch and capture each other, so no clock skew helps
it, and it needs a shallower form of the decision in the RTL, proved
equivalent to this one, before the next full top run.
Run S9c and the top up to its global route were rebuilt from an empty build
folder on a new machine as run T9. The slice's stages, its own checks and its
sign-off run gave S9c's figures again (``runs/signoff.csv`` unchanged), and
the top's placement, tree and global route gave T8's. T9 differs from T8 from
the closing step on, whose hold margin at the top fell from 25 to 10 ps:
hold repair on the global route took 74 buffers (T8: 4,745) to reach
+10.0 ps, and 318 cells were new or resized (T8: 7,836). Its detailed route
went 46,009, 8,896, 7,524, 356, 31, 15, 14 and 14 violations in about 2 h 55 min
on 12 threads and was still running when this table was written, so the
row's DRC figure is the router's count at that pass and T9 has no closed
layout yet. The
top's sign-off hold figure of T7 is the shift-mode removal check at FF, and
its TNS was not read (52 setup endpoints miss by 438 ps in all). The slice
sign-off run of S9c is the first to give SIGNOFF PASS. Run T8 is the top
with the two RTL changes and the synthesis step that keeps register names,
from synthesis on. Its closing step started from the global route (top-grt-3)
and routed the whole top in 2 h 50 min on 12 threads, and the closed figures
are the flow's on its own extraction. The
clock tree of T6 was built outside the stage runner, on the T6 placement and
the slice views of S8, to judge the scan order before the stage ran. The top's
utilization counts the eight slices as macros. Records of the runs that
decided something are in ``slice-place.rst``, ``top-place.rst``,
``slice-route.rst``, ``top-cts.rst`` and ``top-route.rst``. The slice's global-route figures
(S6) are those of its last global route before the stop, and the sign-off
hold figure is the shift mode's (functional hold is +6.2 ps at FF). Run T3b
is the flow of T3 on the RTL without the unused request, result and walk
bits. The global router wrote no congestion
report and printed no overflow figure in these runs (marked n/r); detailed
routing of the slice converged to no violation.

Run T10 rebuilt both levels from an empty build folder on a new machine.
The slice repeated S9c (its routed layout at +20.9 ps and +6.2 ps, its
closed layout at +20.4 ps and +9.1 ps, and ``signoff run
signoff/srpe_slice.toml`` gave SIGNOFF PASS with 27 checks, setup +18.7 ps
and hold +8.4 ps). The top repeated T9 up to its repair, and its closing
step finished this time: detailed routing went 46,009, 8,896, 7,524, 356,
31, 15, 14, 14 and 0 violations in about 2 h 55 min on 12 threads, and the
flow's extraction of the closed layout read::

    closed layout: setup WNS -30.4 ps, TNS -68.8 ps (slow), hold WNS -10.8 ps (fast)
    closed layout: 0 routing violations

with 131 pins over the slew limit at SS (worst 183.2 ps). The threshold
voltage patch on that layout then read::

    round 1: 20 setup paths under margin, 14 cells swapped
    round 1: 194 hold paths under margin, 120 cells swapped
    round 3: setup WNS 5.4 ps, TNS 0.0 ps (slow), hold WNS 0.7 ps (fast)

and stopped in its slow-transition step on a port object ("port objects do
not have a is_port property", then STA-0100 from ``get_nets -of_objects`` on
a port). With the port reached through its net's name, the stage ran to the
end (row top-patch-1), and the GDS followed. ``make -j3 signoff`` on that
build folder then gave the slice SIGNOFF PASS and the top its first met setup
at sign-off (+6.6 ps), with hold -3.2 ps at FF on 15 endpoints; the record is
in ``top-signoff.rst``. The top's patched cell area in the last row is the
cell checks' figure.

Row top-patch-2 is the patch with its capture clock step, run on the same
closed layout of T10. The step swapped 26 clock drivers (leaf buffers, the
buffers above them, and four clock gates from RVT to LVT) one flavour faster, and the
flow's worst hold rose from +0.7 to +3.7 ps. Its sign-off run (T10p2) is in
``top-signoff.rst``.

Row top-patch-3 is the patch of this commit (capture margin 8 ps, with the
endpoint read again before each capture swap) on T10's closed layout,
written beside the committed patch as ``patch_t10b``. The capture step
swapped 59 clock drivers (T10p2: 26) and left the flow's worst hold at
+3.7 ps. Sign-off's slack check on it (``-D layout=patch_t10b --only
slack``) read the same miss as T10p2, -0.9 ps at FF from
``u_slice_1/scan_out[1]`` into ``g_port[3].u_tp_port.out_stage[77]``'s scan
input. Its report shows why the capture swaps cannot reach it: the
register's clock arrives through the last 24 ps of wire of a leaf net whose
pins see 73.5 ps of slew at FF. Its driver,
``clkbuf_3_5_0_g_port[3].u_tp_port.out_clk``, is one of the seven whose
register pins the post-route trial found over 60 ps at SS on the extracted
wires. The closing step of T11 splits or upsizes such leaf nets.

Row top-postroute-1 is a post-route repair on T10's closed and extracted
layout, with detailed routing of only the changed nets. Its figures are the
flow's after repair on the extracted wires, before routing, and its overflow
is that of the global route of the 2,067 changed nets around the kept
wires. Its detailed route walked the whole top in each pass and was stopped
early in the first; the record, with the IR finding of T10 and the closing
step's new targets, is in ``top-ir-and-repair.rst``.

Run T11 is the top with the straps that reach the first spine row and the
closing step's new targets. ``make -j3 signoff`` started it from an empty
build folder on commit 79a55ac and was stopped at the top's tree, once the
new straps were committed (16bbe43). Started again, it found the slice's
stages current, since their inputs had not changed, and rebuilt the top from
its floorplan. The closing step's settings (a79d8a8) were taken into the
same checkout during the top's global route, before the closing step began.
Its inputs up to the global route differ from T10's only by the power grid. The
slice's closed DEF and netlist came out byte for byte as in T10, and its
sign-off run gave SIGNOFF PASS again (27 checks; the lock check had no
locked limits to compare in that scratch checkout).

T11's closing step stopped in its global route. Its edits and repair read::

    clock and reset edits: setup WNS -35.0 ps, TNS -481.5 ps (slow), hold WNS -49.3 ps (fast)
    [INFO RSZ-0038] Inserted 281 buffers in 189 nets.
    [INFO RSZ-0046] Found 4770 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1341 hold buffers.
    repaired: setup WNS 15.1 ps, TNS 0.0 ps (slow), hold WNS 5.8 ps (fast)

The gated branches had been delayed onto the registers' mean. The walk
return input bank (``u_walk_port.u_input_gate``, 51.6 ps early) took three
BUFx4, and its input paths, whose minimum input delay is 20 ps, then missed
hold by up to 66.0 ps (``u_walk_port.input_data[81]``). Legalization moved
3,970 cells and added 2% of wire length, and the global route ended after
100 congestion passes with GRT-0116, 2 h 18 min after the repair session
began. Every one of its 354 overflowed cells (one track each, horizontal)
lies at the east edge, x 420 to 440 um and y 180 to 230 um, among the walk
return and host input nets. The step now delays a branch only to within
25 ps of the mean (two BUFx4 for that bank), and T11's closing step was
started again on that change. The second try read::

    clock and reset edits: setup WNS -23.6 ps, TNS -64.6 ps (slow), hold WNS -21.5 ps (fast)
    [INFO RSZ-0038] Inserted 271 buffers in 185 nets.
    [INFO RSZ-0032] Inserted 134 hold buffers.
    repaired: setup WNS 15.1 ps, TNS 0.0 ps (slow), hold WNS 2.7 ps (fast)

and its global route again ended with GRT-0116 after about 20 minutes, now
with 11 cells one track over capacity (9 horizontal, 2 vertical), all at the
east edge between y = 200 and 230 um. The step now lets the detailed router
take up to 50 such cells and stops above that.

The third try, on commit 1b5d27a in the same build folder, repeated the
second's edits and repair exactly, and its global route ended with the same
11 cells over capacity, which the step passed on::

    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    global route: 11 cells over capacity, at most 50 allowed
    [INFO DRT-0267] cpu time = 24:00:14, elapsed time = 02:48:55, memory = 19698.62 (MB), peak = 24958.15 (MB)
    closed layout: setup WNS -74.7 ps, TNS -516.5 ps (slow), hold WNS -13.7 ps (fast)
    closed layout: 0 routing violations

The detailed router cleared the overflow with the rest (46,009 violations
in T10's first pass, 45,417 here, none after the last). On the extracted
wires the worst setup path runs from ``u_res_xbar.offer_valid[0]`` to
``g_port[0].u_tp_port.out_stage[22]``. Most of its loss is one routed net:
``place32595`` (BUFx6f, fanout 12, 31.0 fF) reaches ``_55726_/A2`` through
78.5 ps of wire with a 237.0 ps edge, and the OA21x2 then takes 106.1 ps.
The closing step's slew repair runs on the global route's estimate, before
this wire was routed. T10's closed layout read -30.4 ps,
-68.8 ps and -10.8 ps.

The patch (row top-patch-4) swapped 332 cells to another threshold voltage
flavour: 186 in three rounds on setup and hold paths, 77 capture clock
drivers and 69 drivers of slow transitions. Its three rounds took setup
from -74.7 to -6.3 ps, and the capture clock and slew swaps brought it to
+9.7 ps, with hold at -2.1 ps at FF::

    round 3: setup WNS -6.3 ps, TNS -6.3 ps (slow), hold WNS -7.9 ps (fast)
    capture clocks: 78 drivers tried, 77 swapped
    capture clocks: setup WNS 0.8 ps, TNS 0.0 ps (slow), hold WNS -2.1 ps (fast)
    slow transitions: 69 drivers
    patched layout: setup WNS 9.7 ps, TNS 0.0 ps (slow), hold WNS -2.1 ps (fast)

``make -j3 signoff`` then ran both sign-off runs and the own checks on
T11. The slice gave SIGNOFF PASS (27 checks). The top passed 24 checks,
among them equivalence, crossings, LVS, DRC, routing, power and the
constraint checks, and read::

    PASS  ir           2 of 2 items passed
    fail hold/func/FF: -0.003437 ns (at least 0), u_res_xbar.offer_port[0][1]$_DFF_P_/QN to g_port[2].u_tp_port.out_stage[28]$_DFF_P_/SI; 1 of 44705 endpoints miss
    fail slew/func/SS: 282 pins over; worst place39732/A 0.3388 ns (at most 0.15)
    fail port_skew/func/SS/core_clk: 0.050876 ns (at most 0.04705), u_walk_port.credit_in$_SDFF_PN0_/CLK at 0.4991, mean 0.55; 2 of 4318 port registers over
    fail slew/func/TT: 82.626 ps (at most 60), u_srp_cmd.pair_sum[16]$_DFF_P_/CLK; 9 of 20668 pins over
    fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
    SIGNOFF FAIL srpe (not signed off): 24 passed; failed: ir; open: mutants, slack, clocks, electrical

Setup met at SS (+1.0 ps), and IR drop read 1.22% on VDD and 1.17% on VSS
(T10: 2.04%), so the straps that reach the first spine row cured it; the
``ir`` check failed only because the pending row for it no longer had
anything to cover, and the row is removed. Port skew fell from 199
registers over to 2. Signal slews got worse (282 pins over at SS, T10: 66):
the closing step repairs them on the global route's estimate, and routed
nets such as the one on the closed layout's worst path come out slower.

Of the own checks, cell checks failed on the engine's size (309,696 cells)
and the clock report on register skew (104.2 ps at SS, limit 94.1 ps).
The scan shift stopped in elaboration, because the patch had swapped clock
gates to the ICGx1 L flavour, for which the simulation had no model. With
models for all three flavours (the next commit), the same netlists shift
all 17 chains (65,871 bits) correctly. Flat timing read setup -25.6 ps at
SS, from ``u_req_xbar.g_bus[3].stored[85]`` into ``u_slice_3``'s input
buffer, a slice input path of the kind that T12's views address, and hold
-11.8 ps at FF (-27.3 ps in shift) on input ports.

Run T12 is T11's top built on slice views that are timed at a 90 ps input
slew and limit each slice data pin to it (commit c45e893). ``make
top-route`` in the working build folder found the slice's stages current,
wrote the three views again (551 data pins limited in each), and rebuilt the
top from its floorplan. The placed DEF came out byte for byte as T11's, and
the tree's figures were T11's, since no slice pin path was among the tree
step's worst. The global route's repair found 415 slew violations (T11: 134)
and added 733 buffers on 415 nets (T11: 313 on 130). The views are the
only input of the run that differs from T11's. The global route ended with no overflow at
+0.4 ps of setup and +8.7 ps of hold, on 80,380 cells (T11: 79,130). T12
has not yet been closed.

Rows F1 to F5 are the spine placement trials on T12's netlist and tree,
each taken from the floorplan to the global route at 4 threads
(``runs/top-floorplan.rst``). F4's padding is the flow from commit 357ae8b
on. Run S10 is the slice with the 7-entry input buffer of the greedy
dispatch (commit 3b2f2d0), taken from synthesis to its closed layout; its
routed layout read +20.8 ps and +5.2 ps (S9c: +20.9 ps and +6.2 ps), and its
closing step +18.9 ps and +9.0 ps with no routing violation. Run T13 is the
top of that commit: it synthesizes to 65,963 cells (T12: 54,680) and places
at 80,309 with setup -2.0 ps after repair, on the dispatch decision loop
(``u_req_xbar.rank_live[1][3]`` into a reservation pointer). Its spine has
3.9% of bins over 60% at placement (T12: 29.3%).
T13's tree (the top's own tree script) hung every slice within 12.2 ps of
the top's register mean of 502.0 ps at SS after three tree delay buffers,
but its repair left setup at -45.0 ps on lane inputs into the dispatch
decision (``tp0_req_valid`` into ``u_req_xbar.rank_slot_open[3][4]``) and
inserted 6,619 hold buffers (T11: 1,645). Its first global route ended
with no overflow after 42 extra passes, where T12 needed four, and read
-959.7 ps before repair: a scan net from a port 0 result register across
the die to ``u_srp_rsp.opcode[3]`` (1,174 ps of unbuffered wire) and
``res_xbar`` offers into port 1's result queue (-693.5 ps). Its timing
repair was still at -421 ps on 1,370 endpoints after 1,700 passes when this
was written, so the run is not converging there, and the greedy dispatch's
extra cells at the west end, the tree's hold buffers and the scan order
after the new tree are the first things to read in its reports.

