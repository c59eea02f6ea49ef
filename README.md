# Buller-SRPE

Buller-SRPE is the SRP initiator and memory-key translation engine of a dual-port NDR InfiniBand host channel adapter. It turns host requests into SRP_CMD information units, completes SRP_RSP units back to the host, and translates the R_Key and virtual address of every RDMA read and write from four transport lanes into a physical address. Translation runs in eight identical slices (`srpe_slice`, hardened once and placed eight times), each with a 256x128 descriptor SRAM and a two-way translation cache in two 256x64 SRAMs, under one top (`srpe`). The target is ASAP7 at 1.0625 GHz (941 ps) on `core_clk`, with registers on a 100 MHz `apb_pclk`.

![Top level after placement: eight slices in two rows either side of the spine](runs/srpe_place.png)

The design is **not signed off**. This revision has the full RTL, its testbench and models, constraints for both modes, and both levels placed. Clock trees, routing, GDS and the full sign-off run are the next work.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| hit results per cycle at the four ports, no two ports on one slice | at least 3.96 | 4.000 | `signoff run signoff/srpe.toml --only bench`, `+test=workload` |
| hits per cycle per slice | at least 0.99 | 1.000 | same run |
| hit latency, port to port | at most 13 cycles | 10 | same run |
| core setup at 941 ps, slice | met | +102 ps | slice placement (ideal clocks, SS, 5% OCV, 28 ps uncertainty), `runs/slice-place-1.rst` |
| core setup at 941 ps, top | met | +23.5 ps | top placement, same conditions, `runs/top-place-1.rst` |
| core setup, flat across the hierarchy | met | not run | |
| slice utilization | 56% | 52.6% at placement | slice placement |
| slice cells (estimate) | about 24,000 | 24,397 placed, `WALKS` = 8 | slice placement |
| top cells (planned size in the limits) | 34,000, synthesis up to 1.5 times | 55,296 synthesized, 67,011 placed | top synthesis and placement |
| SLVT share per level | at most 32% | not measured yet | |
| hold buffers | under 8% of cell area | not measured yet | |
| max transition | 150 ps (base), 100 ps (ECO) | not measured yet | |
| static IR drop | 1.5% per level | not run | |
| requests per cycle at the four ports, keys spread at random | four | about 3.27 (cycle model of the dispatch rule, not the RTL) | design review, review of later changes |
| constraints at both levels | locked budgets | early checks pass at both levels (lock, sdc, constrained, exceptions; taps on the slice) | `signoff run --early` on the placed slice and the synthesized top |

Every figure comes from the commit that carries this file. Open items and their figures are listed in `signoff/pending` and `runs/runs.rst`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `sim/` | simulation models of the two SRAM macros (a write overwrites, read data holds) |
| `tb/` | self-checking top-level testbench, twelve runs |
| `model/` | Python reference model and the two Murphi models |
| `tests/` | reference-model tests, directed cases from model checking, the four-state reset check |
| `flow/` | constraints by level and mode, ORFS synthesis settings, the Tcl stages (floorplan, macros, pins, power grid, scan, placement) |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface specification, model checking, design review |
| `runs/` | table of runs, run records and layout pictures |

## Building and testing

Tools needed: the `signoff` command (the project's sign-off), OpenROAD with OpenROAD-flow-scripts and its ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, KLayout, Python 3 with pytest, and Debian's `rumur` for `make model`.

The test command, which CI runs:

    make test

It runs the reference-model tests, the four-state reset simulation, the sign-off command's lock, design, bench and mutants checks at the top and design and bench for the slice, the slice flow through placement with its floorplan and scan checks, and the early constraint checks on the placed slice and the synthesized top.

Other targets: `make model` (Murphi model checks, about five minutes, outside CI), `make slice-place`, `make top-place`, `make lint`. Each flow stage saves a database under `build/` and reruns only when the content of its inputs changes. The layout pictures are drawn by `scripts/layout_png.py` from a placed DEF.

## Status

- RTL, testbench, reference model and Murphi models are complete at full size. All twelve bench runs pass.
- Mutants at the top: 24 of 30 drawn mutants caught (bar 26) and 17 of 20 in control logic (bar 14), in the sign-off mutants run on this commit's RTL and bench. Four of the six survivors change nothing seen at the ports, and one needs 262,144 counted events. It is listed in `signoff/pending`.
- A review of the two changes made after the plan's review (one-pass dispatch, and the cap of 12 translations in flight per port) found that the ports sustain about 3.27 requests per cycle, not four, when keys spread at random over the slices (a cycle model of the dispatch rule). The locked workload, with no two ports on one slice in a cycle, measures 4.000. A two-cycle greedy dispatch is the planned fix. The review's four open faults are in the design review document.
- Both levels are placed on the designed floorplan with positive setup slack before clock tree synthesis.
- Not yet done: clock trees, routing, GDS, the full sign-off run, flat timing, scan shift simulation, the SLVT, hold-buffer and IR checks, and RTL freeze.
