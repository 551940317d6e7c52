Third pass: top grid and the M4.S.2 markers
==========================================

The two misses of the top's whole run in the second pass, the static drop on
VSS and the M4.S.2 markers, were each traced to a cause in the layout and
mended. Both levels were built with ``make flow`` from committed files and
judged by a whole sign-off run of each level, the slice first (``-j 8
--record``, 41 minutes) and then the top (``-j 8 --record``, 82
minutes), and by the project's own checks on the same build. The flow and
constraints are those of ``08e345b``; ``f553a92`` clears the pending rows.

Top grid
--------

Two changes of the top's mesh were tried in trial builds from the same slice,
each judged by the command's power and drop checks:

.. list-table::
   :header-rows: 1

   * - mesh
     - drop VDD / VSS
     - routing
     - setup at SS (flow)
   * - M7 0.544 um at 10 um, M8 and M9 1.5 um at 5 um (second pass)
     - 1.56% / 2.35%
     - router DRC 0
     - +24.2 ps
   * - M8 and M9 2.0 um at 5 um
     - not judged
     - 418 M8 and M9 spacing violations left by the router
     - not timed
   * - M7 0.544 um at 5 um (taken, ``c64ed39``)
     - 1.22% / 1.50%
     - router DRC 0
     - +11.0 ps

With M7 at 5 um the worst VSS point moved from inside ``u_slice0`` to a
spine clock buffer at the south band: the crossings between the slices' M6
pins and the M7 straps, not the distance to the bumps, had set most of the
drop inside the slices. The spine's signals still route with these straps,
at a cost of 13 ps of setup slack at SS on the flow's worst path.

M4.S.2 markers beside the macro pins
------------------------------------

The second pass took the 70 markers for an artefact of the top's deck, which
reads the SRAM macros nested in the slice copies as empty cells, and listed
them as a tool row. Reading the slice's DEF against the macros' LEF showed a
cause in the layout instead. The macros' signal pins are 24 nm M4 squares on
the pin edge, and their M4 supply bars start 48 nm in from it. Where an M5
strap of the macro grid crosses the bars right at the pin edge, the M4 landing
of its via (104 nm wide) starts 16 nm before the bar and 33 to 39 nm from a
signal pin, on which the router's wire ends; the rule asks for 40 nm. This
happens on exactly the macros where the top's markers lay: the bank 0 and 4
history macros (via 84 nm from the edge) and the bank 1 and 5 needle macros
(80 nm). On the other macros the nearest via lies 148 nm or more from the
edge. The slice's own run did not show these markers: its deck takes the
macros as black boxes drawn from their LEF pins, and it ran on 113 of the
slice's 561 windows. The earlier reading, that the bar covers the landing,
was wrong.

The fix is an ECO stage on the routed slice (``flow/slice/eco.tcl``): every
supply via whose M4 landing lies within 60 nm of a macro's M4 signal pin is
removed, the rule's 40 nm and 20 nm to spare. It removed 126 vias (84 under
40 nm, 42 at 49 to 52 nm), 38 on each of the two history macros and 25 on
each of the two needle macros; each bar keeps at least two vias to the other
straps. Signal routing is not touched: the slice's netlist, abstract and
Liberty views are the same files as before, its timing summaries are the
same, and its SPEF differs only in coupling values of a few dozen lines, in
their sixth digit.

Whole sign-off runs
-------------------

The slice's whole run on the mended slice is signed off, and its figures are
the slice's rows of ``runs/signoff.csv``::

    PASS  ir           2 of 2 items passed, 2567 s
    PASS  drc          3 of 3 items passed, 2745 s
            note: the deck ran on 113 of the die's 561 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2752 s
    figures: synth_cells=79770 die_area_um2=54430 core_area_um2=54430 cell_area_um2=13138
             power_mw=254.87 period_ns=0.6667 setup_slack_ns=0.002516 hold_slack_ns=0.010853
    SIGNOFF PASS lme_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, record

Its drop is unchanged at 0.725% (VDD 0.709%), worst at the bank 7 history
macro, which the ECO did not touch.

