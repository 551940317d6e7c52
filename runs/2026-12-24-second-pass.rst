Second pass: slice drop and top GDS
===================================

Both levels were built again from commit ``ffdd2e5`` (RTL as frozen at
``3845d51``) in one build folder and judged by a whole sign-off run of each
level, run side by side (slice ``-j 4 --record``, top ``-j 8 --record``), and
by the project's own checks on the same build. Two faults of the first full
pass were mended.

Slice static drop
-----------------

The first full pass dropped 1.254% on VSS against the slice's 1.0% share.
Each history macro is 8.36 um wide, so at a 5.4 um pitch its M4 supply bars
crossed only one M5 strap of a rail, and the row-end cells beside the macros
hung on up to 4 um of M1/M2 rail. Two pitches of the M5 straps were tried in
trial builds, each judged by the sign-off command's power, drop, slack and
routing checks:

.. list-table::
   :header-rows: 1

   * - M5 pitch
     - drop VDD / VSS
     - setup at SS (flow / sign-off)
     - global route overflow
   * - 5.4 um (first full pass)
     - 0.99% / 1.254%
     - +6.5 / +7.9 ps
     - 0
   * - 2.7 um
     - 0.53% / 0.55%
     - +1.2 / +2.3 ps
     - 3 tracks, cleared by detailed routing
   * - 3.6 um (taken)
     - 0.709% / 0.725%
     - +3.1 / +2.5 ps
     - 3 tracks, cleared by detailed routing

At 3.6 um the worst point is at bank 7's history macro (160.756, 313.368),
5.07 mV. The 3.6 um pitch keeps more M5 tracks for signals and more setup
slack in the flow, and stays well inside the share.

Top GDS
-------

The first whole run of the top failed LVS ``gds/cells``: the two mirrored
slices, ``u_slice0`` and ``u_slice2``, were not at their database place in the
merged GDS. The merge named the slice's LEF by a relative path; KLayout counts
such a path from the DEF's folder, skipped the file with only a warning
("Macro not found in LEF file: lme_slice - creating dummy macro") and placed a
zero-size stand-in, so each FN copy was mirrored about its left edge and landed
164.97 um west of its place. The merge now makes every path absolute, stops on
a missing file or a component whose master no LEF defines (seen failing on
both), and lets a block's GDS replace cells of the same name rather than add a
second copy of the kit cells' shapes. A run of the command's LVS check on the
mended GDS of the first pass's build passed 7 of 7 items.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first full pass (``c79c5ea``)
     - this pass (``ffdd2e5``)
   * - slice setup at SS, flow / sign-off
     - +6.5 / +7.9 ps
     - +3.1 / +2.5 ps
   * - slice hold at FF, flow / sign-off
     - +12.1 / +11.3 ps
     - +12.0 / +10.9 ps
   * - slice shift, setup / hold
     - +2,688.2 / +12.1 ps
     - +2,685.6 / +12.0 ps
   * - slice cells, SLVT share
     - 89,854, 18.5%
     - 89,667, 15.6%
   * - slice design area, utilization
     - 33,951 um2, 62.4%
     - 33,887 um2, 62%
   * - slice drop VDD / VSS
     - 0.99% / 1.254%
     - 0.709% / 0.725%
   * - top setup at SS / TT / FF, func
     - +25.3 / +85.3 / +113.5 ps
     - +24.2 / +78.9 / +108.7 ps
   * - top hold at FF, func and shift
     - +10.2 ps
     - +9.6 ps
   * - top shift setup at SS
     - +154.9 ps
     - +228.6 ps
   * - top cells, SLVT share
     - 31,258, 9.7%
     - 30,847, 9.4%
   * - top drop VDD / VSS
     - not run
     - 1.56% / 2.35% (share 2.0%)
   * - router DRC, overflow after detailed routing
     - 0, 0 at both levels
     - 0, 0 at both levels
   * - flat timing, func SS setup / FF hold
     - +6.6 / +10.2 ps
     - +3.5 / +9.6 ps
   * - flat timing, shift SS setup / FF hold
     - +154.9 / +10.2 ps
     - +228.6 / +9.6 ps
   * - ingress and match mean arrival at SS
     - 438.1 and 433.0 ps
     - 424.6 and 431.6 ps, 7.0 ps apart
   * - slice port registers to their mean at SS (alone / in the top)
     - 10.8 ps
     - 11.7 / 11.5 ps

