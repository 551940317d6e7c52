Integration notes
=================

Monviso-LME is handed to chip integration as one hard block, the top
``monviso_lme`` (359.964 x 694.170 um), which holds the spine, the register
block and four copies of the hardened slice ``lme_slice`` (164.970 x
329.940 um). Both levels come with their database, DEF, GDS, netlist,
parasitics, constraints, abstract, timing views and sign-off report, and the
slice also with its pin order and boundary budgets. These notes cover what
the chip needs to know to place, feed, clock, reset and test the engine.

The release 1.1 run (commit ``f3b4ea1``, run record *Release 1.1 run*)
rebuilt both builds from a clean checkout, with the same layouts byte for
byte, and ended SIGNOFF PASS at every level of both builds, the ECO top
included; its ``make handoff`` filled the folders of this release.

Unless a figure names another run, it comes from the third pass, the build
of commit ``f553a92`` (flow and constraints of ``08e345b``) recorded in the
run record *Third pass: top grid and the M4.S.2 markers*. The whole sign-off
runs of both levels on that build ended SIGNOFF PASS, and the project's own
checks (flat timing, clock arrivals, targets, scan shift, equivalence) passed
on the same build. The release run of commit ``1328ad3`` (run record
*Release 1.0 run*) rebuilt both builds from a clean checkout with the same
DEF, netlists, parasitics and views byte for byte, and its whole sign-off runs
and own checks gave the same figures; the folders that it filled with ``make
handoff`` are the release's hand-off. Its ECO top ended SIGNOFF FAIL on the
``frozen`` item alone. That was a fault of the ECO top's configuration, not of
the command: it asked for the top's layout to be compared with the frozen
top's, which it equals byte for byte, and the command stops on a layout start
equal to the final layout, since such a comparison can show nothing. The
item then stood as a ``tool:`` row in ``signoff/pending``, which did not hold.
Release 1.1 (run record *Release 1.1 run*) starts the ECO top's check at the
frozen top's final netlist and keeps its ports, netlist and clock tree; the
layout's sameness stays with the project's own checks (see *Case-insensitive
compare (ECO)*). Release 1.1 also hands over the engine's own abstract and
timing views and constraints that stand alone, and judges the tops' power and
drop with each slice at its own run's power.

Hand-off folders
----------------

``make handoff`` fills one folder for each level of each build under
``build/handoff``: ``frozen/lme_slice``, ``frozen/monviso_lme``,
``eco/lme_slice`` and ``eco/monviso_lme``. ``make handoff-frozen`` fills the
two frozen folders alone. Both build the layouts they need, but each folder
also takes the report of its level's whole sign-off run, which only ``make
signoff`` writes, so the sign-off runs must come first. The target fails on a
missing file, on a report that is not of a whole run, and on a DEF or GDS that
is not the one that the report judged. The slice's GDS, abstract and timing
views must also be the ones that the top's sign-off read.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - levels
   * - ``NAME.odb``
     - the layout tool's own database (only that tool reads it)
     - both
   * - ``NAME.def``, ``NAME.gds``
     - the routed layout, and the layout with every cell's shapes
     - both
   * - ``NAME.v``
     - the final netlist, without taps, fillers and decaps
     - both
   * - ``lme_slice_slow.spef``, ``lme_slice_fast.spef``, ``monviso_lme.spef``
     - extracted parasitics (the kit has one set of extraction rules, which
       the slow and the fast corner share)
     - both
   * - ``NAME.func.sdc``, ``NAME.shift.sdc``
     - the level's constraints in each mode, as its final timing session wrote
       them: the port budgets' reference pins and every value resolved, so
       that the file stands alone (see *Constraints that a chip flow reads*)
     - both
   * - ``lme_slice.lef``
     - abstract, with ``SYMMETRY X Y`` for the mirrored pair
     - slice
   * - ``lme_slice_slow.lib``, ``lme_slice_typical.lib``, ``lme_slice_fast.lib``
     - timing views, one corner each
     - slice
   * - ``monviso_lme.lef``
     - the engine's abstract: outline, signal pins as placed, ``VDD`` and
       ``VSS`` on the M8 and M9 straps, obstructions on M1 to M9, ``SYMMETRY X
       Y`` (see *Views of the engine*)
     - top
   * - ``monviso_lme_slow.lib``, ``monviso_lme_typical.lib``,
       ``monviso_lme_fast.lib``
     - the engine's timing views of the ``func`` mode, one corner each
     - top
   * - ``lme_slice_pins.txt``
     - pin order (committed as ``handoff/lme_slice_pins.txt``)
     - slice
   * - ``lme_slice_budgets.func.sdc``, ``lme_slice_budgets.shift.sdc``
     - boundary budgets (committed in ``handoff/``)
     - slice
   * - ``report.json``
     - the level's sign-off report, and ``signoff_summary.txt`` where the
       run's output was kept as ``build/signoff/NAME.log``
     - both
   * - ``manifest.csv``
     - every file with its size, sha256, source and notes
     - both