The top's whole run, with the slices' views and after the slice's run, is
signed off as well; its figures are the top's rows of ``runs/signoff.csv``::

    PASS  lvs          7 of 7 items passed, 1618 s
    PASS  ir           2 of 2 items passed, 1793 s
    PASS  mutants      2 of 2 items passed, 2466 s
    PASS  drc          3 of 3 items passed, 4859 s
            note: the deck ran on 504 of the die's 2520 windows; --seed draws others
            note: 833877 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    figures: synth_cells=24429 die_area_um2=2.4988e+05 core_area_um2=2.491e+05 cell_area_um2=5000.8
             wire_length_um=3.4094e+05 power_mw=1043.8 period_ns=0.6667
             setup_slack_ns=0.010733 hold_slack_ns=0.005517
    SIGNOFF PASS monviso_lme: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The drop is 1.2183% on VDD (8.53 mV, inside ``u_slice0``) and 1.4977% on VSS
(10.5 mV, at a spine clock buffer at the south band), against the top's 2.0%
share. The deck found no marker of a judged rule in the windows that it ran
on; like the slice's, it left four fifths of the die unchecked.

Worst slack of the two runs, per mode and corner (setup / hold, ps):

.. list-table::
   :header-rows: 1

   * - level, mode
     - SS
     - TT
     - FF
   * - slice, func
     - +2.5 / +25.8
     - +72.1 / +18.0
     - +104.2 / +10.9
   * - slice, shift
     - +2,711.7 / +25.8
     - +2,795.0 / +18.0
     - +2,837.5 / +10.9
   * - top, func
     - +10.7 / +25.2
     - +97.1 / +15.7
     - +137.0 / +5.5
   * - top, shift
     - +227.7 / +25.2
     - +371.4 / +15.7
     - +453.0 / +5.5

The top's hold at FF, +5.5 ps at sign-off, is 3.6 ps under the flow's +9.1 ps
and the flat timing's +9.2 ps; the sign-off command times the slices by their
views, not flat.

Other draws of the DRC windows
------------------------------

The deck runs on a fifth of each die's windows, drawn by a seed. After the
whole runs, the slice's DRC was run alone with three other draws (``--only drc
--seed 2``, ``3`` and ``4``, 113 of 561 windows each): all three passed, with
69,898, 72,180 and 69,117 markers in the rules that stock blocks break too,
against 70,846 in the whole run, so each draw took other windows. The draws
may overlap, and the windows that none of them took were not checked.
A second draw at the top (``--only drc --seed 2 -j 6``, 83 minutes, 504 of 2520 windows) passed too, with 839,932 markers in the rules that stock blocks break too, against 833,877 in the whole run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - second pass (``ffdd2e5``)
     - third pass (``08e345b``)
   * - top setup at SS / TT / FF, func (flow)
     - +24.2 / +78.9 / +108.7 ps
     - +11.0 / +97.7 / +122.9 ps
   * - top hold at FF (flow)
     - +9.6 ps
     - +9.1 ps
   * - top shift setup at SS (flow)
     - +228.6 ps
     - +217.8 ps
   * - top cells, SLVT share
     - 30,847, 9.4%
     - 30,818, 10.7%
   * - top static drop VDD / VSS (sign-off)
     - 1.56% / 2.35%
     - 1.22% / 1.50%
   * - flat timing, func SS setup / FF hold
     - +3.5 / +9.6 ps
     - +3.5 / +9.2 ps
   * - flat timing, shift SS setup / FF hold
     - +228.6 / +9.6 ps
     - +217.8 / +9.2 ps
   * - ingress and match ends at SS
     - 7.0 ps apart
     - 4.1 ps apart
   * - top port registers to their mean at SS
     - 7.4 ps
     - 6.2 ps
   * - slice, every figure
     - see the second pass
     - the same, drop 0.725%

Flow figures come from the final timing reports of each level; flat timing
and clock figures from ``make flat-timing target-checks`` on the same build,
which passed, as did ``make equiv-slice equiv-top`` and ``make scan-flush-slice scan-flush-top four-state``.
