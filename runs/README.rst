Runs
====

One row a run that decided something, newest last. Figures are at the slow
corner (setup) and the fast corner (hold), from the flow's own timing unless
the record says otherwise. The SRAM views are typical only, so every timing
figure is an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - `first placement <2026-12-23-slice-first-placement.rst>`_
     - slice
     - placement
     - -952
     - -2,936
     - not timed
     - not routed
     - not routed
     - not recorded
   * - `first placement <2026-12-23-slice-first-placement.rst>`_, repair added
     - slice
     - placement
     - +5.0
     - 0
     - -8.7
     - not routed
     - not routed
     - 31,074
   * - `first placement <2026-12-23-top-first-placement.rst>`_
     - top
     - placement
     - -8.9
     - -0.045
     - +20.6
     - not routed
     - not routed
     - 208,506
   * - `first route <2026-12-23-slice-first-route.rst>`_
     - slice
     - GDS
     - -57.9
     - -10.7
     - +2.4
     - 0
     - 0
     - 33,093

   * - `CI run <2026-12-24-ci-dee3bda.rst>`_
     - slice
     - GDS
     - -57.9
     - -10.7
     - +2.4
     - 0
     - 0
     - 33,093
   * - `CI run <2026-12-24-ci-dee3bda.rst>`_
     - top
     - placement
     - -33.6
     - -0.19
     - +20.6
     - not routed
     - not routed
     - 208,542

   * - `CI run <2026-12-24-ci-3204a93.rst>`_
     - slice
     - GDS
     - -10.8
     - -0.07
     - +8.7
     - 0
     - 0
     - 34,077
   * - `CI run <2026-12-24-ci-3204a93.rst>`_
     - top
     - placement
     - -2.8
     - -0.003
     - +16.1
     - not routed
     - not routed
     - 208,531

   * - `first full pass <2026-12-24-first-full-pass.rst>`_, func
     - slice
     - GDS, sign-off run
     - +6.5
     - 0
     - +12.1
     - 0
     - 0
     - 33,951
   * - `first full pass <2026-12-24-first-full-pass.rst>`_, shift
     - slice
     - GDS, sign-off run
     - +2,688.2
     - 0
     - +12.1
     - 0
     - 0
     - 33,951
   * - `first full pass <2026-12-24-first-full-pass.rst>`_, func
     - top
     - GDS, sign-off run
     - +25.3
     - 0
     - +10.2
     - 0
     - 0
     - 222,937
   * - `first full pass <2026-12-24-first-full-pass.rst>`_, shift
     - top
     - GDS, sign-off run
     - +154.9
     - 0
     - +10.2
     - 0
     - 0
     - 222,937

   * - `second pass <2026-12-24-second-pass.rst>`_, func
     - slice
     - GDS, whole sign-off run (PASS)
     - +3.1
     - 0
     - +12.0
     - 0
     - 0
     - 33,887
   * - `second pass <2026-12-24-second-pass.rst>`_, shift
     - slice
     - GDS, whole sign-off run (PASS)
     - +2,685.6
     - 0
     - +12.0
     - 0
     - 0
     - 33,887
   * - `second pass <2026-12-24-second-pass.rst>`_, func
     - top
     - GDS, whole sign-off run (OPEN)
     - +24.2
     - 0
     - +9.6
     - 0
     - 0
     - 222,915
   * - `second pass <2026-12-24-second-pass.rst>`_, shift
     - top
     - GDS, whole sign-off run (OPEN)
     - +228.6
     - 0
     - +9.6
     - 0
     - 0
     - 222,915

   * - `third pass <2026-12-24-third-pass.rst>`_, func
     - slice
     - GDS, whole sign-off run (PASS)
     - +3.1
     - 0
     - +12.0
     - 0
     - 0
     - 33,887
   * - `third pass <2026-12-24-third-pass.rst>`_, shift
     - slice
     - GDS, whole sign-off run (PASS)
     - +2,685.6
     - 0
     - +12.0
     - 0
     - 0
     - 33,887
   * - `third pass <2026-12-24-third-pass.rst>`_, func
     - top
     - GDS, whole sign-off run (PASS)
     - +11.0
     - 0
     - +9.1
     - 0
     - 0
     - 222,925
   * - `third pass <2026-12-24-third-pass.rst>`_, shift
     - top
     - GDS, whole sign-off run (PASS)
     - +217.8
     - 0
     - +9.1
     - 0
     - 0
     - 222,925
   * - `ECO trial without flag buffers <2026-12-25-eco.rst>`_, func
     - ECO slice
     - ECO stage, extracted
     - -220.1
     - -1.3
     - +12.0
     - 0
     - 0
     - 33,933
   * - `ECO <2026-12-25-eco.rst>`_, func
     - ECO slice
     - GDS, whole sign-off run (PASS)
     - +3.1
     - 0
     - +12.0
     - 0
     - 0
     - 33,935
   * - `ECO <2026-12-25-eco.rst>`_, shift
     - ECO slice
     - GDS, whole sign-off run (PASS)
     - +2,685.6
     - 0
     - +12.0
     - 0
     - 0
     - 33,935
   * - `release 1.0 <2026-12-25-release.rst>`_, func, sign-off slack
     - slice
     - GDS, release run (PASS)
     - +2.5
     - 0
     - +10.9
     - 0
     - 0
     - 33,887
   * - `release 1.0 <2026-12-25-release.rst>`_, func, sign-off slack
     - ECO slice
     - GDS, release run (PASS)
     - +2.6
     - 0
     - +10.9
     - 0
     - 0
     - 33,935
   * - `release 1.0 <2026-12-25-release.rst>`_, func, sign-off slack
     - top
     - GDS, release run (PASS)
     - +10.7
     - 0
     - +5.5
     - 0
     - 0
     - 222,925
   * - `release 1.0 <2026-12-25-release.rst>`_, func, sign-off slack
     - ECO top
     - GDS, release run (FAIL on ``frozen``, a fault of its configuration; see the record)
     - +10.7
     - 0
     - +5.5
     - 0
     - 0
     - 222,925
   * - `ECO with the added tests <2026-12-25-eco-tests.rst>`_, func, sign-off slack
     - ECO slice
     - GDS, whole sign-off run, release bars (PASS)
     - +2.6
     - 0
     - +10.9
     - 0
     - 0
     - 33,935
   * - `ECO with the added tests <2026-12-25-eco-tests.rst>`_, func, sign-off slack
     - ECO top
     - GDS, whole sign-off run, release bars (FAIL on ``frozen``, a fault of its configuration; see the record)
     - +10.7
     - 0
     - +5.5
     - 0
     - 0
     - 222,925
   * - `release 1.1 <2026-12-26-release-1.1.rst>`_, func, sign-off slack
     - slice
     - GDS, release run (PASS)
     - +2.5
     - 0
     - +10.9
     - 0
     - 0
     - 33,887
   * - `release 1.1 <2026-12-26-release-1.1.rst>`_, func, sign-off slack
     - ECO slice
     - GDS, release run (PASS)
     - +2.6
     - 0
     - +10.9
     - 0
     - 0
     - 33,935
   * - `release 1.1 <2026-12-26-release-1.1.rst>`_, func, sign-off slack
     - top
     - GDS, release run (PASS)
     - +10.7
     - 0
     - +5.5
     - 0
     - 0
     - 222,925
   * - `release 1.1 <2026-12-26-release-1.1.rst>`_, func, sign-off slack
     - ECO top
     - GDS, release run (PASS)
     - +10.7
     - 0
     - +5.5
     - 0
     - 0
     - 222,925
   * - `ENABLE writes, top laid out again <2026-12-26-enable-write.rst>`_, func, before the ECO stage
     - top
     - GDS
     - -1.6
     - -0.002
     - +10.5
     - 0
     - 0
     - 222,911
   * - `ENABLE writes, top laid out again <2026-12-26-enable-write.rst>`_, func, sign-off slack
     - top
     - GDS, whole run (PASS)
     - +1.1
     - 0
     - +9.9
     - 0
     - 0
     - 222,911
   * - `ENABLE writes, top laid out again <2026-12-26-enable-write.rst>`_, func, sign-off slack
     - ECO top
     - GDS, whole run (PASS)
     - +1.1
     - 0
     - +9.9
     - 0
     - 0
     - 222,911

Area is the design area that the flow reports (cells and macros), in um2.

Records without a layout run: `mutant survivors of the third pass
<2026-12-25-mutants.rst>`_, `worst paths of the frozen build
<2026-12-25-worst-paths.rst>`_, `CI time <2026-12-25-ci-time.rst>`_, `one-bit test of the exact compare
<2026-12-25-exact-flips.rst>`_, `mutant draws of the ECO slice
<2026-12-25-mutant-draws.rst>`_.