The ECO top takes its database, DEF, GDS, netlist and parasitics from the ECO
build where there is one and from the frozen top otherwise, and its manifest
names the source of each; its constraints and views are its own, written with
the ECO slices' views.

Constraints that a chip flow reads
----------------------------------

The committed constraints (``sdc/lme_slice.*.sdc``, ``sdc/monviso_lme.*.sdc``)
are the flow's sources. They source the sign-off command's helper, which
picks each port budget's reference pin (``at_mean_arrival``) from the clock
tree of the layout in hand, so they cannot be read without it. The hand-off
folders hold instead each level's constraints in each mode as its final
timing session wrote them (``write_sdc``, after the parasitics and the
constraints were read): every port delay names its reference pin, and every
value is a number. A chip flow reads these:

- ``monviso_lme.func.sdc`` and ``monviso_lme.shift.sdc`` to time the engine
  alone, as its sign-off did, with its netlist and parasitics;
- ``lme_slice.func.sdc`` and ``lme_slice.shift.sdc`` likewise for a slice;
- ``lme_slice_budgets.func.sdc`` and ``.shift.sdc`` for the budgets at a
  slice's pins (these never needed the helper).

Read alone in a session with the top's netlist, parasitics and the slice
views, the written ``func`` and ``shift`` files gave the same worst setup and
hold slack at every corner as the sources did (``func``: +11.0 / +25.4 ps at
SS, +97.7 / +16.3 ps at TT, +122.9 / +9.1 ps at FF; the flow's own timing,
commit ``9f59f92``). Where the chip times the engine as a block, it reads the
engine's views and its own constraints, not these files.

Views of the engine
-------------------

Chip integration places the engine twice as one hard block. Its abstract and
timing views are made from the routed top, with the slices by their own
views, in the same way as the slice's: ``write_abstract_lef`` with the
occupied layers taken as obstructions, and ``write_timing_model`` in a session
with one corner loaded, from a copy of the ``func`` constraints without
``set_driving_cell`` (a model would otherwise count the clock pin's driver
into every arc), after the extracted parasitics were read
(``flow/top/abstract.tcl``).

