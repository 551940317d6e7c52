Release 1.0 run
===============

``make -j 8 signoff SIGNOFF_FLAGS=--release`` ran on a clean checkout of
``1328ad3`` with an empty build folder, from 09:01 to 13:15 UTC on
2026-12-25. It built the frozen and the ECO build to GDS from committed files,
made the whole sign-off run of each level of each build with the release bars
(two runs side by side, ``-j 4`` each), and ran the project's own checks on
both builds. No figure was recorded before it: the runs' record checks
compared every main figure with ``runs/signoff.csv`` as it stood.

Builds
------

``make flow eco`` took 14 minutes (09:01 to 09:15, stages at four threads).
The rebuilt final DEF, netlists, parasitics and timing views of the slice,
the ECO slice and the top are byte for byte those of the working build that
the earlier whole runs judged (records *Third pass* and *ECO:
case-insensitive compare*). The three GDS files differ only in their date
fields: a walk over the records of each pair found every differing byte
inside a library or structure date record (2,328, 1,746 and 2,440 bytes).

Whole runs
----------

.. list-table::
   :header-rows: 1

   * - configuration
     - time (UTC)
     - verdict
     - checks
   * - ``lme_slice``
     - 09:20 to 10:41
     - SIGNOFF PASS
     - 31 passed; frozen, antenna and levels not applicable
   * - ``lme_slice_eco``
     - 09:25 to 10:52
     - SIGNOFF PASS
     - 32 passed; antenna and levels not applicable
   * - ``monviso_lme``
     - 10:41 to 13:08
     - SIGNOFF PASS
     - 30 passed; frozen, antenna, rebuilt and faults not applicable
   * - ``monviso_lme_eco``
     - 10:52 to 13:15
     - SIGNOFF FAIL
     - 30 passed; failed: frozen; antenna, rebuilt and faults not applicable

The ECO top's one failed item is ``frozen``, which stands in
``signoff/pending`` as a tool row: the ECO top keeps the frozen top's layout
byte for byte, and the command stops with "frozen.start is the final layout
itself" instead of finding no change. Without ``--release`` such a row leaves
a run open; a release run allows no open item, so the run fails on it. Every
other check of the ECO top passed, the levels check on the ECO slice's run
among them. The check was tried again before the release run, with the same
command version (1.6d), and stopped the same way.

Worst slack of each level, mode and corner, from the runs' reports (ps; the
tops time the slices by their views):

.. list-table::
   :header-rows: 1

   * - level
     - setup func SS / TT / FF
     - hold func SS / TT / FF
     - setup shift SS / TT / FF
     - hold shift SS / TT / FF
   * - slice
     - +2.5 / +72.1 / +104.2
     - +25.8 / +18.0 / +10.9
     - +2,711.7 / +2,795.0 / +2,837.5
     - +25.8 / +18.0 / +10.9
   * - ECO slice
     - +2.6 / +72.1 / +104.2
     - +25.8 / +18.0 / +10.9
     - +2,711.7 / +2,795.1 / +2,837.5
     - +25.8 / +18.0 / +10.9
   * - top
     - +10.7 / +97.1 / +137.0
     - +25.2 / +15.7 / +5.5
     - +227.7 / +371.4 / +453.0
     - +25.2 / +15.7 / +5.5
   * - ECO top
     - +10.7 / +97.1 / +137.0
     - +25.2 / +15.7 / +5.5
     - +227.7 / +371.4 / +453.0
     - +25.2 / +15.7 / +5.5

Other figures of the runs:

