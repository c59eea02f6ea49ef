Own checks
==========

Three scripts cover the targets that the sign-off command does not measure.
Each reads finished results, prints ``FIGURE name value`` lines, and exits 1
when a target is missed and 2 when it cannot run (a missing file, an unknown
level or mode, a report it does not understand, a Tcl error). The Makefile
targets ``cell-checks``, ``clock-report`` and ``flat-timing`` run every level,
corner and mode, and keep their logs in ``build/checks/``.

Rules
-----

* Fillers and decaps (LEF class CORE SPACER), taps (CORE WELLTAP) and macros
  (BLOCK) are set apart by their master's class. Every other CORE cell is a
  standard cell, tie cells included.
* SLVT cells are those whose master ends in ``_ASAP7_75t_SL``. The target is at
  most 32% of the standard cells of each level.
* A hold buffer is an instance named ``hold`` and a number with a buffer
  master. OpenROAD's hold repair gives its buffers these names, at the clock
  tree and again after global routing, and no instance of the netlist has
  such a name. The target is under 8% of the standard-cell area, taps and
  fillers not counted.
* Slice utilization is standard cells, taps and SRAMs over the core area. The
  specification sets 56%, and the check fails outside 53% to 59%.
* The engine's cell count is the top's placed standard cells plus those of
  the slice times the number of slice copies in the top (which must be 8).
  Taps and fillers are not counted. The check fails outside 188,000 to
  230,000, which is 209,000 plus or minus 10%.
* Clock arrivals are taken at the active edge of every register clock pin
  with the design's parasitics, one corner a session, and without the 5% OCV
  derate, which the timing checks add on top. Clock gates are left out, and
  SRAM and slice clock pins are reported apart. The report fails when the tree
  from ``core_clk`` holds no buffer, when a register has no clock, or when the
  register skew (latest minus earliest arrival) at SS is above 10% of the
  period, 94.1 ps.
* Flat timing links the top's netlist with the slice's netlist, reads the
  top's SPEF first and then the slice's once for each copy with ``-path``,
  reads the mode's constraints with ``clock_tree_built`` set, and reads all
  parasitics again afterwards. The SRAMs get the 10% derate of the slice's
  constraints, because the top's constraints have no SRAM of their own.
  Recovery, removal and gated clock checks are on. Every driver with a leaf
  load must be annotated in full, or the run fails.

Slice, final layout
-------------------

Run by ``make cell-checks-srpe_slice clock-report-srpe_slice-slow
clock-report-srpe_slice-fast`` on ``build/srpe_slice/final.odb`` and
``final.spef`` of 03:00, whose flow summary reads ``final: setup WNS 102.6 ps,
TNS 0.0 ps (slow), hold WNS 3.6 ps (fast), 0 routing violations``.

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - target
     - result
   * - standard cells
     - 27,986
     -
     -
   * - SLVT cells
     - 911 (3.26%)
     - at most 32%
     - pass
   * - hold buffers
     - 2,778, 202.52 um2 (4.85%)
     - under 8%
     - pass
   * - utilization
     - 54.65% of 12,869.36 um2
     - 53% to 59%
     - pass

.. list-table::
   :header-rows: 1

   * - ``core_clk`` at the slice
     - SS
     - FF
   * - tree buffers
     - 850
     - 850
   * - register clock pins
     - 5,513
     - 5,513
   * - insertion min / mean / max
     - 226.0 / 240.9 / 266.7 ps
     - 126.7 / 139.5 / 155.0 ps
   * - register skew
     - 40.7 ps
     - 28.3 ps
   * - SRAM clock pins (3)
     - 149.5 to 160.4 ps
     - 87.5 to 97.2 ps

The register skew is within the 94.1 ps limit at SS. Every SRAM is clocked
66 to 77 ps ahead of the earliest register at SS and 30 to 39 ps ahead at FF.
The layout of 02:05 gave the same picture (45.1 ps at SS, hold buffers
4.76%, utilization 54.64%).

The flow's own ``report_clock_skew`` at the end of the final stage gives a
source latency of 191.7 ps, while the same report on the database with its
written SPEF read back gives 251.4 ps (both with the 5% late derate). Our
figures come from the SPEF, as sign-off's do. The skew that report prints
(147.6 and 170.9 ps) holds the 28 ps uncertainty and ends on the clock pin of
a clock gate (``u_slice_mgmt.u_word_gate.u_icg``), and the register skew
leaves both out.

Top and engine, clock tree database
-----------------------------------

The top has no final layout yet. Its clock tree database of 03:36, read
without parasitics and with the slice's final database of 03:00, gives:

.. list-table::
   :header-rows: 1

   * - figure
     - top
     - target
     - result
   * - standard cells
     - 84,887
     -
     -
   * - SLVT cells
     - 3,486 (4.11%)
     - at most 32%
     - pass
   * - hold buffers
     - 14,483, 1,055.81 um2 (7.51%)
     - under 8%
     - pass, with 0.49% left
   * - engine cells
     - 84,887 + 8 x 27,986 = 308,775
     - 188,000 to 230,000
     - fail
   * - register skew at SS
     - 109.9 ps (370.7 to 480.6 ps)
     - at most 94.1 ps
     - fail
   * - slice clock pins at SS
     - 190.2 to 231.2 ps
     -
     -

