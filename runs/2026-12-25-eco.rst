ECO: case-insensitive compare
=============================

The case-insensitive compare was built as an ECO on the frozen slice's final
database (``make eco``, stage ``flow/eco/nocase.tcl``), and the ECO slice and
then the ECO top were judged by whole sign-off runs of their own
configurations (``-j 8 --record``). The frozen build is that of the third
pass; its RTL, scripts and databases are unchanged. The ECO top is the frozen
top's database, timed with the ECO slice's views, with the ECO slice's GDS
merged into its four places.

The stage
---------

The site finder read the frozen netlist and found, for each of the 64 bytes,
the XOR or XNOR gate of history bit 5: 50 gates that give 1 for equal bits and
14 that give 1 for differing bits. The stage added 470 cells (six letter-test
cells and one gate a byte, 14 inverters, eight flag buffers), wired 1,046 nets
again and routed them with no router violation.

Before repair the routed ECO missed setup by 95 ps at SS, on the paths from
each bank's ``nocase`` register to ``done_valid`` and ``done_match``. In the
first trial without flag buffers the register drove nine loads across its
bank at an 811 ps slew, and setup missed by 220 ps there. With a buffer amid
each bank's bytes, two rounds of repair on extracted parasitics (sizing and
buffering only, no logic rebuilt) gave +3.2 ps. The flow's timing of the final
ECO slice equals the frozen one at the worst endpoint, a port path that the
change does not touch.

.. list-table:: Flow timing of the slice, worst setup at SS and hold at FF (ps)
   :header-rows: 1

   * - build
     - func setup
     - func hold
     - shift setup
     - design area (um2)
   * - frozen
     - +3.1
     - +12.0
     - +2,685.6
     - 33,887
   * - ECO
     - +3.1
     - +12.0
     - +2,685.6
     - 33,935

.. list-table:: Compare paths at SS, worst slack of each bank's reads into the compare (ps)
   :header-rows: 1

   * - bank
     - needle, frozen
     - needle, ECO
     - history, frozen
     - history, ECO
   * - 0
     - +5.3
     - +4.4
     - +149.6
     - +72.7
   * - 1
     - +8.7
     - +5.9
     - +135.0
     - +78.1
   * - 2
     - +5.3
     - +5.2
     - +134.8
     - +67.8
   * - 3
     - +14.8
     - +21.2
     - +138.5
     - +66.1
   * - 4
     - +14.8
     - +3.3
     - +144.8
     - +81.0
   * - 5
     - +12.3
     - +4.1
     - +161.5
     - +101.9
   * - 6
     - +15.7
     - +4.8
     - +148.1
     - +97.7
   * - 7
     - +7.5
     - +5.8
     - +133.0
     - +82.5

The figures come from ``make path-reports`` on both builds (slice alone;
flat timing gives the same slacks in all four copies). The history side lost
about 70 ps to the letter test and kept more than 66 ps.

.. image:: pictures/lme_slice_eco_final.png
   :width: 200
   :alt: routed ECO slice

Slice sign-off
--------------

The whole run of ``signoff/lme_slice_eco.toml`` on commit ``b4f92df`` ended
SIGNOFF PASS with 31 checks passed (antenna, levels and record not
applicable), in 76 minutes on a loaded machine. Its bench had not yet the
ECO's own test, so the bench, coverage, mutant, gate-simulation and fault
checks were run again with ``test=nocase`` in (``--only
lock,design,bench,coverage,mutants,gatesim,faults --record``) and passed.

