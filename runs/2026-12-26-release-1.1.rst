Release 1.1 run
===============

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean checkout of
``f3b4ea1`` with an empty build folder, plain make as the README says, from
23:35 UTC on 2026-12-25 to 04:39 UTC on 2026-12-26 (5 h 04 min), and ``make
handoff`` followed in the same checkout (04:42 to 04:43, exit 0). It built the frozen and the ECO build to GDS from
committed files, made the whole sign-off run of each level of each build
with the release bars (two runs side by side, ``-j 4`` each), and ran the
project's own checks on both builds. A first start at 23:27 from ``9f59f92``
was stopped by hand during the slice's clock tree stage, when the engine's
abstract was found to give its supply pins only the M8 straps' ends at the
die's edge; ``f3b4ea1`` writes every M8 and M9 strap.

Before the run
--------------

- The changes of this release: the ECO top's ``[frozen]`` table starts at the
  frozen top's final netlist with ``keep = ["ports", "netlist",
  "clock_tree"]``, and its ``tool:`` row left ``signoff/pending``
  (``29070c1``); each top takes every slice at its own run's power
  (``29070c1``); the engine's abstract and timing views, the written
  constraints, and the view check (``5e52299``, ``b805173``, ``432d9a9``,
  ``f3b4ea1``).
- A trial of the new ``[frozen]`` table alone (``--only frozen``) on the
  working build passed 3 of 3 items with 0 changes each.
- The figures that the power change moves were recorded in runs of their own
  (``--only power --record``, commit ``9f59f92``): the frozen top's power
  1,043.8 to 1,042.16 mW, the ECO top's 1,043.8 to 1,042.64 mW.

Builds
------

``make flow eco`` took 29 minutes (23:35 to 00:04, stages at four threads,
with the own checks that need only the flow starting beside it). The rebuilt
final DEF, netlists, parasitics, timing views and written constraints of the
slice, the ECO slice and the top, and the engine's abstract and views, are
byte for byte those of the working build on which the views were made and
first checked.

Whole runs
----------

.. list-table::
   :header-rows: 1

   * - configuration
     - time (UTC)
     - verdict
     - checks
   * - ``lme_slice``
     - 00:04 to 01:34
     - SIGNOFF PASS
     - 31 passed; frozen, antenna and levels not applicable
   * - ``lme_slice_eco``
     - 00:10 to 01:49
     - SIGNOFF PASS
     - 32 passed; antenna and levels not applicable
   * - ``monviso_lme``
     - 01:40 to 04:24
     - SIGNOFF PASS
     - 30 passed; frozen, antenna, rebuilt and faults not applicable
   * - ``monviso_lme_eco``
     - 01:49 to 04:39
     - SIGNOFF PASS
     - 31 passed; antenna, rebuilt and faults not applicable

Verdict lines, as the runs printed them:

.. code-block:: text

   SIGNOFF PASS lme_slice: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS lme_slice_eco: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS monviso_lme: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS monviso_lme_eco: 31 passed; not applicable: antenna, rebuilt, faults
   make signoff exit 0

The ECO top's ``frozen`` check, from its run:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 122 s

The tops' DRC ran on the same 504 of 2520 windows (seed 1) side by side and
was most of their time: 9,854 s and 10,155 s, about twice its time in the
release 1.0 run, at 2 to 3 windows a minute while the runs' other checks
shared their four jobs and near 5 a minute after. The whole make took 5 h 04
min; release 1.0's, started with ``-j 8``, took 4 h 14 min.

Figures
-------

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
     - 1.216% / 1.496%
     - 1.217% / 1.497%
   * - power
     - 254.87 mW
     - 254.99 mW
     - 1,042.16 mW
     - 1,042.64 mW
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
   * - frozen (ECO size: cells added, removed, resized, moved; nets routed again)
     - not applicable
     - 478, 0, 23, 6; 1,310
     - not applicable
     - ports, netlist, clock tree: 0 changes each
   * - record check (main figures within 2% of the recorded ones)
     - 17 of 17
     - 17 of 17
     - 16 of 16
     - 16 of 16

Every figure equals release 1.0's but the tops' power and drop, which now
take each slice at its own run's power (1,043.8 mW and 1.218% / 1.498% in
release 1.0, with 255.28 mW a slice).

The engine's views
------------------

``make views-check`` and ``make views-check-eco`` (among the own checks)
passed on both builds. Their output on the frozen build:

.. code-block:: text

   abstract build/monviso_lme/abstract/monviso_lme.lef: 572 pins against 572 in the DEF
   late derate 1.05 from build/monviso_lme/sdc/monviso_lme.func.sdc, applied to the views' delay arcs
   slow view build/monviso_lme/abstract/monviso_lme_slow.lib: 570 signal and 2 supply pins against 570 and 2 in the DEF
   typical view build/monviso_lme/abstract/monviso_lme_typical.lib: 570 signal and 2 supply pins against 570 and 2 in the DEF
   fast view build/monviso_lme/abstract/monviso_lme_fast.lib: 570 signal and 2 supply pins against 570 and 2 in the DEF
   fast     APB clock to output        34 arcs, largest difference   +0.22 ps (apb_prdata[22])
   fast     APB setup                  49 arcs, largest difference   +1.04 ps (apb_paddr[7])
   fast     ingress clock to output     1 arcs, largest difference   -0.13 ps (s_axis_tready)
   fast     ingress setup             293 arcs, largest difference   +1.02 ps (s_axis_tkeep[23])
   fast     match clock to output     137 arcs, largest difference   -0.41 ps (m_axis_tdata[51])
   fast     match setup                 1 arcs, largest difference   +0.48 ps (m_axis_tready)
   slow     APB clock to output        34 arcs, largest difference   +0.76 ps (apb_prdata[4])
   slow     APB setup                  49 arcs, largest difference   +1.81 ps (apb_paddr[9])
   slow     ingress clock to output     1 arcs, largest difference   -0.52 ps (s_axis_tready)
   slow     ingress setup             293 arcs, largest difference   +1.61 ps (s_axis_tkeep[23])
   slow     match clock to output     137 arcs, largest difference   -0.56 ps (m_axis_tdata[13])
   slow     match setup                 1 arcs, largest difference   +0.63 ps (m_axis_tready)
   typical  APB clock to output        34 arcs, largest difference   +0.49 ps (apb_prdata[4])
   typical  APB setup                  49 arcs, largest difference   +1.46 ps (apb_paddr[7])
   typical  ingress clock to output     1 arcs, largest difference   -0.45 ps (s_axis_tready)
   typical  ingress setup             293 arcs, largest difference   +1.48 ps (s_axis_tkeep[23])
   typical  match clock to output     137 arcs, largest difference   -0.75 ps (m_axis_tdata[84])
   typical  match setup                 1 arcs, largest difference   +0.70 ps (m_axis_tready)
   PASS views: the abstract's and every timing view's pins equal the DEF's, and every interface arc lies within 3 ps of final timing

The ECO build's lines are the same, word for word but for the folder names:
its views differ from the frozen ones only where a path passes through the
ECO slices' views, by less than a tenth of a picosecond. The check failed, as it must, on each
of the three damaged copies that it builds (the lines that it grepped for):

.. code-block:: text

   FAIL views: the abstract has no pin m_axis_tvalid
   FAIL views: slow view: no pin s_axis_tvalid
   FAIL views: slow ingress setup s_axis_tdata[0]: the view gives -155.53 ps, final timing -162.12 ps (+6.60 ps)

Before the tolerance was fixed, a first version of the check that read the
views' clock-to-output arcs without the late derate failed on every such arc
(19 to 39 ps short, 5%), which is how the views' treatment of derates was
found (``tools/README.rst``, Notes).

Own checks
----------

Every own check of both builds passed, and ``make signoff`` exited 0: flat
timing (frozen func +3.5 ps setup at SS and +9.2 ps hold at FF, shift
+217.8 ps; ECO func +3.3 ps and +9.2 ps, shift +217.8 ps), the clock, target
and floorplan checks, scan flush, four-state runs, equivalence of both levels,
``make eco-top-unchanged``, the views checks of both builds, and the one-bit
test of the frozen compare with its bit-7 fault case.

Hand-off
--------

``make handoff`` filled the four folders in 67 s (2.3 GB): 17 files in each
slice folder and 13 in each top folder, each with a manifest. The tops' now
hold the engine's abstract and three timing views and the written
constraints of both modes, the slices' the written constraints, and every
folder the summary of its whole run (``signoff_summary.txt``). The ECO top's
folder takes its database, DEF, GDS, netlist and parasitics from its own
build (copies of the frozen top's) and its constraints and views from its own
sessions.

Not checked
-----------

- The DRC deck ran on the windows of seed 1 (113 of 561 at the slice, 504 of
  2520 at the top), as in every release run. Other draws passed earlier on
  layouts equal to these (slice seeds 2 to 4, ECO slice seeds 2 and 3, top
  seeds 2 and 3); the windows that no draw took were not checked.
- Every timing figure rests on the SRAMs' typical-only views with a 10%
  derate.
- The engine's views cover the ``func`` mode only, and their arcs were
  compared with final timing at the setup and clock-to-output arcs of the
  ingress, match and APB pins; hold arcs, reset and scan pins' arcs, and the
  clock tree paths were not compared.
- CI ran once after the release run, on ``e9ed03b`` (the release commit's
  code with documents added), not on the release commit itself.

After the release run
---------------------

A clean CI run of ``e9ed03b`` with an empty home folder (``.ci/run``), with
nothing else running but document edits, passed ("ci: 1 passed, 0 failed")
in 34.0 minutes (2,040 s), from 04:42 to 05:16, over the 30-minute aim. Its longest
branch was the ECO top's bench, coverage and mutant run (1,626 s), which
this release did not change; the release's own additions to the CI graph
are the interface paths and the written constraints in the final timing
sessions, some seconds.
