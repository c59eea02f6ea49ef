# Buller-SRPE

Buller-SRPE is the SRP initiator and memory-key translation engine of a dual-port NDR InfiniBand host channel adapter. It turns host requests into SRP_CMD information units, completes SRP_RSP units back to the host, and translates the R_Key and virtual address of every RDMA read and write from four transport lanes into a physical address. Translation runs in eight identical slices (`srpe_slice`, hardened once and placed eight times), each with a 256x128 descriptor SRAM and a two-way translation cache in two 256x64 SRAMs, under one top (`srpe`). The target is ASAP7 at 1.0625 GHz (941 ps) on `core_clk`, with registers on a 100 MHz `apb_pclk`.

![Patched top of run T14: top cells coloured by unit in the spine, each slice with its three SRAMs](runs/srpe_top.png)

The spine's cell utilization per 5 um bin on the same layout is in `runs/srpe_spine_density.png`.

The design is **not signed off**. The slice is signed off in both revisions: its base (run S11, core held to the locked 13,121 um2 outline) gives SIGNOFF PASS with 28 checks from `signoff run signoff/srpe_slice.toml`, and its ECO revision (run E3: 10 ps hold uncertainty, 100 ps slew limit, 2.89% of instances added or moved) gives SIGNOFF PASS with 29 checks from `signoff/srpe_slice_eco.toml`; both are recorded in `runs/signoff.csv`.

The latest signed top is run T14 (greedy dispatch as first built, slice S11): closed, routed with no violation, patched and streamed to GDS. Its sign-off run passes 24 checks, among them hold in both modes, port skew, clock pin slew, IR drop (1.22% on VDD), DRC, LVS, routing, equivalence and gate-level simulation, and its own clock report and cell checks pass (register skew 50.1 ps at SS against 94.1 ps). It misses setup by 72.6 ps at SS in the dispatch decision loop, removal in the shift mode by 15.8 ps, 80 pins over their slew limit and the mutant score (24 of 30), and its `rtl` check was stopped by the kernel for want of memory (`runs/top-signoff.rst`, `signoff/pending`).