.. list-table::
   :header-rows: 1

   * - item
     - ECO slice
     - frozen slice (third pass)
   * - setup func SS / TT / FF (ps)
     - +2.6 / +72.1 / +104.2
     - +2.5 / +72.1 / +104.2
   * - hold func SS / TT / FF (ps)
     - +25.8 / +18.0 / +10.9
     - +25.8 / +18.0 / +10.9
   * - shift setup SS (ps)
     - +2,711.7
     - +2,711.7
   * - static drop VDD / VSS
     - 0.710% / 0.726%
     - 0.709% / 0.725%
   * - power
     - 254.99 mW
     - 254.87 mW
   * - cells added, removed, resized, moved
     - 478, 0, 23, 6 (goals 517, 0, 64, 64)
     - 
   * - nets routed again
     - 1,310 (goal 2,092)
     - 
   * - frozen ports, pins, pin order, outline, clock tree
     - 0 changes each
     - 
   * - equivalence with the resynthesized ECO RTL
     - proved
     - 
   * - DRC
     - 0 markers, 113 of 561 windows
     - 0 markers, 113 of 561 windows
   * - mutants
     - 28 of 30 (one proved equivalent), 19 of 20
     - 28 of 30, 19 of 20
   * - faults
     - ``nocase_tied`` and ``sram_moved`` caught
     - ``nocase_tied`` caught

The whole run's bench left one survivor in the fold logic (mutant 9, a bit of
the ``8'h61`` bound in bank 1), which ``test=nocase`` catches in the second
run. The other survivors are the frozen slice's three (needle ``ce`` held at
1 in banks 1 and 4, and bit 1 of bank 3's ``next_tag`` reset value), which the
record of the mutant survivors shows to change no output.

Own checks on the ECO build
---------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, func
     - setup +3.3 ps SS, hold +9.2 ps FF (frozen +3.5 and +9.2)
   * - flat timing, shift
     - setup +217.8 ps SS, hold +9.2 ps FF
   * - floorplan held to the frozen databases
     - slice: die, 26 macros and 245 pins as frozen; top: die, four slices
       and 572 pins as frozen; a copy with one SRAM moved 3 um fails
       ``frozen_macros``
   * - SLVT share, clock arrivals
     - slice 15.6% of 90,145 cells; port registers within 11.7 ps (slice)
       and 6.2 ps (top); ingress and match ends 4.1 ps apart
   * - scan flush
     - 4 chains (slice) and 20 chains (top) pass
   * - four-state
     - pass at both levels
   * - equivalence with the ECO RTL
     - slice proved in 58 s, top proved in 13 s

Top sign-off
------------

The whole run of ``signoff/monviso_lme_eco.toml`` (commit ``4f2e94c``, with
the ECO's tests in both benches) passed 29 checks and failed one, in 98
minutes. An earlier try of the same run, beside a CI run, was stopped by the
machine running out of memory, and a second was stopped by hand for the same
reason.

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 14 s
           error run: frozen.start is the final layout itself
   PASS  drc          3 of 3 items passed, 5887 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL monviso_lme_eco (not signed off): 29 passed; failed: frozen

The ECO top keeps the frozen top's layout byte for byte, since the ECO slice's
pins, outline and views leave it nothing to change, so the command has no
change to measure and stops. The item now stands in ``signoff/pending`` as a
tool row, and ``make eco-top-unchanged`` stands in for it: the ECO top's
database, DEF, netlist and parasitics equal the frozen top's, and a copy with
one cell moved is told apart. The floorplan check also holds the ECO top's
die, pins and slice places to the frozen DEF.

.. list-table::
   :header-rows: 1

   * - item
     - ECO top
     - frozen top (third pass)
   * - setup func SS / TT / FF (ps)
     - +10.7 / +97.1 / +137.1
     - +10.7 / +97.1 / +137.0
   * - hold func SS / TT / FF (ps)
     - +25.2 / +15.7 / +5.5
     - +25.2 / +15.7 / +5.5
   * - shift setup SS (ps)
     - +227.7
     - +227.7
   * - static drop VDD / VSS
     - 1.22% / 1.50%
     - 1.22% / 1.50%
   * - power
     - 1,044 mW
     - 1,044 mW
   * - DRC, LVS
     - 0 markers (504 of 2520 windows), LVS pass
     - 0 markers, LVS pass
   * - levels
     - the ECO slice's run says PASS
     - the slice's run says PASS
   * - mutants
     - 30 of 30, 20 of 20
     - 30 of 30, 18 of 20

Not run: the release runs of either build, and other draws of the DRC
windows for the ECO build.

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
