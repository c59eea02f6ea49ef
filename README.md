# Buller-SRPE

Buller-SRPE is the SRP initiator and memory-key translation engine of a dual-port NDR InfiniBand host channel adapter. It turns host requests into SRP_CMD information units, completes SRP_RSP units back to the host, and translates the R_Key and virtual address of every RDMA read and write from four transport lanes into a physical address. Translation runs in eight identical slices (`srpe_slice`, hardened once and placed eight times), each with a 256x128 descriptor SRAM and a two-way translation cache in two 256x64 SRAMs, under one top (`srpe`). The target is ASAP7 at 1.0625 GHz (941 ps) on `core_clk`, with registers on a 100 MHz `apb_pclk`.

![Top of run T32 after its route stage: top cells coloured by unit in the spine, each slice with its three SRAMs](runs/srpe_top_t32_route.png)

The spine's cell utilization per 5 um bin on the same layout is in `runs/srpe_spine_density_t32_route.png`. The last closed top, T14 of earlier RTL, is in `runs/srpe_top.png`.

The design is **not signed off**. The RTL of this commit gives each slice one result offer per port, with ten receive buffer entries per slice along the spine, gathers each port's result from the east column to the west, and stops counting a replayed request as a hit (design review, Per-port result offers; `runs/result-path.rst`). The slice's port budgets are derived from the top's timing at the slice pins, now from the route stage of top run T32 on this RTL (design specification, Spine hop; `doc/slice_pins.csv`). Every flow stage reads parasitics before the constraints, as sign-off does, so the budgets count from the same reference register in the flow and in sign-off.

