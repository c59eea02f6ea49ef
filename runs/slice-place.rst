Slice placement
===============

The slice (``srpe_slice``, ``WALKS`` = 8) was synthesized flat with LVT, RVT
and SLVT cells, an empty adder map and ``-noabc``, floorplanned, swapped to
scan flops, placed with timing driven global placement, stitched into two
chains and repaired. Timing is at SS with ideal clocks.

Input budgets
-------------

The first run with the real slice gave every input the 500 ps spine budget::

    Startpoint: slice_id[0] (input port clocked by core_clk)
    Endpoint: desc_word enables in slice_mgmt
    slack (VIOLATED) -96.7 ps before repair, +3.2 ps after

The slice number, the reset, walk returns, commands and enables do not come
over the spine. The top registers them beside each column, at most 100 um
from the pin, so they were given a 300 ps column budget (derivation in the
slice constraints). The next run still failed by 1.5 ps on ``rst_n``, which
drives about 5,000 synchronous resets. The reset is registered beside each
column too, so it moved to the column budget. No RTL change was needed.

========== ============ =========== ========== ===========
run        WNS before   WNS after   TNS after  cells
========== ============ =========== ========== ===========
S2         -96.7        +3.2        0          24,181
S3         -25.9        -1.5        -2.5       23,831
S4         +115.9       +114.3      0          23,831
S5         +106.3       +102.0      0          24,397 placed
========== ============ =========== ========== ===========

S5 is the current slice. Its worst internal path is
``u_miss_buffer.complete_valid`` through a buffer tree of fanout 125 into the
slot select and the way address (+109.7 ps). The core is 92.0 x 138.0 um,
larger than the plan's 86 x 129 um because the cells are 3,816 um2 after scan
rather than the estimated 3,400 um2. Utilization at placement is 52.6%, and
the floorplan check holds it to 50% to 58% before the tree and routing
repairs. SLVT is 3.3% of cells. Two pins miss max slew by 0.4 ps.

Not checked at this stage: clock tree, routing congestion, IR drop.