- ``monviso_lme.lef``: the 359.964 x 694.170 um outline, the 570 signal pins
  on their placed M5 shapes at the die's edges, ``VDD`` and ``VSS`` as ``USE
  POWER`` and ``USE GROUND`` pins with every M8 and M9 strap of their rail
  (and the M1, M2 and M6 shapes that the grid gives the rail at the die's
  edge), an obstruction over the whole die on every layer from M1 to M9 (the
  engine's wiring, mesh and slices fill them all), and ``SYMMETRY X Y``, so
  that a copy may stand mirrored. The script stops if a supply pin lacks its
  M8 or M9 shapes or a layer from M1 to M9 lacks its obstruction.
- ``monviso_lme_{slow,typical,fast}.lib``: the ``func`` mode at SS, TT and FF
  (scan enable held low). Inputs carry setup and hold arcs to their clock,
  outputs clock-to-output arcs, both clock pins their insertion as minimum and
  maximum clock tree paths (``core_clk`` 424 to 445 ps at SS, 303 to 313 ps
  at FF, over the slew index), the reset pins a setup arc from their
  one-period maximum delay, and ``scan_en`` no arc (constant in ``func``).
  The engine's timing exceptions between its clocks lie inside it and are
  left out of the model, which is what the writer warns of.
- Derates: the views' delay arcs (clock to output, clock tree paths) carry no
  on-chip-variation derate, and their check arcs (setup, hold) carry the
  engine's own (0.95 early, 1.05 late). A chip flow derates the engine's
  delay arcs as any cell's, which is how the top's own timing treated the
  slices' views.

The hand-off check (``make views-check``, ``make views-check-eco``, among
``make signoff``'s own checks, ``scripts/check_views.py``) holds the views to
the layout and its timing:

- the abstract's pins, and every timing view's signal and supply pins, equal
  the top's DEF pins by name and direction (supplies by name and use);
- at each corner, every setup arc of the ingress, match and APB inputs, and
  every clock-to-output arc of their outputs, agrees with the same port's
  worst path in the top's final timing at that corner, within 3 ps. The
  final timing session writes those paths with their clock paths expanded
  (``flow/top/port_arcs.tcl``). For an input the check takes the data delay
  from the pin to the capturing register plus its setup time less the
  capture clock's delay from the clock pin, and reads the view's table at
  the clock pin's and the input pin's slews there; for an output it takes the
  time from the clock pin to the output pin, and reads the view at the clock
  pin's slew and the output net's total load there, times the late derate.

The tolerance of 3 ps lies between what separates a correct table model from
the timing it was made from and the smallest fault of a view that the check
must catch:

- A correct view differs from final timing by its tables' linear
  interpolation between index points, by the waveform at the pin (a table is
  indexed by a ramp of the given slew, while final timing drives every input
  and the clock pin through the specification's ``BUFx4_ASAP7_75t_R``), and
  by rounding (two decimals in the views, three in the reports). Over the
  1,545 arcs of each build compared at three corners (515 a corner), the
  largest difference was 1.95 ps (a setup arc at SS, the view the more
  pessimistic) and the largest on a clock-to-output arc 0.78 ps (the runs
  of record *ENABLE writes during a core reset, and the top laid out again*,
  both builds alike). A
  bound from the tables' second differences is looser, up to 5 ps on the
  clock-to-output tables' coarse load index (1.6, 11.5, 46 and 92 fF), and is
  not what the check uses.
- The faults seen in making such views are ten times larger: a view written
  with the slow corner loaded gives the fast corner's clock-to-output tens of
  picoseconds too late; a driving cell kept in the constraints counts about
  25 ps into every arc; a clock-to-output arc read without the late derate is
  5% short, 20 ps at FF and 35 ps at SS here.

3 ps leaves 1.2 ps above the largest difference seen and catches each of
those faults by a factor of six or more; it is 0.45% of the 666.7 ps period.

The check must fail on three damaged copies, which it builds itself each
time: the abstract without ``m_axis_tvalid``, the slow view without
``s_axis_tvalid``, and the slow view with the late setup tables of
``s_axis_tdata[0]`` moved by 6 ps (twice the tolerance).

Slice placement
---------------

The slice is drawn for the east pair, with every pin on its west edge. The
east pair is placed R0, and the west pair MY (FN in the DEF), which mirrors x
only, so that every pin edge faces the spine and the pins keep their order
from south to north. The places below are the lower-left corners of the
placed slices in the top's final layout.

.. list-table::
   :header-rows: 1

   * - instance
     - shard
     - position
     - place (um)
     - orientation
     - pin edge
     - pin field y (um)
   * - ``u_slice0``
     - 0
     - south-west
     - 0.089, 14.016
     - MY
     - east
     - 124.140 to 233.580
   * - ``u_slice1``
     - 1
     - south-east
     - 194.914, 14.016
     - R0
     - west
     - 124.140 to 233.580
   * - ``u_slice2``
     - 2
     - north-west
     - 0.089, 350.016
     - MY
     - east
     - 460.140 to 569.580
   * - ``u_slice3``
     - 3
     - north-east
     - 194.914, 350.016
     - R0
     - west
     - 460.140 to 569.580

The spine between the pairs is 29.855 um wide, and the channel between the
north and south slices is 6.060 um and holds no cells. The south band
(14.016 um) holds the ingress registers and the ``s_axis``, ``core_clk`` and
``core_rst_n`` pins, and the north band (14.214 um) the merge, the register
block and the ``m_axis``, APB and scan pins. Each pair stands 0.08 to 0.09 um
in from the die edge, where no M5 or M7 track puts a via too close to the
slice's pin edge. A slice that is moved must keep that clearance, which the
top's floorplan script finds from the track grids.

Slice pins
----------

Every signal pin lies on the west edge, in its middle third, in the spine's bit
order from south to north, each bus lowest bit first. Pins alternate between
M4 and M6, and an M6 pin that would meet a supply strap goes to M4 instead
(142 pins on M4, 101 on M6). An M4 pin is 0.024 um wide and reaches 0.084 um
into the slice, an M6 pin 0.032 um and 0.070 um. The pin order file gives every
pin with its direction, edge, layer and offset.

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - ports
     - offset from the south edge (um)
   * - stream shard
     - 75
     - ``in_valid``, ``in_ready``, ``in_last``, ``in_keep[7:0]``,
       ``in_data[63:0]``
     - 110.124 to 133.164
   * - load bus
     - 81
     - ``load_valid``, ``load_addr[15:0]``, ``load_data[63:0]``
     - 133.520 to 158.416
   * - status
     - 10
     - ``stat_ready``, ``stat_idle`` and the counter event pulses
     - 158.700 to 161.488
   * - scan
     - 9
     - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - 161.820 to 164.316
   * - clock
     - 1
     - ``core_clk``
     - 164.988
   * - reset
     - 1
     - ``core_rst_n``
     - 165.900
   * - match records
     - 66
     - ``match_valid``, ``match_data[63:0]``, ``match_credit``
     - 166.672 to 219.564

Every port except ``core_clk`` meets exactly one buffer inside the slice, so
the top sees one buffer's load and drive at each pin. The supply pins are the
M6 straps, described under Supplies below.

Clocks
------

``core_clk`` enters the slice at the middle of its pin field and reaches 15,763
registers and 34 macro clock pins. The SRAM clock pins hang on the register
tree, so the macros are clocked with the registers. The slice's timing views
carry its insertion in their arcs, and the top balances its own tree against
them.

.. list-table:: Slice clock insertion, third pass (ps)
   :header-rows: 1

   * - corner
     - registers, slice alone
     - port registers, slice alone
     - insertion of the view at the top
     - slice registers against the top's mean, flat
   * - SS
     - 173.5
     - 179.5, within 11.7
     - 162.8 to 162.9
     - -3.9 to -2.8
   * - TT
     - 132.9
     - 135.7, within 7.1
     - 130.1 to 130.2
     - -1.7 to -1.5
   * - FF
     - 112.5
     - 113.3, within 5.0
     - 113.4 to 113.5
     - -0.3 to +0.6

The two columns of the slice alone are mean arrivals from its clock pin,
taken by the project's clock check on the slice's extracted netlist. The
view's insertion is what the top's final timing takes from each slice's
timing view, and the last column comes from the same clock check on both
levels' extracted netlists at once.

At the top, four repeaters carry ``core_clk`` from the south pin to a root
buffer at the middle of the die. The root drives two taps: one feeds the four
slices' clock pins, the other a tree over the spine's 7,206 registers. Delay
buffers ahead of the register tap bring the spine's mean arrival to the
slices' (pin arrival plus the view's insertion) at the typical corner, so the
ingress registers at the south end, the match registers at the north end and
every slice share one mean arrival. The slices' pins see the clock 265.0 to
266.0 ps after the engine's ``core_clk`` pin at SS (top's final timing).

.. list-table:: Mean arrival from the engine's pins, flat, third pass (ps)
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``core_clk``, all 7,206 spine registers
     - 425.8
     - 334.8
     - 287.3
   * - ``core_clk``, ingress and match port registers
     - 426.2 and 430.2
     - 335.8 and 339.8
     - 288.7 and 292.7
   * - ``apb_clk``, APB port registers
     - 140.4
     - 113.6
     - 100.0

A change to the slice's insertion needs the top's tree to be balanced again.
The port budgets of both levels keep 30 ps for the offset between the two
levels' means, and the flat check holds each slice within that.

Resets
------

Both reset pins of the engine are active low, asserted and released
asynchronously, and each must stay low for at least 50 ns with both clocks
running (*Monviso-LME interface*, Resets). ``core_rst_n`` is synchronized at
the south end and carried up the spine by one register a level. A register
beside each pair's pins drives the slices' ``core_rst_n``, which follows the
pin by five ``core_clk`` edges at the south pair and seven at the north pair
(the spine's reset module). Inside the slice it is synchronous, registered
once, and timed as an ordinary input. After it rises the slice clears its
tables in 256 cycles and then raises ``stat_ready``. ``apb_rst_n`` resets the
APB side of the register block and the crossing logic, and never reaches the
slices.

The slice's own testbench holds its reset for 6 cycles. At the top, a pin
reset of 50 ns holds each slice in reset for 74 or 75 core cycles.

Scan chains
-----------

Every flop is a scan flop except the first stage of each reset synchronizer.
In the ``shift`` mode ``scan_en`` is held at 1 and both clocks run at 200 MHz
from their own pins. In the ``func`` mode ``scan_en`` is 0 and the chain pins
carry no data. Each slice has four chains, stitched by location after global
placement: the flops are cut into four bands of equal count from south to
north, chain 0 the southmost. Each chain stays in one clock domain, so no
lockup latch is needed. An inverted chain's ``scan_out`` gives the complement
of what entered ``scan_in``.

.. list-table:: Chains at the engine's pins, third pass
   :header-rows: 1

   * - chain
     - runs through
     - clock
     - flops
     - inverted
   * - 0, 4, 8, 12
     - slice chain 0 of ``u_slice0`` to ``u_slice3``
     - ``core_clk``
     - 3,940
     - no
   * - 1 to 3, 5 to 7, 9 to 11, 13 to 15
     - slice chains 1 to 3 (engine chain 4k + j is chain j of slice k)
     - ``core_clk``
     - 3,941
     - yes
   * - 16
     - spine
     - ``core_clk``
     - 2,401
     - yes
   * - 17, 18
     - spine
     - ``core_clk``
     - 2,402
     - no
   * - 19
     - register block, APB side
     - ``apb_clk``
     - 195
     - yes

The lengths come from the chain trace of each level's final netlist, and the
project's scan shift simulation passed through every chain in 4,037 shift
cycles at each level. The engine's chain pins are in the north band, and
chains 0 to 15 run from there straight to the slices' scan pins.

Supplies
--------

The slice's supply pins are its M6 straps: 61 for ``VDD`` and 61 for ``VSS``,
each 0.288 um wide across the whole width of the slice, 5.4 um apart for each
rail (``VSS`` from 0.513 um, ``VDD`` from 0.897 um). Inside, the slice has M1
and M2 rails, M5 straps at 3.6 um and M6 straps at 5.4 um, with M5 over the
macros to reach their M4 supply bars. The top's mesh has M7 straps (0.544 um
at 5 um) and M8 and M9 straps (1.5 um at 5 um), and joins the slices' M6
straps through M7 where the straps cross. The top routes its signals up to M7
and crosses the slices on M7 only, so the engine fills every layer up to M9
with its own wiring and mesh. Its drop was judged with each rail fed where an
M9 strap of that rail crosses a 16 um bump pad.

The static drop limit of 3% a rail is shared between the levels, because
their drops add: 2.0% at the top and 1.0% in the slice (14 mV and 7 mV of
0.7 V at the typical corner).

.. list-table:: Static drop, release 1.1 run (frozen build)
   :header-rows: 1

   * - level
     - share
     - ``VDD``
     - ``VSS``
     - fed at
   * - slice
     - 1.0%
     - 0.709%, 4.97 mV
     - 0.725%, 5.07 mV
     - its M6 straps, as ideal supplies
   * - top
     - 2.0%
     - 1.217%, 8.52 mV
     - 1.663%, 11.6 mV
     - bumps: ``VDD`` at (25 + 50i, 25 + 50j) um, ``VSS`` at (50 + 50i,
       50 + 50j) um

The worst slice point is at the bank 7 history macro, and the top's worst
points are inside ``u_slice0`` (``VDD``) and at a spine clock buffer in the
south band (``VSS``). Even added at their worst points, the two levels come to
2.4% on ``VSS`` against the 3%. A chip that feeds the engine other than
through bumps on that grid must compute the top's drop again. The power
behind these figures is 254.87 mW a slice (its sign-off, ``test=rate``,
typical corner), which the top takes for each of its four slices, and
1,042.0 mW for the engine (``test=workload``), with the SRAMs at the
specification's full-load figures. The ECO build's figures are 0.710% /
0.726% in the slice and 1.217% / 1.663% at the top, with 254.99 mW a slice
and 1,042.5 mW for the engine.

Budgets
-------

The slice was signed off against a budget for every port group, and
``handoff/lme_slice_budgets.func.sdc`` and ``.shift.sdc`` give them as
constraints that can be applied at the slice's pins: the clock, the maximum
and minimum delay of each group, the driving cell and the load. They are
generated from the slice's sign-off settings, and *Timing constraints*, Slice
port budgets derives each budget and both levels' shares of it. A delay
counts from the mean clock arrival at the slice's port registers, so the
slice's insertion spends none of it. Every minimum delay is 0.

The budgets only split the period. Flat timing across both levels with
extracted parasitics is what closes the boundary: setup +2.7 ps at SS and
hold +10.5 ps at FF in the ``func`` mode, and +217.6 ps and +10.5 ps in the
``shift`` mode, with paths timed into and out of every slice.

SRAM views
----------

Each slice holds 26 SRAM macros (eight ``fakeram_256x128``, ten
``fakeram_256x64`` and eight ``fakeregfile_128x64``), 104 in the engine. The
kit gives them an abstract and a typical Liberty view only, and no layout.

- Timing at every corner reads their typical view with a 10% derate in place
  of 5%, so every slack in these notes is an estimate.
- In both GDS files the macros are empty cells of their own names. The DRC
  deck and the layout-to-netlist trace took them as black boxes drawn from
  their LEF pins, and the kit has no LVS deck, so metal and vias were traced to
  the pins and no device was extracted. At the top the slices were traced to
  their pins and not checked inside.
- Their power is the specification's full-load figure (3.0, 2.0 and 1.5 mW),
  so power and static drop are estimates too.
- The DRC deck ran on a fifth of each die's windows (113 of 561 in the slice
  and 504 of 2520 at the top). Three other draws of the slice's windows, one
  other of the ECO slice's (run record *Release 1.0 run*) and one other of
  the top's passed, and the windows that no draw took were not checked.

