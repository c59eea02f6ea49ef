Buller-SRPE integration notes
=============================

Buller-SRPE is handed to the chip as one hard block, ``srpe``, built in
ASAP7. It holds the eight translation slices (``srpe_slice``, hardened once
and placed as ``u_slice_0`` to ``u_slice_7``) in two rows facing a spine,
which holds every top unit. The abstract written from run T11 is 432.384 x
363.88 um, with signal pins on the west, east and north edges and supply pins
on M7. The core runs at 1.0625 GHz (941 ps) on ``core_clk`` and the register
block at 100 MHz on ``apb_pclk``.

The block is not signed off. The slice is (run S9c, rebuilt unchanged in
T11), and the top of run T11 meets setup and its share of IR drop but misses
hold by 3.4 ps and a few electrical and clock limits. These are listed under
Known limitations. Each figure in these notes names the run that measured
it.

Ports
-----

The interface specification (section Ports) lists every port with its width
and meaning. For placement and timing the 2,335 signal pins fall into the
groups below. Input and output delays are counted from the mean clock arrival
at the block's registers (see Clocks), not from the clock pin.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - edge and layers
     - clock
     - input delay, max and min
     - output delay, max and min
   * - transport lanes
     - ``tpN_req_*``, ``tpN_res_*``
     - west, M4 and M6
     - ``core_clk``
     - 380 ps, 20 ps
     - 380 ps, 0 ps
   * - host, SRP and walk
     - ``host_*``, ``iu_*``, ``walk_*``
     - east, M4 and M6
     - ``core_clk``
     - 470 ps, 20 ps
     - 470 ps, 0 ps
   * - register bus
     - ``apb_*``
     - north, M5 and M7
     - ``apb_pclk``
     - 5 ns, 0 ns
     - 5 ns, 0 ns
   * - core clock and reset
     - ``core_clk``, ``core_rst_n``
     - west, among the lanes
     -
     - see Resets
     -
   * - APB clock and reset
     - ``apb_pclk``, ``apb_presetn``
     - north
     -
     - see Resets
     -
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in[16:0]``, ``scan_out[16:0]``
     - east, M4 and M6
     - the chain's clock
     - half the period
     - half the period

The APB pins enter at the mouth of the channel between slice columns 1 and 2.
Inputs are constrained as driven by a ``BUFx4_ASAP7_75t_R`` and outputs as
loaded by 5 fF, or 10 fF on the host, SRP and walk outputs. The limit on
transitions is 150 ps in the base revision and 100 ps in the ECO revision.
In the shift mode all ports are driven and sampled at half the period of
their clock.

Apart from the APB inputs and a few SRP inputs (see Known limitations), the
ports are registered next to their pins. The ASAP7 libraries are in ps and
fF, and so are the hand-off constraints.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - functional mode
     - shift mode
     - source
     - insertion at SS (T11)
   * - ``core_clk``
     - 941 ps
     - 10 ns
     - the chip's core clock, shared with the transport lanes, the DMA engine
       and the queue engines
     - 558.9 ps mean at the registers, 104.2 ps skew
   * - ``apb_pclk``
     - 10 ns
     - 10 ns
     - the APB clock of the register bus
     - 176.8 to 195.2 ps

The two clocks are asynchronous. The crossings between them stay inside
the block, through two-flop synchronizers or data held by a toggle
handshake, and each is bounded by a 941 ps maximum delay that ignores clock
latency. The chip needs no constraint between the two clocks beyond treating
them as asynchronous.

Setup is timed with 28 ps of uncertainty and hold with 5 ps (10 ps in the
ECO revision), with 5% early and late derates. At FF the mean insertion of
``core_clk`` in T11 is 345.2 ps and the skew 71.4 ps. The ``apb_pclk``
figures are the clock tree arcs of the block's SS timing view from T11.

Because the budgets count from the mean arrival at the block's registers,
the registers on the other side of a port must see the clock edge when the
block's registers do, that is one mean insertion after the ``core_clk`` pin.
Any difference between the chip tree and the block's insertion comes out of
the port budget. The hand-off constraints tie each budget to a reference
register near the mean (``-reference_pin``), chosen at SS.

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer in the block. The lengths below are those of the
interface specification (section Clocks and resets), and they cover the
longest chain that each reset must complete with more than twice the margin
(design specification, section Resets).

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum length
     - clears
   * - ``core_rst_n``
     - ``core_clk``
     - 8 ``apb_pclk`` periods (80 ns) low, both clocks running
     - every core unit, descriptors and cached translations
   * - ``apb_presetn``
     - ``apb_pclk``
     - 8 ``apb_pclk`` periods (80 ns) low, both clocks running
     - CTRL, STATUS and the APB side of the command handshake
   * - both together
     - both
     - 8 ``apb_pclk`` periods (80 ns) low together, both clocks running
     - as both above

Notes for the chip:

* ``core_rst_n`` must also reset the transport lanes, the DMA engine and the
  queue engines, because the block relies on seeing no walk return, walk
  credit or SRP_RSP from before a core reset.
* The resets may be released in either order.
* After a core reset the slices write zeros to their SRAMs for 256 cycles and
  hold their credits until then.
* The wire from each reset pin to its synchronizer is held to 941 ps, and the
  pins have no hold check in the functional mode. In test mode the
  synchronizers are bypassed and the pins reset the flops directly. In the
  shift mode they are timed as ports at half the period.
* Resets shorter than the minimum can rerun the last register command. This
  was seen in about 1 of 200 rounds of overlapping short resets.

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - functional
     - 0
     - 0
     - ``core_clk`` 1.0625 GHz, ``apb_pclk`` 100 MHz
   * - scan shift
     - 1
     - 1
     - both at 100 MHz

Both test pins must be held low in the functional mode. The functional
timing views and constraints hold them at 0 by case analysis. Only these two
modes are constrained, so capture is not timed at speed.

Scan is full, and the block exposes 17 chains:

* Chains 0 to 15 shift on ``core_clk``. Chains 2k and 2k + 1 enter slice k
  through its two chains (2,756 and 2,757 flops in the closed slice of T11)
  and then take a share of the top's ``core_clk`` flops in that slice's
  column, ending on a flop beside the east edge.
* Chain 16 holds the ``apb_pclk`` flops and shifts on ``apb_pclk``.
* No chain mixes clocks or ends on the first stage of a synchronizer.
* ``scan_en`` drives the test enable of every clock gate.
* The scan flops of the kit have a ``QN`` output only. Each stage inverts,
  and the polarity of a chain follows its length.

The project's scan shift simulation passed all 17 chains of T11's patched
netlists (65,871 bits checked), with the clock gate models that came after
that run.

Power grid
----------

The block's supply pins are its M7 straps, and the chip grid must reach
each of them from above. Inside, the supply pins of a slice are its M6
straps, joined to the M7 straps by V6 arrays at a cut pitch of 0.34 x 0.08 um,
because pdngen's default arrays break the cut spacing rule of the deck.

.. list-table::
   :header-rows: 1

   * - layer
     - level
     - direction
     - width
     - pitch
   * - M7
     - top, over the slices and the spine
     - vertical
     - 0.544 um
     - 10.8 um
   * - M6
     - slice and spine
     - horizontal
     - 0.288 um
     - 5.4 um
   * - M5
     - slice and spine
     - vertical
     - 0.12 um
     - 5.4 um
   * - M1 and M2
     - every row
     - rails
     - 0.018 um
     - 0.54 um

The requirements allow 3% of static drop per rail for the whole block. We
split it 1.5% to the slice, measured from its M6 pins, and 1.5% to the top,
from the M7 straps to the slice pins and the spine cells. At SS, 1.5% is
9.5 mV. The slice read 0.53% (S9c), and the top read 1.22% on VDD and 1.17%
on VSS (T11, at 0.7 V). Sign-off takes the M7 straps as its sources, so any
drop in the chip grid above them comes on top of both shares. The SRAMs were
analysed at 11 mW per descriptor macro and 6 mW per way macro, 184 mW for the
engine.

Views
-----

``make handoff-views`` gathers both levels' views of both revisions from the
build into ``build/handoff/LEVEL/REVISION``. What the flow already writes is
copied, and the top's timing views and abstract and the constraints of both
levels are written from the layout and its parasitics. A revision that
is not built stops the target with the names of the missing files. The make
variables ``HANDOFF_BUILD``, ``HANDOFF_DIR`` and ``HANDOFF_THREADS`` move the
input, the output and the thread count.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - slice
     - top
   * - layout
     - ``LEVEL.gds``
     - copied from the closed (base) or ECO layout
     - copied from the patched (base) or ECO layout
   * - abstract
     - ``LEVEL.lef``
     - copied from the views that the slice flow writes for the top
     - written at SS
   * - timing at SS, TT and FF
     - ``LEVEL.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - copied from the views that the slice flow writes for the top
     - written, one session a corner, on the slice views of the same
       revision
   * - netlist
     - ``LEVEL.v``
     - copied
     - copied
   * - parasitics
     - ``LEVEL.spef``
     - copied
     - copied
   * - constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - written
     - written

The corners are those of the kit: SS at 0.63 V and 100 C, TT at 0.70 V and
25 C, FF at 0.77 V and 0 C. Each timing view is written in a separate
OpenROAD session, because with several corners loaded the fast view gets the
slow clock to output, which hides hold misses. The timing views are of the
functional mode, timed on the flow's extraction with the port driver left
out, so the drivers in the chip set the input edges.

The constraints of each mode are the files that the level's sign-off
configuration names for that revision. They are read after the parasitics,
as sign-off reads them, and written out with each budget as a number and its
reference register by name. They can be read without the sign-off
installation that the committed constraint files source.

