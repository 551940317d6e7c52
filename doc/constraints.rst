Timing constraints
==================

Monviso-LME is timed in two modes at both levels. In the functional mode
``core_clk`` runs at 1.5 GHz and ``apb_clk`` at 100 MHz, asynchronous to it.
In the scan shift mode both clocks run at 200 MHz from their own pins. The
constraints live in ``sdc/``, one file for each level and mode, and every file
is arranged by clock and then by interface. Times are in ps and loads in fF.

.. list-table::
   :header-rows: 1

   * - file
     - level
     - mode
     - clocks (period)
     - ``scan_en``
   * - ``lme_slice.func.sdc``
     - slice
     - func
     - ``core_clk`` (666.7)
     - held at 0
   * - ``lme_slice.shift.sdc``
     - slice
     - shift
     - ``core_clk`` (5000)
     - held at 1
   * - ``monviso_lme.func.sdc``
     - top
     - func
     - ``core_clk`` (666.7), ``apb_clk`` (10000)
     - held at 0
   * - ``monviso_lme.shift.sdc``
     - top
     - shift
     - ``core_clk`` (5000), ``apb_clk`` (5000)
     - held at 1

Every clock has 20 ps of setup and 8 ps of hold uncertainty. Cells and nets
carry a 5% derate (0.95 early, 1.05 late). The three SRAM macros have only a
typical Liberty view, so the slice files derate their cells by 10% (0.90 and
1.10) instead. The top has no SRAM of its own, and its slices come with views
at every corner.

Port budgets count from the mean clock arrival at the port registers, not from
the clock pin. Each file sources the sign-off helper and takes the clock with
its reference pin from ``at_mean_arrival``. Before the clock tree is built that
is the ideal clock, and after it the register nearest the mean, so insertion
delay spends none of a budget. Each level's final timing session writes its
constraints out again with that reference pin and every value resolved
(``build/LEVEL/sdc/LEVEL.MODE.sdc``); those files stand alone, and the
hand-off folders carry them in place of these sources.

Top ports
---------

The top's budgets are the specification's. Every port is driven by a
``BUFx4_ASAP7_75t_R`` and loaded with 5 fF, and every minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - ``s_axis_tdata``, ``s_axis_tkeep``, ``s_axis_tuser``, ``s_axis_tvalid``
     - ``core_clk``
     - 240
     -
   * - ``s_axis_tready``
     - ``core_clk``
     -
     - 427
   * - ``m_axis_tdata``, ``m_axis_tkeep``, ``m_axis_tvalid``
     - ``core_clk``
     -
     - 330
   * - ``m_axis_tready``
     - ``core_clk``
     - 330
     -
   * - ``apb_p*``
     - ``apb_clk``
     - 4500
     - 4500
   * - ``scan_in[18:0]``, ``scan_out[18:0]``
     - ``core_clk``
     - 10
     - 10
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``apb_clk``
     - 10
     - 10

The chain ports carry no data in functional use, so we give them a nominal
10 ps outside the die. Chains 0 to 15 run from the pins at the north end
straight to the slices, about 500 um for the south pair, and those wires need
most of a core period in the functional timing. Chain 19 is the APB domain's
chain. In the shift mode every port of the top gets 2000 ps, 40% of the
period, each way.

Slice port budgets
------------------

Every slice input goes to a register beside its pin and every output comes
straight from one. The stream inputs pass the skid buffer's select on the way.
The spine has a register beside the slice's pins for every port (the relay
stage of the shard, the load bus stage of the pair, the record, status and
credit port stages, and the slice's reset register). The one exception is
``in_ready``, which steers the 73 data registers of the shard's relay stage. A
boundary path is therefore one register in one level, a port buffer and some
wire in each level, and one register in the other level. The budgets share
one period between the two levels so that each level can close its half alone
and the flat path still fits.

Of the 666.7 ps period, 20 ps go to uncertainty. We keep a further 66.7 ps for
what neither level sees on its own: 30 ps for the offset between the two
levels' mean arrivals (the top balances its tree to the slice views and holds
its port registers within the same 30 ps), and 36.7 ps for the early and late
derates on about 367 ps of clock path that the launching and the capturing
register do not share. That leaves 580 ps for the two halves. For an input
with budget X the slice keeps 646.7 - X and the top keeps X - 66.7. For an
output with budget Y the slice keeps 646.7 - Y and the top Y - 66.7.

The parts of each path were estimated from the kit's slow-corner Liberty
(regular Vt, read in the timer with lumped loads) and from the platform's wire
resistance and capacitance.

.. list-table::
   :header-rows: 1

   * - element
     - delay
   * - ``SDFHx1`` clock to QN, 3.5 fF
     - 94
   * - ``SDFHx1`` setup
     - 40
   * - ``BUFx4`` into one pin and up to 60 um of wire (12.5 fF)
     - 74
   * - ``BUFx4`` into one nearby pin
     - 47
   * - wire of 100 um on M4 to M6 behind a ``BUFx4``
     - about 20
   * - 500 um on M7 with four repeaters
     - about 265