Before tape-out the chip must put real layouts into the empty cells, and
judge timing, DRC, LVS and drop again with their views.

Case-insensitive compare (ECO)
------------------------------

The ECO adds the case-insensitive compare to each verify bank's compare, on
the frozen slice. The outline, pins, macro places and clock tree stay as
frozen, so the slice's pins, their order and its budgets do not change, and
the top takes the ECO slice in its four places with the ECO slice's timing
views. The top's own database is the frozen one. The hand-off folders lie
under ``build/handoff/eco``.

The ECO top's sign-off checks the top against the frozen top in two parts.
The command's ``frozen`` check starts at the frozen top's final netlist and
proves the ECO top's ports, every cell and connection, and its clock tree
unchanged. A layout start would show nothing, since the ECO top's database,
DEF, netlist and parasitics are copies of the frozen top's, and the command
stops on a start equal to the final layout. So the layout's sameness is
held by the project's own checks: ``make eco-top-unchanged`` (database, DEF,
netlist and parasitics equal the frozen top's byte for byte, and a copy with
one cell moved is told apart) and the floorplan check held to the frozen DEF
(die, pins and slice places). The ECO top's power and drop are judged with
each ECO slice at the ECO slice's own run's power (254.99 mW), and its views
and constraints are written with the ECO slices' views.

For each of the 64 bytes the ECO adds a letter test on the history byte and
one gate after the bit-5 compare gate, and one flag buffer a bank: 470 cells,
and 8 more from repair. The ECO slice's sign-off counts 478 cells added, none
removed, 23 resized, 6 moved and 1,310 nets routed again, with ports, pins,
pin order, outline and clock tree unchanged (run record *ECO:
case-insensitive compare*). Its figures, from the ECO slice's whole sign-off
run:

.. list-table::
   :header-rows: 1

   * - figure
     - ECO slice
     - frozen slice
   * - setup at SS, func
     - +2.6 ps
     - +2.5 ps
   * - hold at FF, func
     - +10.9 ps
     - +10.9 ps
   * - static drop VDD / VSS
     - 0.710% / 0.726%
     - 0.709% / 0.725%
   * - power (test=rate, TT)
     - 254.99 mW
     - 254.87 mW
   * - worst compare paths at SS, needle / history
     - +3.3 / +66.1 ps
     - +5.3 / +133.0 ps