.. list-table::
   :header-rows: 1

   * - figure
     - ``lme_slice``
     - ``lme_slice_eco``
     - ``monviso_lme``
     - ``monviso_lme_eco``
   * - static drop VDD / VSS
     - 0.709% / 0.725%
     - 0.710% / 0.726%
     - 1.22% / 1.50%
     - 1.22% / 1.50%
   * - power
     - 254.87 mW
     - 254.99 mW
     - 1,043.8 mW
     - 1,043.8 mW
   * - DRC markers judged
     - 0
     - 0
     - 0
     - 0
   * - mutants, all / control
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20
   * - coverage, lines / branches
     - 100% / 100%
     - 100% / 100%
     - 99.85% / 99.41%
     - 99.85% / 99.41%
   * - ECO size (cells added, removed, resized, moved; nets routed again)
     -
     - 478, 0, 23, 6; 1,310
     -
     -
   * - record check (main figures within 2% of the recorded ones)
     - 17 of 17
     - 17 of 17
     - 16 of 16
     - 16 of 16

The DRC deck ran on the windows of seed 1 (113 of 561 at the slice, 504 of
2520 at the top), as in every run so far. The slices' mutant survivors are
the three of the frozen draw: needle ``ce`` held at 1 in banks 1 and 4, and
bit 1 of a ``next_tag`` reset value, each argued in the record *Mutant
survivors of the third pass* to change no output.

Own checks
----------

In the same checkout, after the flow and beside the whole runs:

.. list-table::
   :header-rows: 1

   * - check
     - frozen build
     - ECO build
   * - flat timing, func (setup SS, hold FF)
     - +3.5 ps, +9.2 ps
     - +3.3 ps, +9.2 ps
   * - flat timing, shift (setup SS, hold FF)
     - +217.8 ps, +9.2 ps
     - +217.8 ps, +9.2 ps
   * - clock checks, both levels, three corners
     - pass
     - pass
   * - targets (SLVT share, outline, utilization, pins, chains, channels)
     - pass; SLVT slice 15.6%, top 10.7%
     - pass; SLVT slice 15.6%
   * - floorplan
     - pass
     - pass, every macro held to the frozen database
   * - scan flush
     - slice 4 chains, top 20 chains, no miss
     - slice 4 chains, top 20 chains, no miss
   * - four-state
     - pass at both levels
     - pass at both levels
   * - equivalence, slice
     - proved (40 s)
     - proved (45 s)
   * - equivalence, top
     - stopped (see below); run again alone in the same checkout after the
       whole runs: proved (9 s)
     - proved (6 s)
   * - ECO top unchanged
     -
     - pass: database, DEF, netlist and parasitics equal the frozen top's

The top's equivalence check stopped at the start: it runs a nested make,
which judged the stage stamps of the flow at the same moment as the make of
the whole runs, and both wrote one temporary file (``mv: cannot stat
build/lme_slice/global_place.inputs.new``). The stamp now writes a file of
its own for each process (``1bdc155``).

Memory and time
---------------

Sampled every 30 seconds, the machine's used memory peaked at 38.4 GB of 47
GB (11:12, both tops' runs under way) and at 34.1 GB while the slices' runs
and own checks ran side by side (09:32). The four whole
runs and the own checks ended at 13:15, four hours after the build.

Hand-off
--------

``make handoff`` ran next in the same checkout, after the top's equivalence
check, and ended at 13:19 (exit 0, 2.3 GB). It filled
one folder a level of each build: the slices with 16 files each (database,
DEF, GDS, netlist, SPEF at the slow and the fast corner, both modes'
constraints, the abstract, Liberty at three corners, the pin order, both
budget files and the sign-off report) and the tops with 8 (database, DEF,
GDS, netlist, SPEF, both modes' constraints, sign-off report), each with a
manifest of sizes and sha256 sums. The ECO top's folder carries its release
run's report with the verdict FAIL, on the ``frozen`` item above. The
manifests note that ``make signoff`` leaves no summary log beside each
report, so none was packed.

After the release run
---------------------

- A clean CI run of ``1bdc155`` (the stamp fix), with an empty home folder,
  passed every check ("ci: 1 passed, 0 failed") in 31:01, from 13:19:51 to
  13:50:52, beside the DRC run below at nice 10.
- A second draw of the ECO slice's DRC windows (``--only drc --seed 2 -j
  4``, on the working build, whose layout equals the release run's) passed:
  113 of 561 windows, no judged marker, 70,112 markers in the 13 rules that
  stock blocks break too, 46 minutes.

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