The SRAMs have no layout in the kit, so their cells in the GDS are empty,
and they have a typical timing view only, which the constraints derate by
10%.

To rebuild the views from a clean checkout:

* ``make top-gds`` builds the base revision of both levels, and ``make -j3
  signoff`` builds it and signs it off.
* ``make top-eco-gds`` builds the ECO revision on the base.
* ``make handoff-views`` then gathers both revisions.

Slice pins and port budgets
---------------------------

The 708 slice pins are all on the south edge, on M5, at least two tracks
apart, and the lower row is mirrored so that each slice faces the spine.
``make pin-table`` writes them in edge order, west to east, into the
generated slice pin table beside these notes, with layer, position (the
centre of the pin shape in the slice's own coordinates, which the mirror
leaves unchanged in x), direction and the budget that the top's timing gives
the pin. ``PIN_BUILD`` names the build folder, ``PIN_TOP_STAGE`` the top's
stage (the patched top by default) and ``PIN_SOURCE`` the run for the
table's first line.

The budgets come from the top's timing at SS in the functional mode, with
the slice's routed SS view in place of each copy, as sign-off times the top.
All times count from the clock edge at the slice's registers, which is taken
as the latest clock insertion of the view.

* For an input, the budget is the time from the top's latest arrival at the
  pin to the capturing edge, less uncertainty.
* For an output, it is the time from the launching edge to the latest arrival
  at the pin that the top's capture allows.
* The slice needs its view's setup or clock-to-output arc of it, counted from
  the same edge, and the rest is the top's slack.
* The copy with the least budget is given.
* The clock pin, pins held constant in the functional mode and pins with no
  arc in the slice's view (unread inputs and tied outputs) have no budget,
  and the note column says which.

The slice's constraints take their port delays from this table:
``scripts/slice_budgets.py`` gives each pin group the least budget of its
pins and writes ``941 - 28 - budget`` as the group's input or output delay
into the slice constraints and both slice sign-off configurations. The
committed table and budgets come from the route stage of run T32 with the
closed slice S30 in place, timed with propagated clocks on the global
route's estimate. 547 pins are timed, and 1 clock pin, 10 constant pins and
150 pins without an arc are not. The tightest groups are the result bus
(170 ps, at ``res_valid`` of ``u_slice_5``), the scan inputs (217 ps, at
``scan_in[0]`` of ``u_slice_0``) and the request bus (224 ps, at
``req_data[65]`` of ``u_slice_3``). S30 needs no more than the table gives
on any pin. T32 itself read -39.1 ps of setup there, in the result path
and the dispatch ranking loop of the top, and no top of this RTL has been
closed yet, so the table is to be written again from the closed top.

Known limitations
-----------------

Open items of the top's sign-off (run T14, the last signed layout, with the
first form of the greedy dispatch):

* Setup misses by 72.6 ps at SS in the dispatch decision loop (261
  endpoints). The RTL has since been changed to take the loop's open bits,
  credits and reservations off it and to register each lane's request
  beside its pins before the dispatch takes it, which makes the hit latency
  12 cycles (design specification, Dispatch). Its top is not yet closed.
* Removal misses by 15.8 ps at SS in the shift mode, from ``apb_presetn``
  into the APB reset synchronizer (2 endpoints). The closing step now puts
  three buffers ahead of that pin.
* 80 pins are over their slew limit at SS, the worst 219.5 ps. Three are
  slice reset pins over the 90 ps that the slice views assume, driven by one
  column reset register that synthesis had merged from four. The RTL now
  keeps the four apart.
* The mutants check catches 25 of 30 on the current RTL against a bar of 26.

Hold in both modes, port skew, the clock pin slew and the register skew
(50.1 ps at SS) are met on T14.

Other open items:

* Flat timing across the hierarchy (T14 with slice S11) reads setup
  -72.6 ps at SS, the top's dispatch loop, and hold -12.1 ps at SS and
  -10.9 ps at FF in the shift mode, the top's removal miss. Functional hold
  passes at FF (+1.1 ps).
* The slice views of T11 were timed with an ideal edge at the data pins. The
  current flow times them at a 90 ps edge and holds every slice data pin to
  it. Flat timing has not been run on a top of that flow.
* The engine has 325,744 cells (T14) against a first estimate of about
  209,000 and a corrected plan of about 357,000.
* The build of T11 holds no ECO revision, so ``make handoff-views`` stops on
  it there.
* ``make signoff`` has not yet run from a clean checkout in one go.
* The hand-off parasitics are the flow's extraction. Sign-off extracts the
  layout again.
* Some SRP inputs pass 2 to 6 gates before their first register
  (``iu_cmd_ready`` about 6), some inputs reach clock gate enables through
  logic, and ``host_cpl_data[127:96]`` is driven by tie cells. The design
  specification (section Known limitations) lists these and the behavioural
  limitations.
