# Buller-SRPE

Buller-SRPE is the SRP initiator and memory-key translation engine of a dual-port NDR InfiniBand host channel adapter. It turns host requests into SRP_CMD information units, completes SRP_RSP units back to the host, and translates the R_Key and virtual address of every RDMA read and write from four transport lanes into a physical address. Translation runs in eight identical slices (`srpe_slice`, hardened once and placed eight times), each with a 256x128 descriptor SRAM and a two-way translation cache in two 256x64 SRAMs, under one top (`srpe`). The target is ASAP7 at 1.0625 GHz (941 ps) on `core_clk`, with registers on a 100 MHz `apb_pclk`.

![Patched top of run T10: eight slices in two rows either side of the spine](runs/srpe_patch.png)

The design is **not signed off**. The slice is signed off: after a closing stage on its routed layout (run S9c), `signoff run signoff/srpe_slice.toml` gives SIGNOFF PASS with 27 checks passed, and its GDS and closed views feed the top. The top with the RTL changes that its first sign-off run called for (run T8) is closed, routed with no violation and streamed to GDS. Its full sign-off run passes 22 checks, among them equivalence, crossings, LVS, DRC and levels, and misses setup by 9.0 ps at SS, hold by 20.2 ps at FF, port skew, clock and signal slews and the top's share of IR drop (`runs/top-signoff.rst`). RTL freeze was declared at commit 5f3b4de; the one RTL change since, the registered gate enables, carries its reason in its commit.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| hit results per cycle at the four ports, no two ports on one slice | at least 3.96 | 4.000 | `signoff run signoff/srpe.toml --only ...,bench`, `+test=workload` |
| hits per cycle per slice | at least 0.99 | 1.000 | same run |
| hit latency, port to port | at most 13 cycles | 10 | same run |
| core setup at 941 ps, slice | met | +18.7 ps at SS, routed and extracted | slice sign-off run (S9c), `runs/slice-route.rst` |
| core hold, slice | met at SS and FF | +8.4 ps, worst of both modes | same run |
| core setup at 941 ps, top | met | -9.0 ps at SS, 5 endpoints | top sign-off run (T8), `runs/top-signoff.rst` |
| core hold, top | met at SS and FF | -20.2 ps at FF (33 endpoints, 270 in shift); removal met | same run |
| core setup, flat across the hierarchy | met | -24.6 ps at SS (a column stage into a slice clock gate); hold -29.6 ps at FF | `make flat-timing FLAT_FROM=flow` on T8 with the closed slice |
| max transition | 150 ps (base), 100 ps (ECO) | slice 150 ps met (S9c); top 195 ps, 177 pins over (T8) | sign-off runs |
| slice utilization | 56% | 55.0% closed | `make cell-checks` on S9c |
| SLVT share per level | at most 32% | slice 3.2% (S9c), top 4.1% (closed, T8) | `make cell-checks` |
| hold buffers | under 8% of cell area | slice 5.7% (S9c), top 9.05% (closed, T8; fails) | `make cell-checks` |
| static IR drop | 1.5% per level | slice 0.53% (S9c); top 2.00% on VDD (T8; fails) | sign-off runs |
| slice clock | | 240.5 ps mean insertion, 40.0 ps skew at SS | `make clock-report` on S9c |
| top clock | | 552.1 ps mean insertion, 121.1 ps skew at SS, 81.0 ps at FF (closed, T8) | `make clock-report` on T8 |
| scan shift, every chain | passes | slice 2 chains (S9c), top 17 chains, 65,871 bits (closed, T8) | `make scan-shift` |
| slice cells (estimate) | about 24,000 | 23,870 synthesized, 28,531 closed | `make cell-checks` on S9c |
| top cells (planned size in the limits) | 34,000, synthesis up to 1.5 times | 54,680 synthesized, 88,917 closed (T8) | top sign-off run (T8), `make cell-checks` |
| engine cells | about 209,000 | 317,165 (closed top of T8 and 8 closed slices) | `make cell-checks` |
| spine routing | no overflow at global route | no overflow (628 edges on T4) | top global route (T7), `runs/top-route.rst` |
| testbench coverage | 90% of lines and branches | top 99.6% and 98.4%, slice 99.4% and 98.3% | sign-off coverage check |
| requests per cycle at the four ports, keys spread at random | four | about 3.27 (cycle model of the dispatch rule, not the RTL) | design review, review of later changes |

