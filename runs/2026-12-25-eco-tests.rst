ECO sign-off with the added tests
=================================

After release 1.0 the ECO build gained three test patches: ``test=flips``
(``eco/30-exact-flips.patch``, record *One-bit test of the exact compare*)
and the slice bench tests for the other mutant draws
(``eco/40-mutant-tests.patch`` and ``eco/50-mutant-tests.patch``, record
*Mutant draws of the ECO slice*). No RTL, constraint or layout changed, so
the ECO layouts are the release run's. We ran the whole sign-off command on
both ECO levels again at the release bars, on the working build, whose
databases and views equal the release run's byte for byte.

.. list-table::
   :header-rows: 1

   * - run
     - sources
     - verdict
     - time
   * - ``signoff run signoff/monviso_lme_eco.toml -j 4 --release``
     - commit ``b26529b`` (patches 10 to 30)
     - SIGNOFF FAIL, 30 passed, failed only ``frozen`` (the tool row)
     - 16:44 to 19:02
   * - ``signoff run signoff/lme_slice_eco.toml -j 4 --release``
     - ``caf243f`` (patches 10 to 40)
     - SIGNOFF PASS, 32 passed
     - 17:45 to 19:12
   * - ``signoff run signoff/lme_slice_eco.toml --only design,gatesim -j 4``
     - ``4d08a10`` (patches 10 to 50)
     - both pass (gate-level runs 24 of 24, 603 s)
     - 18:26 to 18:37

Patch 50 landed while the slice's whole run was under way. Its design,
bench, coverage and mutant checks were run on ``4d08a10`` with and without
``--seed 1`` (record *Mutant draws of the ECO slice*), and the gate-level
runs above complete the checks that read the bench. The two whole runs ran
side by side, so the top's levels check read the ECO slice's earlier whole
run, on the same GDS and RTL.

Every figure equals the release run's:

.. list-table::
   :header-rows: 1

   * - figure
     - ECO slice
     - ECO top
   * - func setup SS / TT / FF (ps)
     - +2.6 / +72.1 / +104.2
     - +10.7 / +97.1 / +137.0
   * - func hold SS / TT / FF (ps)
     - +25.8 / +18.0 / +10.9
     - +25.2 / +15.7 / +5.5
   * - shift setup SS (ps)
     - +2,711.7
     - +227.7
   * - IR drop
     - 0.726%
     - 1.50%
   * - power
     - 254.99 mW
     - 1,043.8 mW
   * - DRC (seed 1 windows)
     - 0
     - 0
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 30 of 30, 20 of 20
   * - coverage, lines and branches
     - 100%, 100%
     - 99.85%, 99.41%
   * - ECO size
     - 478 added, 0 removed, 23 resized, 6 moved, 1,310 nets
     -

The slice's survivors are the default draw's three (needle ``ce`` held at 1
in banks 1 and 4, bit 1 of bank 3's ``next_tag`` reset value). The slice's
bench took 1.90 s of simulation in the whole run (1.33 s before the new
tests), and the engine's 26.8 s in the run of record *One-bit test of the
exact compare* (18.4 s before).

Other draws
-----------

Two more DRC draws passed on the working build: the ECO slice's seed 3
(``--only drc --seed 3 -j 3``, 113 of 561 windows, 3,332 s) and the top's
seed 3 (``--only drc --seed 3 -j 4``, 504 of 2520 windows, 8,028 s). Both
ran at nice 10 beside other work.

A clean CI run of ``c66547f``, which holds all three patches, passed in
28.7 minutes with nothing else on the machine (``.ci/run`` with an empty home
folder).

Open
----

* The ECO top still fails only ``frozen``, which stays a tool row.
* ``make signoff`` was not run as a whole on these commits. The runs above
  and the own checks ran one by one.

What followed
-------------

The ``tool:`` row did not hold. The fault was in the ECO top's configuration,
not in the command: its ``[frozen]`` table asked for the top's layout to be
compared with the frozen top's, which it equals byte for byte, and the
command stops on a layout start equal to the final layout because such a
comparison can show nothing. From commit ``29070c1`` the table starts at the
frozen top's final netlist and keeps the ports, the netlist and the clock
tree, which the command compares from a netlist start; a trial with
``--only frozen`` on the working build passed 3 of 3 items with 0 changes.
The layout's sameness stays with ``make eco-top-unchanged`` and the floorplan
check, the row was taken out of ``signoff/pending``, and the ECO top's whole
run is in the record *Release 1.1 run*.