The RTL of this commit registers each lane's request beside its pins before the dispatch takes it, with a seventh request place per port and a hit latency of 12 cycles (design specification, Dispatch; reviewed in the design review, Registered lane entry). Runs T15 and T17, on the dispatch with its open bits, credit counts and reservations off the decision loop, lost their worst paths after global routing on the request slice going from the lane pins into the rank registers in the middle of the spine (T17: -108.6 ps at the end of its route stage). Run T18 placed at -3.7 ps with no lane input among its worst paths, and its tree showed two more causes in the RTL, now fixed: synthesis had merged the four column reset registers into one that drove all eight slice reset pins (-88.6 ps; also the cause of T14's slow slice reset pins), and a lane's valid reached its places' clock gates through five gates. Run T19's tree showed a lane's valid still reaching its places' clock gates, whose enables now come from registers alone, and the sign-off `rtl` check's read of the RTL, which the kernel had stopped on T14 for want of memory, was traced to a variable index computed with multiplies and divides in `req_xbar` (over 44.6 GB; 1.6 GB once the index was made constant). Run T20 (this RTL) placed at +3.0 ps, the first top of the greedy dispatch to meet setup at placement, and built its tree at -78.0 ps on two scan hops across the spine that the route stage buffers; its global route was stopped in its 39th congestion pass, with the overflow over slices 0 and 1 where the spine's north edge ran out of horizontal tracks. Run T21 keeps a 5 um strip below those slices free of cells; it placed at -2.1 ps, built its tree at -1.2 ps (TNS -4.3 ps, hold +9.7 ps) and routed globally in 9 extra passes with no overflow, ending its route stage at -25.9 ps (TNS -193.6 ps); its worst paths show that synthesis also merged the four column stages of the management broadcast, which the next run keeps apart. No closing step was run on T21 (`runs/dispatch-loop.rst`). RTL freeze was declared at commit 5f3b4de; every change since carries its reason in its commit.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| hit results per cycle at the four ports, no two ports on one slice | at least 3.96 | 4.000 | `signoff run signoff/srpe.toml --only ...,bench` on the RTL of this commit, `+test=workload` |
| hit results per cycle at the four ports, keys spread at random | at least 3.96 | 3.985 (model of the dispatch: 3.98, one-pass dispatch before it: 3.26) | same run, `+test=random_keys` |
| hits per cycle per slice | at least 0.99 | 1.000 | same run |
| hit latency, port to port | at most 13 cycles | 12 | same run |
| core setup at 941 ps, slice | met | +12.2 ps at SS (ECO E3: +9.6 ps) | slice sign-off runs (S11, E3), `runs/slice-eco.rst` |
| core hold, slice | met at SS and FF | +6.9 ps, worst of both modes (ECO E3 with 10 ps uncertainty: +2.5 ps) | same runs |
| core setup at 941 ps, top | met | -72.6 ps at SS, 261 endpoints, the dispatch loop (T11: +1.0 ps before the greedy dispatch) | top sign-off run (T14), `runs/top-signoff.rst` |
| core hold, top | met at SS and FF | met in both modes; removal in shift -15.8 ps at SS (2 endpoints) | top sign-off run (T14) |
| core setup, flat across the hierarchy | met | -72.6 ps at SS (the top's dispatch loop); functional hold +1.1 ps at FF; shift hold -12.1 ps at SS and -10.9 ps at FF (the top's own removal miss) | `make flat-timing` on the sign-off runs of T14 and slice S11, port budgets from the top's own mean clock arrival |
| max transition | 150 ps (base), 100 ps (ECO) | slice 150 ps met (S11), 100 ps met (E3, worst 98.8 ps at SS); top 219.5 ps, 80 pins over at SS (T14) | sign-off runs |
| slice utilization | 56% | 55.6% closed (S11), 56.5% after the ECO (E3) | `make cell-checks-srpe_slice`, `make eco-cell-checks-srpe_slice` |
| SLVT share per level | at most 32% | slice 2.36% (S11), 2.48% (E3), top 13.92% (patched, T14) | `make cell-checks` |
| hold buffers | under 8% of cell area | slice 5.96% (S11), 5.81% (E3), top 3.05% (patched, T14) | `make cell-checks` |
| static IR drop | 1.5% per level | slice 0.53% (S11); top 1.22% on VDD, 1.17% on VSS (T14) | sign-off runs |
| slice clock | | 240.3 ps mean insertion, 36.9 ps skew at SS (24.5 ps at FF) | `make clock-report` on S11 |
| top clock | | 506.9 ps mean insertion, 50.1 ps skew at SS (limit 94.1 ps), 38.2 ps at FF (patched, T14) | `make clock-report` on T14 |
| scan shift, every chain | passes | slice 2 chains (S11 and E3), top 17 chains, 65,871 bits (patched, T11) | `make scan-shift` |
| slice cells (estimate) | about 24,000 | 24,242 synthesized, 29,075 closed (S11) | `make cell-checks` on S11 |
| top cells | first estimate 17,000; corrected plan about 98,000 closed; locked ceiling 110,000 synthesized | 65,002 synthesized (T14's RTL: 65,955 synthesized, 93,144 patched) | top synthesis of run T20 (this RTL), `make cell-checks` on T14 |
| engine cells | first estimate about 209,000; corrected plan about 328,000 (within 10%) | 325,744 (patched top of T14 and 8 closed slices) | `make cell-checks` on T14 |
| spine routing | no overflow at global route | no overflow after 9 passes (T20 without the north strip: stopped after 39; T14: 11) | top global route (T21), `runs/dispatch-loop.rst` |
| testbench coverage | 90% of lines and branches | top 99.6% and 98.4%, slice 99.4% and 98.3% | sign-off coverage check |

Every figure names its run. The T14 figures come from its stages run one by one in the working build folder with the flow of commit 586e109 (its patch, sign-off run and own checks with the scripts of commit 12e698a). The T11 figures come from the flow of commit 1b5d27a, run by `make -j3 signoff` from an empty build folder in a checkout outside the working tree, where sign-off's lock check had no locked limits to compare; the scan shift figure comes from the same netlists with the clock gate models of the next commit, since the run's own scan shift stopped on a clock gate flavour that the patch had swapped in (`runs/runs.rst`). Open items and their figures are listed in `signoff/pending` and `runs/runs.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `sim/` | simulation models of the two SRAM macros (a write overwrites, read data holds) |
| `tb/` | self-checking top-level testbench, twelve runs |
| `model/` | Python reference model and the two Murphi models |
| `tests/` | reference-model tests, directed cases from model checking, the four-state reset check |
| `flow/` | constraints by level and mode, ORFS synthesis settings, the Tcl stages (floorplan, macros, pins, power grid, scan, placement, clock tree, routing, closing, fill, views) |
| `scripts/` | the stage runner, GDS streaming, floorplan check, scan shift simulation, cell, clock and flat timing checks, layout pictures |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface specification, model checking, design review |
| `runs/` | table of runs, run records and layout pictures |

## Building and testing

Tools needed: the `signoff` command (the project's sign-off), OpenROAD with OpenROAD-flow-scripts and its ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, KLayout, Python 3 with pytest, and Debian's `rumur` for `make model`.

The test command, which CI runs:

    make test

It runs the reference-model tests, the four-state reset simulation, the sign-off command's lock, design, bench, coverage and mutants checks at the top and design, bench and coverage for the slice, the slice flow through placement with its floorplan and scan checks, and the early constraint checks on the placed slice and the synthesized top.

`make -j3 signoff` rebuilds both levels from the checkout through routing and the closing stage (and at the top the patch stage on its extracted closed layout) to GDS and the closed slice's views. It runs the sign-off command on the slice beside the top's closing step, on the top once its GDS is written, and then the project's own checks: `make scan-shift` (a pattern flushed through every scan chain of the closed netlists), `make cell-checks` (SLVT share, hold-buffer area, slice utilization, engine cell count), `make clock-report` (insertion delay and skew per level and corner) and `make flat-timing` (both levels' netlists and the sign-off runs' parasitics linked in sta, both modes, SS and FF). Each part runs even when another fails, its exit status is kept in `build/signoff/status/`, and the target fails if any part did. It takes hours and runs outside CI.

Other targets: `make model` (Murphi model checks, about five minutes, outside CI), `make slice-close`, `make top-place`, `make top-close`, `make top-patch`, `make lint`. Each flow stage saves a database under `build/` and reruns only when the content of its inputs changes. `make top-picture` draws the top's cells by unit and its utilization map (`scripts/top_picture.py` under OpenROAD's Python, which needs NumPy, and `scripts/draw_top_picture.py` under KLayout); the slice pictures are drawn by `scripts/layout_png.py` from a DEF.

## Status

- RTL, testbench, reference model and Murphi models are complete at full size. The dispatch was changed at RTL freeze to the greedy decision in one cycle with a rank order over all 24 orders of the ports (design specification, Dispatch; design review, Plan change at RTL freeze), with the slice's input buffer at 7 entries and a hit latency of 12 cycles. All twelve bench runs pass, and ten of the twelve model-checking counterexamples are replayed by name. RTL freeze is declared at commit 5f3b4de; later RTL changes need a reason from a report, review or failing test, and the one so far (registered enables for the host request and walk return pin register gates) names the top's sign-off timing report of T7.
- Mutants: 24 of 30 caught at the top (bar 26) on the RTL of this commit (`signoff run signoff/srpe.toml --only ...,mutants`, 1,508 s), after a series of first turns on a free slice in the `slice_share` run caught the one survivor that the dispatch change had added. Five survivors change nothing seen at the ports and the bench may not reach inside the design; the sixth needs 262,144 walks, about 50 s of simulation against 40 s for all runs. The attempts are in `runs/mutants.rst`, and the miss stands in `signoff/pending`. The slice passes its mutants check in its sign-off runs (S11, E3).
- The slice is closed and signed off in both revisions (runs S11 and E3). The ECO stage repairs slews to the 100 ps limit and hold at 10 ps of uncertainty on the closed layout, routes the changed nets again and swaps flavours on the extracted result, in one go (`runs/slice-eco.rst`). Scan shift of both chains passes on both netlists.
- The top's tree is built without the slice clock pins, which are then hung on its ungated part with buffers beside each pin until the slice's latest registers meet the top's mean arrival at SS. The top's scan chains are put in clock-leaf order after the tree, which cut the hold buffers from 13,976 to 7,995. See `runs/top-cts.rst`.
- The top's global route (run T7) has no overflow, and detailed routing converged to no violation in 3 h 09 min on 8 threads (`runs/top-route.rst`).
- With keys spread at random the ports give 3.984 hits per cycle in the bench (`+test=random_keys`, 20,000 cycles), against 3.26 for the one-pass dispatch before it. The cycle model shows one weakness of the dispatch and result paths that no bench run covers: with sweeps running and random keys the ports fall to about 3.42 hits per cycle and stay there (design specification, Known limitations). Two and three ports sending everything to one slice share it equally (`+test=slice_share`).
- The top's first full sign-off run (T7) and its causes, the closed T8, and the patched T10 with their sign-off runs, own checks and flat timing, are in `runs/top-signoff.rst`. The top's closing step starts from its global route and routes the whole top once, with a 10 ps hold margin (2 h 55 min on 12 threads for T10). The patch stage that follows (`flow/patch.tcl`, specification section "Patch on the extracted top") swaps threshold voltage flavours on the extracted closed layout, so no cell or wire moves: it took T10 from -30.4 ps of setup and -10.8 ps of hold on the flow's extraction to +5.5 ps and +0.7 ps, and sign-off read +6.6 ps and -3.2 ps. Its capture clock step, which swaps the clock drivers above the last hold paths' registers one flavour faster, then took the flow's hold to +3.7 ps and sign-off's to -0.9 ps on one endpoint (T10p2).
- The whole flow was rebuilt from an empty build folder on a new machine (run T10), and the slice came out as S9c again. Its stages took about 5 h from the empty folder to the top's GDS (the top's detailed route alone 2 h 55 min), and `make -j3 signoff` on that build folder took 73 minutes more for both sign-off runs and the own checks. `make signoff` has not yet run from a clean checkout in one go. Run T11 went from an empty build folder to the end of both sign-off runs by `make -j3 signoff`, started again after a power grid change during its tree and after each of two stops in the top's closing step (`runs/runs.rst`); the top's closing step took 3 h 41 min, its detailed route 2 h 49 min on 12 threads.
- The top's detailed route spends most of its time in the west half of the spine, where cells ended at 55 to 78% of each 20 x 10 um bin while the middle of the spine stayed nearly empty. Placement trials judged at global route (`runs/top-floorplan.rst`) keep the units where the data flow puts them and pad every cell by a site on each side in global placement, which halves the spine's bins over 70%. The top's tree was rebuilt around its clock gates (`runs/top-clock-tree.rst`): register skew at the tree stage fell from 103.8 to 58.5 ps at SS.
- Not done yet: the top closed at setup with the dispatch change (T17's global route detours the lane inputs), the removal miss in the shift mode and the 80 slow pins of T14, flat timing across the hierarchy, `make signoff` from a clean checkout in one run within 5 hours (T14's stages took about 7 h 20 min from placement to the end of its sign-off run, 3 h 34 min of it in the closing step and 56 min in the patch), the top's ECO revision and its sign-off, and release 1.0. T14 met hold, port skew, clock pin slew and register skew on its routed tree, so those classes are closed on the layout of the first greedy dispatch.