- Slice: run S31 (this RTL, budgets of T32's route stage) gives **SIGNOFF PASS** with 29 checks: setup +25.4 ps at SS, hold +8.3 ps at FF, 0 DRC, IR drop 0.53% (`runs/slice-budgets.rst`). Its closing step needed no delay cell. The budgets gave the request bus 224 ps (was 138), the scan inputs 217 ps (154) and the result bus 170 ps (281). Its ECO revision is in the table below.
- Top: run T32 (this RTL, on slice S30's views) placed at -0.3 ps, built its tree at -3.0 ps, and its route stage ended with no overflow after 12 extra passes at -39.1 ps of setup at SS (TNS -1,871.1 ps), hold +10.0 ps. The misses are two loops inside the top: result offers of `res_xbar` into the lanes' output stages (-39.1 ps) and the dispatch ranking loop of `req_xbar` (-32.9 ps). Its closing step repaired to +15.1 ps on its own global route, and its detailed route was killed by the kernel for want of memory (27.7 GB) beside a slice ECO run (`runs/result-path.rst`). No top of this RTL has been closed, patched or signed off, and flat timing has not been run on it, so the slice budgets are still to be confirmed on the closed top.
- The last finished top layout is T14, of commit 586e109 (first form of the greedy dispatch): it passes 24 checks and misses setup by 72.6 ps at SS in its dispatch loop, removal in the shift mode by 15.8 ps, 80 pins over their slew limit and its `rtl` check (`runs/top-signoff.rst`, `signoff/pending`). The last finished slice layouts are S31 and its ECO E4 of this commit. E4 passes 28 checks, among them frozen and slack (setup +12.9 ps, hold +3.6 ps at 10 ps uncertainty), and fails `electrical` on 8 pins of one net at 103.1 ps against 100 ps (`runs/slice-eco.rst`).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| hit results per cycle at the four ports, no two ports on one slice | at least 3.96 | 4.000 | `signoff run signoff/srpe.toml --only ...,bench` on the RTL of this commit, `+test=workload` |
| hit results per cycle at the four ports, keys spread at random | at least 3.96 | 3.985 (model of the dispatch: 3.98, one-pass dispatch before it: 3.26) | same run, `+test=random_keys` |
| the same after one miss, and after one sweep, 20,000 cycles | at least 3.96 | 3.983 after a miss, 3.985 after a sweep (RTL before the per-port result offers: 3.388 and 3.387) | same run, `+test=random_keys_miss` and `+test=random_keys_sweep` |
| hits per cycle per slice | at least 0.99 | 1.000 | same run |
| hit latency, port to port | at most 13 cycles | 12 | same run |
| core setup at 941 ps, slice | met | S31 (this RTL, budgets of T32's route stage): +25.4 ps at SS; ECO E4: +12.9 ps | slice sign-off runs of S31 and E4 (`runs/slice-budgets.rst`, `runs/slice-eco.rst`) |
| slice port budgets | from the top's timing at the slice pins, the least per pin group | result bus 170 ps, scan inputs 217 ps, request bus 224 ps (delay 689 ps), walk requests 379 ps, counter pulses 407 ps, walk returns 440 ps, the other groups 288 ps and more; S30 needs no more than the table gives on any pin | `make pin-table PIN_TOP_STAGE=route` on T32 with slice S30, propagated clocks, `scripts/slice_budgets.py`; `doc/slice_pins.csv` |
| core hold, slice | met at SS and FF | S31: +8.3 ps at FF, +14.8 ps at SS, both modes; ECO E4 with 10 ps uncertainty: +3.6 ps at FF | slice sign-off runs of S31 and E4 |
| core setup at 941 ps, top | met | T32 (this RTL) after its route stage: -39.1 ps at SS on the global route's estimate, result offers and the dispatch ranking loop; T14 (earlier RTL), signed: -72.6 ps at SS, 261 endpoints, the dispatch loop | T32 route stage (`runs/result-path.rst`), top sign-off run of T14 (`runs/top-signoff.rst`) |
| core hold, top | met at SS and FF | met in both modes; removal in shift -15.8 ps at SS (2 endpoints) | top sign-off run (T14) |
| core setup, flat across the hierarchy | met | not run on this RTL (no top of it closed); earlier RTL: -72.6 ps at SS (the top's dispatch loop); functional hold +1.1 ps at FF; shift hold -12.1 ps at SS and -10.9 ps at FF (the top's own removal miss) | `make flat-timing` on the sign-off runs of T14 and slice S11, port budgets from the top's own mean clock arrival |
| max transition | 150 ps (base), 100 ps (ECO) | slice 150 ps met (S31); ECO E4: 103.1 ps at SS, 8 pins of one net over 100 ps (E3 of earlier RTL: met, 98.8 ps); top 219.5 ps, 80 pins over at SS (T14) | sign-off runs |
| slice utilization | 56% | 55.75% closed (S31), 56.85% after the ECO (E4) | `make cell-checks-srpe_slice`, `make eco-cell-checks-srpe_slice` |
| SLVT share per level | at most 32% | slice 3.92% (S31), 4.05% (E4), top 13.92% (patched, T14) | `make cell-checks` |
| hold buffers | under 8% of cell area | slice 6.20% (S31), 6.02% (E4), top 3.05% (patched, T14) | `make cell-checks` |
| static IR drop | 1.5% per level | slice 0.53% (S31 and E4); top 1.22% on VDD, 1.17% on VSS (T14) | sign-off runs |
| slice clock | | 240.9 ps mean insertion, 43.0 ps register skew at SS (36.0 ps at FF) | `make clock-report-srpe_slice-slow` and `-fast` on S31 |
| top clock | | 506.9 ps mean insertion, 50.1 ps skew at SS (limit 94.1 ps), 38.2 ps at FF (patched, T14) | `make clock-report` on T14 |
| scan shift, every chain | passes | slice 2 chains, 5,768 bits (S31 and E4), top 17 chains, 65,871 bits (patched, T11) | `make scan-shift` |
| slice cells (estimate) | about 24,000 | 24,322 synthesized, 29,354 closed (S31) | sign-off run of S31 |
| top cells | first estimate 17,000; corrected plan about 124,000 closed; locked ceiling 110,000 planned, 165,000 synthesized | 89,046 synthesized, 102,063 placed (T14's RTL: 65,955 synthesized, 93,144 patched) | top synthesis and placement of run T28, `make cell-checks` on T14 |
| engine cells | first estimate about 209,000; corrected plan about 357,000 (within 10%) | 325,744 (patched top of T14 and 8 closed slices, before the per-port result offers) | `make cell-checks` on T14 |
| spine routing | no overflow at global route | T32 (this RTL): none after 12 extra passes; T30: none after 9, with M2 at seven tenths of its tracks; T28: not converged after 30 extra passes, stopped | top route stage (T32, T30, T28), `runs/result-path.rst` |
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
- Run times on this machine: slice from synthesis to its closed layout about 1 h 10 min (S31: 1 h 16 min beside the top's closing step); top from synthesis to the end of its route stage about 2 h (T32: 2 h 05 min, 6 min of it waiting for the slice views), and its closing step about 3.5 h on 12 threads (T14: 3 h 34 min, 2 h 43 min of it in detailed routing), the patch 34 min and its sign-off run about an hour (`runs/runs.rst`).
- Not done yet: the top of this RTL closed, patched and signed off, with its two loops (result offers into the lanes' output stages, the dispatch ranking loop) met; flat timing of both slice revisions in it; the pin table written again from the closed top; the last 8 slow pins of the slice's ECO E4; the removal miss in the shift mode and the slow pins of T14 on a closed layout of this RTL; `make signoff` from a clean checkout in one run within 5 hours; the top's ECO revision and its sign-off; release 1.0.