Every figure names its run. The top's closed figures (T8) come from the flow as it stood at commit 9e8aac4, before the patch stage and the lower closing hold margin that this commit's flow carries; that flow has been run at the top up to its closing step (T9, `runs/runs.rst`), not yet to a closed layout. Open items and their figures are listed in `signoff/pending` and `runs/runs.rst`.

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

Other targets: `make model` (Murphi model checks, about five minutes, outside CI), `make slice-close`, `make top-place`, `make top-close`, `make top-patch`, `make lint`. Each flow stage saves a database under `build/` and reruns only when the content of its inputs changes. The layout pictures are drawn by `scripts/layout_png.py` from a DEF.

## Status

- RTL, testbench, reference model and Murphi models are complete at full size. All twelve bench runs pass, and ten of the twelve model-checking counterexamples are replayed by name. RTL freeze is declared at commit 5f3b4de; later RTL changes need a reason from a report, review or failing test, and the one so far (registered enables for the host request and walk return pin register gates) names the top's sign-off timing report of T7.
- Mutants: 24 of 30 caught at the top (bar 26), whose survivors change nothing seen at the ports within a run; it stands in `signoff/pending`. The slice catches 29 of 30, control mutants 18 of 20, in its sign-off run on S9c.
- The slice is closed and signed off (run S9c): the closing stage met shift-mode hold at every input and the slew limit, and the full sign-off run passed. Scan shift of both chains passes on its closed netlist.
- The top's tree is built without the slice clock pins, which are then hung on its ungated part with buffers beside each pin until the slice's latest registers meet the top's mean arrival at SS. The top's scan chains are put in clock-leaf order after the tree, which cut the hold buffers from 13,976 to 7,995. See `runs/top-cts.rst`.
- The top's global route (run T7) has no overflow, and detailed routing converged to no violation in 3 h 09 min on 8 threads (`runs/top-route.rst`).
- The one-pass dispatch sustains about 3.27 requests per cycle with random keys (cycle model), against four. It is listed in `signoff/pending`.
- The top's first full sign-off run (T7) and its causes, and the closed T8 with its sign-off run, own checks and flat timing, are in `runs/top-signoff.rst`. The top's closing step starts from its global route and routes the whole top once (2 h 50 min on 12 threads for T8). It judged clock slews and repaired on global-route estimates, which extraction overran by 38 ps of setup and 22 ps of hold, and its hold margin pushed the hold buffers to 9.05% of the top's cell area.
- The whole flow was rebuilt from an empty build folder on a new machine (run T9). The slice came out as S9c again, with SIGNOFF PASS and the same figures, and its scan shift, cell checks and clock reports pass. The top repeated T8's placement, tree and global route. Its closing step, now with a 10 ps hold margin, needed 74 hold buffers instead of 4,745, but its detailed route had not finished (14 violations after eight passes) when this was written.
- The top now has a patch stage after its closing step (`flow/patch.tcl`, specification section "Patch on the extracted top"): clock sink drivers sized on extracted slews, slew, setup and hold repair on the extracted wires, and a full detailed route. It ran end to end on the slice's routed layout (`runs/slice-patch.rst`), not yet at the top.
- Not done yet: the top's closed and patched layout (T9) with its sign-off run, closing the top's remaining timing, slew, skew and IR misses, `make signoff` from a clean checkout in one run, and the ECO revision.
