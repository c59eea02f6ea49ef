# Buller-SRPE

Buller-SRPE is the SRP initiator and memory-key translation engine of a dual-port NDR InfiniBand host channel adapter. It turns host requests into SRP_CMD information units, completes SRP_RSP units back to the host, and translates the R_Key and virtual address of every RDMA read and write from four transport lanes into a physical address. Translation runs in eight identical slices (`srpe_slice`, hardened once and placed eight times), each with a 256x128 descriptor SRAM and a two-way translation cache in two 256x64 SRAMs, under one top (`srpe`). The target is ASAP7 at 1.0625 GHz (941 ps) on `core_clk`, with registers on a 100 MHz `apb_pclk`.

![Top of run T30 after its route stage: top cells coloured by unit in the spine, each slice with its three SRAMs](runs/srpe_top_t30_route.png)

The spine's cell utilization per 5 um bin on the same layout is in `runs/srpe_spine_density_t30_route.png`. The last closed top, T14 of earlier RTL, is in `runs/srpe_top.png`.

The design is **not signed off**. The RTL of this commit gives each slice one result offer per port at the west end, with ten receive buffer entries per slice, gathers each port's result from the east column to the west, stops counting a replayed request as a hit, and keeps the management broadcast's four column stages apart (design review, Per-port result offers; `runs/result-path.rst`). The slice's port budgets are now derived from the top's timing at the slice pins (design specification, Spine hop; `doc/slice_pins.csv`). Neither level has been signed off on this RTL and these budgets yet:

- Slice: run S28 (this RTL, derived budgets) balances its gated clock branches in the tree step, starts each scan chain on a flop of the ungated tree, and gives a delay cell to every hold endpoint under the repair margin. Its sign-off run leaves `slack` open: setup -19.2 ps at SS on 494 endpoints (491 of them from the request bus into input buffer entries) and hold -1.8 ps at SS on 5, with hold at FF met. The flow had read -6.6 ps of setup on the same layout because its closing step picked the reference register of the port budgets before it read parasitics, 12.5 ps before the one sign-off takes; the closing step now reads them first. Run again that way on S28's final layout, it saw -20.8 ps of setup and -11.5 ps of hold there and repaired them to -16.8 and -2.6 ps on the global route's estimate with 287 delay cells; its detailed route had not ended when this commit was made. Twenty-seven checks passed, among them lvs, drc, equiv, gatesim, rtl, electrical, ir, bench, coverage and mutants; `record` failed only because `runs/signoff.csv` keeps the figures of S11, the last slice signed off (`runs/slice-budgets.rst`, `signoff/pending`). Against the global route of top run T30 the pin table gives the result bus 138 ps where the committed budgets give 281 ps, so the budgets are to be derived again from the closed top. No ECO revision of this slice has been completed.
- Top: the band of the request crossbar at 160 to 200 um from the west edge lacked a few percent of horizontal tracks, and T28's global route did not converge. With M2 kept at seven tenths of its tracks in global routing and the west strip beside the rows kept free of cells, the route stage of run T30 (this RTL, on slice S27) ended with no overflow after nine extra passes, and its repairs left -30.1 ps of setup at SS in the dispatch ranking loop (TNS -541.8 ps) and +10.0 ps of hold (`runs/result-path.rst`, pictures `runs/srpe_top_t30_route.png` and `runs/srpe_spine_density_t30_route.png`). A branch of T29's tree that came 96 ps late was traced to the tree step and mended. No top of this RTL has been detailed-routed, closed or signed off, and flat timing has not been run on it.
- The last signed layouts are of earlier RTL: slice S11 and its ECO E3 gave SIGNOFF PASS (28 and 29 checks, recorded in `runs/signoff.csv`) against the earlier slice budgets, and the top T14 (first form of the greedy dispatch) passes 24 checks and misses setup by 72.6 ps at SS in its dispatch loop, removal in the shift mode by 15.8 ps, 80 pins over their slew limit and its `rtl` check (`runs/top-signoff.rst`, `signoff/pending`).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| hit results per cycle at the four ports, no two ports on one slice | at least 3.96 | 4.000 | `signoff run signoff/srpe.toml --only ...,bench` on the RTL of this commit, `+test=workload` |
| hit results per cycle at the four ports, keys spread at random | at least 3.96 | 3.985 (model of the dispatch: 3.98, one-pass dispatch before it: 3.26) | same run, `+test=random_keys` |
| the same after one miss, and after one sweep, 20,000 cycles | at least 3.96 | 3.983 after a miss, 3.985 after a sweep (RTL before the per-port result offers: 3.388 and 3.387) | same run, `+test=random_keys_miss` and `+test=random_keys_sweep` |
| hits per cycle per slice | at least 0.99 | 1.000 | same run |
| hit latency, port to port | at most 13 cycles | 12 | same run |
| core setup at 941 ps, slice | met | S28 (this RTL, derived budgets): -19.2 ps at SS on 494 endpoints, the request bus into input buffer entries (S26: -7.3 ps on 1); earlier RTL and budgets: +12.2 ps at SS (S11), +9.6 ps (ECO E3) | slice sign-off runs of S28, S26, S11 and E3 (`runs/slice-budgets.rst`) |
| slice port budgets | from the top's timing at the slice pins, the least per pin group | request bus 138 ps (delay 775 ps), result bus 281 ps, reset 464 ps, management bus 478 ps, walk returns 473 ps; a table from T30's global route (not committed) gives less to three groups, the result bus 138 ps, the request credit 248 ps and the counter pulses 454 ps, and more to the other eleven | `make pin-table` on the placement of T23 with ideal clocks, `scripts/slice_budgets.py`; `doc/slice_pins.csv` |
| core hold, slice | met at SS and FF | S28: -1.8 ps at SS (5 endpoints) in both modes, met at FF (S26: -2.0 ps at FF on 11 endpoints and -3.8 ps at SS on 2); earlier RTL and budgets: +6.9 ps, worst of both modes (S11; ECO E3 with 10 ps uncertainty: +2.5 ps) | slice sign-off runs of S28, S26, S11 and E3 |
| core setup at 941 ps, top | met | T14 (earlier RTL): -72.6 ps at SS, 261 endpoints, the dispatch loop (T11: +1.0 ps before the greedy dispatch) | top sign-off run (T14), `runs/top-signoff.rst` |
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
| top cells | first estimate 17,000; corrected plan about 124,000 closed; locked ceiling 110,000 planned, 165,000 synthesized | 89,046 synthesized, 102,063 placed (T14's RTL: 65,955 synthesized, 93,144 patched) | top synthesis and placement of run T28, `make cell-checks` on T14 |
| engine cells | first estimate about 209,000; corrected plan about 357,000 (within 10%) | 325,744 (patched top of T14 and 8 closed slices, before the per-port result offers) | `make cell-checks` on T14 |
| spine routing | no overflow at global route | T30 (this RTL): none after 9 extra passes, with M2 at seven tenths of its tracks; T28: not converged after 30 extra passes, stopped (T25: after 22); earlier RTL: no overflow after 9 passes (T21; T14: 11) | top route stage (T30, T28, T25, T21), `runs/result-path.rst`, `runs/dispatch-loop.rst` |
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

- RTL, testbench, reference model and Murphi models are complete at full size. Dispatch is the greedy decision in one cycle with a rank order over all 24 orders of the ports, behind a registered lane entry, so a hit takes 12 cycles (design specification, Dispatch and Hit pipeline). Results leave the west end through one offer per port in each slice (design specification, Results). RTL freeze was declared at commit 5f3b4de, and every change since gives its reason in its commit. All twelve bench runs pass, and ten of the twelve model-checking counterexamples are replayed by name.
- With keys spread at random the ports give 3.985 hits per cycle in the bench (`+test=random_keys`, 20,000 cycles), against 3.26 for the one-pass dispatch before it, and 3.983 and 3.985 over 20,000 cycles after one miss and after one sweep (`+test=random_keys_miss`, `+test=random_keys_sweep`). Two and three ports sending everything to one slice share it equally (`+test=slice_share`).
- Mutants: 25 of 30 caught at the top (bar 26) on the RTL of commit d2c92a7, results gathered by column (`signoff run signoff/srpe.toml --only lock,design,bench,coverage,mutants`, 2,289 s), as on the RTL of commit 0988e56 before it. Four survivors change nothing seen at the ports and the bench may not reach inside the design; the fifth is a counter select in the register read (on 0988e56 one that needs a counter past 262,144 events, about 50 s of simulation against 51 s for all runs). The attempts are in `runs/mutants.rst`, and the miss stands in `signoff/pending`.
- The top's tree is built without the slice clock pins, which are then hung on its ungated part with buffers beside each pin until the slice's latest registers meet the top's mean arrival at SS, and the top's scan chains are put in clock-leaf order after the tree (`runs/top-cts.rst`, `runs/top-clock-tree.rst`). The top's closing step starts from its global route and routes the whole top once, and the patch stage then swaps threshold voltage flavours on the extracted closed layout (design specification, Closing step and Patch on the extracted top).
- The slice's ECO stage repairs slews to the 100 ps limit and hold at 10 ps of uncertainty on the closed layout, routes the changed nets again and swaps flavours on the extracted result (`runs/slice-eco.rst`).
- Run times on this machine: slice from synthesis to its closed layout about 1 h 10 min; top from synthesis to the end of its route stage about 1 h 40 min to 2 h, and its closing step about 3.5 h on 12 threads (T14: 3 h 34 min, 2 h 43 min of it in detailed routing), the patch 34 min and its sign-off run about an hour (`runs/runs.rst`).
- Not done yet: the top of this RTL closed, patched and signed off; flat timing of both slice revisions in it with the derived budgets; the pin table written again from the closed top; the removal miss in the shift mode and the slow pins of T14 on a closed layout of this RTL; `make signoff` from a clean checkout in one run within 5 hours; the top's ECO revision and its sign-off; release 1.0.