With the 5% late derate that gives these needs and budgets. The top's need for
the load bus is larger because one register feeds both slices of a pair across
the spine, and ``in_ready`` needs about 90 ps more for the buffers and the
select of the relay's data registers. The chain ports' top need is the long
wire to the north pins and the top's 10 ps outside the die.

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - budget
     - top need / share
     - slice need / share
   * - stream in
     - ``in_valid``, ``in_data``, ``in_keep``, ``in_last``
     - input 400
     - 187 / 333.3
     - 112 / 246.7
   * - stream ready
     - ``in_ready``
     - output 300
     - 190 / 233.3
     - 193 / 346.7
   * - load bus
     - ``load_valid``, ``load_addr``, ``load_data``
     - input 400
     - 220 / 333.3
     - 112 / 246.7
   * - match records
     - ``match_valid``, ``match_data``
     - output 300
     - 102 / 233.3
     - 193 / 346.7
   * - match credit
     - ``match_credit``
     - input 400
     - 187 / 333.3
     - 112 / 246.7
   * - status
     - ``stat_*``
     - output 300
     - 102 / 233.3
     - 193 / 346.7
   * - reset
     - ``core_rst_n``
     - input 400
     - 187 / 333.3
     - 112 / 246.7
   * - scan in
     - ``scan_in``
     - input 450
     - 337 / 383.3
     - 112 / 196.7
   * - scan out
     - ``scan_out``
     - output 430
     - 337 / 363.3
     - 193 / 216.7

Every group keeps at least 23 ps on each side, and the ordinary groups more
than 100 ps, but for the top's side of ``in_ready`` (43 ps). The chain outputs
are the tightest, so the last flop of each chain should sit near its pin.

The minimum delays are 0 both ways. A slice input must then be safe for hold
even if its data changes at the mean clock edge, which costs a few delay cells
in the slice. The spine's register changes no earlier than 41 ps after its own
clock at the fast corner (43 ps less the early derate), and at most 30 ps
early against the mean, so flat hold keeps about 11 ps over the slice's own
check. On outputs the top sees the slice's real minimum from its Liberty view
and repairs what remains on its side.

The slice's ports are driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF,
about the wire to the spine's register and its pin. In the shift mode every
slice port gets 2000 ps each way. The sign-off configuration of the slice
repeats these budgets as its port limits, so that a change to one without the
other fails.

Exceptions
----------

There is no multicycle path, no false path within a clock, no clock group and
no disabled arc. The reset pins and the crossings keep a bound of one core
period.

.. list-table::
   :header-rows: 1

   * - constraint
     - where
     - reason
   * - ``set_case_analysis 0`` on ``scan_en``
     - both levels, func
     - The scan enable is 0 in functional use.
   * - ``set_case_analysis 1`` on ``scan_en``
     - both levels, shift
     - The scan enable is held high while the chains shift.
   * - ``set_max_delay 666.7 -ignore_clock_latency`` and
       ``set_false_path -hold`` from ``core_rst_n`` and ``apb_rst_n``
     - top, both modes
     - Both pins are asynchronous and reach only the first stage of their
       own synchronizer. The bound keeps the wire from each pin to that stage
       within a core period. Hold has no meaning for a pin that changes at
       any time.
   * - ``set_max_delay 666.7 -ignore_clock_latency`` and
       ``set_false_path -hold`` between ``core_clk`` and ``apb_clk``, both
       directions
     - top, both modes
     - Every such path ends at the first stage of a two-flop synchronizer or
       at a register that loads held data only after a synchronized toggle.
       One core period is shorter than the two receiving clock cycles that the
       toggle spends in its synchronizer, so held data has settled before it
       is loaded. Hold has no meaning between asynchronous clocks.

In the slice, ``core_rst_n`` comes from a register of the spine's reset
pipeline and is timed as an ordinary input.

Crossings
---------

These are the paths between the two clock domains in the register block and
the reset logic. Each is listed in the top's sign-off configuration with its
scheme.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - kind
   * - ``core_rst_n`` pin
     - ``u_reset.u_core_sync``
     - reset synchronizer, core domain
   * - ``apb_rst_n`` pin
     - ``u_reset.u_apb_sync``
     - reset synchronizer, APB domain
   * - ``u_reset.apb_rst``
     - ``u_regs_core.u_apb_rst_sync``
     - level
   * - ``u_regs.enable``
     - ``u_regs_core.g_enable_sync``
     - level
   * - ``u_regs.load_request``, ``u_regs.snapshot_request``
     - ``u_regs_core.u_load_sync``, ``u_regs_core.u_snapshot_sync``
     - toggle
   * - ``u_regs.error_acknowledge``
     - ``u_regs_core.g_error_sync``
     - toggle
   * - ``u_regs.load_address``, ``u_regs.load_word``,
       ``u_regs.snapshot_select``
     - load and counter select registers of ``u_regs_core``
     - held data, loaded after the load or snapshot toggle
   * - ``u_reset.rst_north``
     - ``u_regs.u_core_rst_sync``
     - level
   * - ``u_regs_core.load_acknowledge``, ``u_regs_core.snapshot_acknowledge``
     - ``u_regs.u_load_sync``, ``u_regs.u_snapshot_sync``
     - toggle
   * - ``u_regs_core.error_request``
     - ``u_regs.g_error_sync``
     - toggle
   * - ``u_regs_core.status_ready``, ``u_regs_core.status_idle``,
       ``u_regs_core.enable_echo``
     - ``u_regs.g_status_sync``
     - level
   * - ``u_regs_core.snapshot_data``
     - ``u_regs.apb_prdata``
     - held data, loaded after the acknowledge toggle

What was checked
----------------

Each level's whole sign-off run times these constraints on its routed layout
with extracted parasitics, in both modes at the slow, typical and fast corners.
The slice's run holds its ports to the budgets above, and the top's run times
the slices by their timing views. Flat timing of the top with its four slices,
each level with its own extracted parasitics, then times every boundary path
from end to end, in both modes at the slow and the fast corner. That is what
shows that the two shares of a budget fit one period together.

The run record *ENABLE writes during a core reset, and the top laid out again*
holds the current figures: the sign-off verdict of every level of both builds,
the worst setup and hold slack of each level, mode and corner, and the flat
timing slacks of each build in both modes. Every level passed, and flat timing
closed in both modes. The element delays and needs in the budget tables above
are estimates from lumped loads, and every timing figure rests on the SRAMs'
typical views with the 10% derate.