::

    FIGURE engine.cells 308775
    FAIL the engine has 308775 placed cells, outside 188,000 to 230,000
    FIGURE srpe.slow.register_skew_ps 109.9
    FAIL register skew of core_clk at the slow corner is 109.9 ps, above 94.1 ps

The eight slices alone come to 223,888 cells, so the engine misses the
estimate whatever the top does. The specification already records that the
top cannot hold the plan's 17,000 cells. On its placed database of 01:41 the
top had 66,408 cells, so clock tree and hold repair added about 18,500. The
hold buffers stand at 7.51% of the top's cell area before the repair after
global routing, which adds more. The skew is measured with wires of no
resistance or capacitance and will change once the top is extracted.

Flat timing before the top's routing
------------------------------------

The top's clock tree netlist (no top parasitics) was linked with the slice's
final netlist and SPEF of 03:00 in eight copies. Every register is clocked,
setup passes, and hold fails in all three sessions run:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS
     - hold WNS / TNS
     - worst hold path
   * - func, SS
     - +42.6 ps
     - -75.1 / -38,640.4 ps
     - ``u_srp_cmd.in_data[248]`` to ``u_srp_cmd.pair_sum[25]``, clock 327.9 and 479.9 ps
   * - func, FF
     -
     - -56.2 / -50,718.2 ps
     - the same pair, clock 195.0 and 287.4 ps
   * - shift, SS
     - +816.7 ps
     - -69.7 / -2,231.8 ps
     - removal at ``u_core_reset_sync.stage[0]`` from ``core_rst_n``, clock 480.4 ps

The worst hold paths lie inside the top, between registers about 150 ps
apart on its own tree, and the top's wires are still ideal here. They say
nothing yet about the final layout, which the repair after global routing
and extraction will change. No run has yet timed the slice copies against
extracted top wires.

Failing demonstrations
----------------------

Each script was run once on an input that must fail.

.. list-table::
   :header-rows: 1

   * - script
     - input
     - exit
     - reported
   * - cell checks
     - a slice database that does not exist
     - 2
     - ``ERROR database build/srpe_slice/final.odb does not exist``
   * - cell checks
     - the slice floorplan, cells not yet placed
     - 1
     - 23,869 cells not placed, utilization 51.24%
   * - cell checks
     - the placed top with a routed slice
     - 1
     - engine of 292,636 cells
   * - clock report
     - the placed slice, no tree
     - 1
     - no buffer on ``core_clk``, skew 731.7 ps
   * - clock report
     - the routed slice before its SPEF was written
     - 2
     - ``ERROR build/srpe_slice/final.spef does not exist``
   * - flat timing
     - sign-off outputs not written yet
     - 2
     - ``ERROR build/signoff/srpe.full/layout/final.v does not exist`` (the run folder of the time)
   * - flat timing
     - mode ``scan``
     - 2
     - ``ERROR CHECK_MODE is scan, not func or shift``
   * - flat timing
     - the placed top without a tree, final slices (func, SS)
     - 1
     - setup -1,760.9 ps, hold -1,685.7 ps
   * - annotation
     - the slice netlist without its SPEF
     - none
     - ``FAIL 28332 drivers with loads have no parasitics``

The annotation row ran the flat script's annotation code in a session of the
slice alone, which prints the verdict but sets no exit status, once without
and once with the slice's SPEF (no missed driver with it). The placed top has
no tree, so its registers see 2 to 3 ns of clock delay on one unbuffered net,
and the flat run fails on setup and hold, as it must.

Top, patched layout of run T14
------------------------------

Run by ``make clock-report-srpe-slow clock-report-srpe-fast
cell-checks-srpe`` on T14's patched layout, with the scripts of commit 12e698a, after its
sign-off run:

==================================== ================== ==================
figure                               SS                 FF
==================================== ================== ==================
register clock pins                  21,624             21,624
register arrival, min to max         479.4 to 529.5 ps  303.4 to 341.6 ps
register mean                        506.9 ps           322.0 ps
register skew (limit 94.1 ps)        50.1 ps            38.2 ps
slice clock pins, mean               286.5 ps           184.4 ps
==================================== ================== ==================

Both clock reports passed, against 104.2 ps at SS on T11. The cell checks
passed: 93,144 top cells, 12,968 of them SLVT (13.92%), 6,517 hold buffers
(3.05% of the cell area) and 325,744 cells in the engine with the eight
closed slices. Flat timing and the scan shift were not run on T14, since its
setup is not met.

Not run
-------

* The top's cell checks, clock report and every flat timing session on final
  layouts, and shift at FF, because the top had not finished routing when
  this record was written.
* Whether the top's SPEF and the slice copies' SPEFs join into whole port
  nets. OpenSTA adds a block's half to the network of the top's net, so the
  top is read first. The annotation figures of the first full run will show
  it.
* In a session of sta alone, the sign-off SDC procedures cannot tell SRAMs
  from registers, because they ask OpenROAD for macros. The 24 SRAM clock
  pins therefore count in the mean arrival that the port budgets are taken
  from, among more than 60,000 registers.