Flow figures come from the final timing reports of each level, flat timing
and clock figures from ``make flat-timing target-checks`` on the same build.

Whole sign-off runs
-------------------

The slice's whole run (``signoff run signoff/lme_slice.toml -D build=build
-j 4 --record``, 90 minutes) is signed off: every check passed or had nothing
to judge, and its figures are the slice's rows of ``runs/signoff.csv``::

    PASS  ir           2 of 2 items passed, 3658 s
    PASS  drc          3 of 3 items passed, 5300 s
            note: the deck ran on 113 of the die's 561 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 5371 s
    PASS  faults       1 of 1 items passed, 19 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: synth_cells=79770 die_area_um2=54430 core_area_um2=54430 cell_area_um2=13138
             wire_length_um=8.0036e+05 power_mw=254.87 period_ns=0.6667
             setup_slack_ns=0.002516 hold_slack_ns=0.010853
    SIGNOFF PASS lme_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, record

Its DRC deck ran on a fifth of the slice's windows, as the command does for
every die of this size; the rest of the slice was not checked by it.

The top's whole run (``signoff run signoff/monviso_lme.toml -D build=build
-j 8 --record``, 81 minutes) ran beside the slice's and ended open::

    OPEN  ir           1 of 2 items passed, 1906 s
            fail drop/VSS: 2.3523 % (at most 2), 16.5 mV at u_slice0 (115.586, 175.473)
    OPEN  drc          3 of 4 items passed, 4833 s
            fail rule/M4.S.2: 70 of 'Min. horizontal spacing between M4 : 40nm' at (132.20, 652.63) ...
            note: the deck ran on 504 of the die's 2520 windows; --seed draws others
    OPEN  levels       0 of 1 items passed, 0 s
            fail lme_slice: no run of its own has judged this GDS
    figures: synth_cells=24429 die_area_um2=2.4988e+05 core_area_um2=2.491e+05 power_mw=1044
             setup_slack_ns=0.026691 hold_slack_ns=0.009334
    SIGNOFF OPEN monviso_lme (not signed off): 26 passed; open: ir, drc, levels

Every other check passed, LVS among them (``gds/cells`` with the mended
merge). ``levels`` found no slice run because the slice's run was still going;
a run of ``levels`` alone after it (``--only levels``) passed its item and
failed only on the pending row, which was then removed.

The 70 M4.S.2 markers all lie inside SRAM macros nested in the slice copies
(``make nested-markers``: 9 macros, bank 0 and 4 history and bank 1 and 5
needle macros), between a router wire that ends on a macro's 24 nm signal pin
and a V4 landing on the macro's M4 supply bar 37 nm beyond it. The slice's own
deck takes these macros as their LEF pins, in which the bar covers the
landing, and found no M4.S.2 marker; the top's deck reads them from the
slice's GDS as empty cells. The row stands as a tool row in the pending list.

The third pass (``runs/2026-12-24-third-pass.rst``) found this reading wrong:
the markers were a spacing fault of the slice's supply vias beside the macro
pins, mended there by an ECO stage.

Top static drop
---------------

The top's drop on VSS is 2.3523% (16.5 mV) against its 2.0% share, at
``u_slice0`` (115.586, 175.473); VDD passes at 1.56%. The worst point of each
slice lies inside it: the analysis takes each slice as one block of 255.28 mW
fed through its M6 supply pins from the top's M7 to M9 mesh. The VSS bumps
stand on the 50 um grid at (50 + 50i, 50 + 50j) and the VDD bumps at
(25 + 50i, 25 + 50j); the worst VSS point is about 30 um from the nearest VSS
bump, the worst VDD point about 9 um from the nearest VDD bump, and the grid
over each slice holds the same number of M6 to M7 vias of each rail (976 over
``u_slice0``). No M7 signal wire runs over the slices, so M7 straps there can
be added at no routing cost. Neither a denser M7 mesh over the slices nor
another bump arrangement has been tried; the cause above is read from the
layout and the bump list, not proved by a trial.
