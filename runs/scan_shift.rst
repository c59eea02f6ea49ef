Scan shift simulation
=====================

``scripts/scan_shift.sh LEVEL`` checks every scan chain of a level's netlist
in two steps. First the chains are traced in the netlist, from each
``scan_in`` bit through buffers, inverters and scan flops (``SI`` to ``QN``)
and, at the top, through the slice's own chains, to the ``scan_out`` bit of
the same number. The trace gives each chain's length, polarity and clock.
Every SDFH stage inverts because the cell has ``QN`` only. The trace fails
when a chain forks, stops, loops or reaches another output, when a scan flop
or a slice chain is on no chain or on two, and when a chain holds flops of
more than one clock.

The bench then simulates the netlist with ``test_mode`` and ``scan_en`` high
and both resets released. The chains of each clock are shifted while the
other clock is stopped, so a flop on the wrong clock breaks its chain. The
pattern is 32 bits of 0011 runs followed by a 32-bit LFSR, 64 bits longer
than the longest chain, and every bit at ``scan_out`` must equal the input
delayed by the traced length, inverted where the trace says so.

The cell models are written by Yosys from the SS Liberty files of the LVT,
RVT and SLVT cells. Yosys skips ``ICGx1_ASAP7_75t_R`` because it is given as
a state table, so its model is written by hand. Before each run a small bench
checks the 12 SDFH models, the 9 DFFHQN models and the clock gate against the
Liberty functions, which the script reads from the kit. Tap cells get empty
modules, and the SRAMs use the project's own models.

Results
-------

The slice was run on its final netlist (``build/srpe_slice/final.v`` of
02:05, routed and filled). The top's final netlist did not exist yet, so the
top was run on netlists that OpenROAD wrote from its placed database, once
from the current one (``place.odb`` of 01:41) with the final slice and once
from an earlier one (22:54) with the placed slice (``place.odb`` of 00:36).
Placed netlists have scan stitching and placement repair but no clock tree or
hold buffers.

========== ========================= ========= ====== ==================== =========== ============ ========
level      netlists                  simulator chains flops per chain      cycles      bits checked run time
========== ========================= ========= ====== ==================== =========== ============ ========
srpe_slice final                     Verilator 2      2,756 and 2,757      5,578       5,642        78 s
srpe_slice placed                    Verilator 2      2,756 and 2,757      5,578       5,642        73 s
srpe_slice placed                    Icarus    2      2,756 and 2,757      5,578       5,642        116 s
srpe       top placed, slice final   Verilator 17     4,031 and 4,032; 255 8,128 + 574 65,855       444 s
srpe       earlier top, slice placed Verilator 17     4,051 to 4,053; 255  8,170 + 574 66,191       423 s
srpe       earlier top, slice placed Icarus    17     4,051 to 4,053; 255  8,170 + 574 66,191       2,620 s
========== ========================= ========= ====== ==================== =========== ============ ========

In the final slice netlist 2,072 of the 5,513 scan inputs are driven through
buffers, and every flop is clocked from a clock tree buffer, some below a
clock gate. The trace follows both. The two chain lengths agree with the
slice's placement log, and those of the current top (1,275 top flops ahead of
each slice chain) with the top's::

    scan chain 0: 2756 flops
    scan chain 1: 2757 flops
    scan chain 0: 1275 top flops, then slice 0 chain 0
    scan chain 16: 255 APB flops, ending on u_apb_regs.rdata\[26\]$_DFF_P_

Verilator spends nearly all of its time compiling (about 6.5 minutes for the
top), and the shift itself takes 7 s. Icarus gives the same result in four
states but needs 44 minutes for the top, so it is kept as an option
(``SCAN_SIM=icarus``).

Failing inputs
--------------

A copy of the final slice netlist had one scan input moved, so that flop
``u_miss_buffer.g_data[8].entry[40]`` takes its ``SI`` from the flop two
places ahead and skips ``u_miss_buffer.g_data[10].entry[40]``::

    sed '154959s/\.SI(net6170)/.SI(net7172)/' build/srpe_slice/final.v > build/scan/cut/srpe_slice_skip.v
    SCAN_OUT=build/scan/cut scripts/scan_shift.sh srpe_slice build/scan/cut/srpe_slice_skip.v

Both steps fail, and the script exits with 1::

    ERROR srpe_slice chain 0: after u_miss_buffer.g_data[9].entry[57]$_DFF_P_ the scan path reaches
      flop u_miss_buffer.g_data[10].entry[40]$_DFF_P_, flop u_miss_buffer.g_data[8].entry[40]$_DFF_P_
    ERROR srpe_slice: 1756 scan flops are on no chain, first u_lookup.desc_address[0]$_DFF_P_, ...
    chain 0: FAIL, the trace found no complete chain
    chain 0: output follows the input after 2755 flops (inverting)
    chain 1: 2757 flops, inverting, 8160 bits shifted in 16256 core_clk cycles, all correct
    SCAN SHIFT FAIL: 1 of 2 chains
    scan shift: FAIL

A second copy tied the scan enable of the same flop low
(``154958s/\.SE(net4248)/.SE(1'b0)/``). The trace does not look at scan
enables, and the simulation fails on it::

    chain 0: FAIL, 1402 of 2821 bits differ from the input delayed by 2756 flops (true)
    chain 0: output follows the input at no delay up to 5515 flops
    SCAN SHIFT FAIL: 1 of 2 chains

Not checked
-----------

- The top's final netlist, which is run by ``make scan-shift`` once it exists.
- Timing of the shift. The simulation has zero delay, and shift timing is
  left to the sign-off timing in the ``shift`` mode.
- Capture. Only shift is simulated.
