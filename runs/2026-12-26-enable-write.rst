ENABLE writes during a core reset, and the top laid out again
=============================================================

The fault
---------

While the core domain was in reset, and for the two or three ``apb_clk``
edges after ``core_rst_n`` rose until STATUS[8] fell, a write to ENABLE ended
with OKAY. The register block holds ENABLE at 0 while its synchronized core
reset is 1, so a write during the reset was lost. A write in the first
``apb_clk`` cycle after the reset was worse: it was decoded while the reset
was still seen, completed after it had gone, and took effect, so the slices
were enabled on the tables that the reset had just cleared. Loads and counter
reads were already refused with ``apb_pslverr`` in the same state.

The cause was in the transfer control of ``rtl/lme_regs.sv``: in state IDLE
every access that does not wait was answered with ``apb_pready`` and no
error, whatever the synchronized core reset was.

The mend (``eefd138``) sets ``apb_pslverr`` in the setup cycle of an ENABLE
write while that reset is seen, and a write that ends with an error updates
no register, which also covers a reset that ends between the setup and the
access cycle. No other register loses a write this way: LOAD_ADDR and
LOAD_DATA_LO are reset by the APB reset alone, and ERROR, which the core reset
holds at 0, has nothing for a clearing write to clear. The interface
document's Resets and Requests that meet say what the block now does
(``c45ddc0``).

The test
--------

The engine bench's ``test=resets`` (``80a4eab``) writes 0xf to ENABLE during
a long core reset, and again in the first ``apb_clk`` cycle after a second
core reset ends (the cycle in which the existing load check runs). Both must
end with ``apb_pslverr`` and leave ENABLE at 0, ``s_axis_tready`` must stay
low after the reset, and an ENABLE write once STATUS[8] reads 0 must end
without an error and take effect. On the RTL before the mend the run fails
(seed 1; seeds 1 to 13 fail the same way):

.. code-block:: text

   BENCH FAIL resets cycle 4200: an ENABLE write during a core reset ended without pslverr
   BENCH FAIL resets cycle 6347: an ENABLE write in the first apb_clk cycle after a core reset ended without pslverr
   BENCH FAIL resets cycle 6377: ENABLE after a write in the first apb_clk cycle after a core reset: 008 reads 0000000f, expected 00000000
   BENCH FAIL resets cycle 6663: after a core reset: 008 reads 0000000f, expected 00000000
   BENCH FAIL resets: 198 errors

A copy of the mended block that refuses every ENABLE write fails the last
check (``write of 0000000f to 008 ended with pslverr``). With the mend every
engine run passes, ``test=resets`` also at seeds 1 to 26 (all 13 phases of
the two clocks), and the ECO build's patches apply unchanged, its
``test=resets`` failing before the mend and passing after it. Sign-off
``--only bench,coverage`` of the mended engine: bench 15 of 15, coverage
99.852% of lines (1,351 of 1,353) and 99.411% of branches (506 of 509), the
same points uncovered as before.

The bench cannot read STATUS[8] during the write itself, so that the first
write after the reset falls while STATUS[8] is 1 is known from the RTL and
from the unmended block accepting it, not measured. A write decoded just
before the reset is seen ends with OKAY and is then cleared by the reset, as
a write just before the reset would be; no test covers that cycle.

The top laid out again
----------------------

The register block is in the top, so the top was laid out again from its
synthesis on, with the same scripts (``eefd138``). The slices were rebuilt
from committed files and are unchanged. Synthesis gave 24,464 cells in the
spine (sign-off's count; 24,429 before).

The route stage's repair fell short of its 20 ps aim (-6.5 ps at SS on the
global route's wires after it), and the extracted wires of the finished route
missed:

.. code-block:: text

   final_func_summary.rpt (layout tool):
   slow    setup WNS    -1.6 TNS      -1.6  hold WNS    25.5 TNS       0.0
   signoff --only timing:
   fail setup/func/SS: -0.002109 ns (at least 0), m_axis_tready to u_merge.m_axis_tdata[49]$_DFFE_PP_/D; 2 of 15446 endpoints miss

It is the match port class of *Worst paths of the frozen build*:
``m_axis_tready`` has 330 ps of input delay from the mean arrival, and its
handshake term runs through an input buffer, an OR gate and a chain of six
buffers to the skid and output registers of the merge, which are clocked
about 60 ps before the reference on the early clock.

Two ways to close it on the routed database were tried, each from the same
``route.odb`` (the layout tool's timing at SS):

.. list-table::
   :header-rows: 1

   * - trial
     - layout tool
     - sign-off
   * - none
     - -1.6 ps
     - -2.1 ps
   * - threshold swaps only (every cell of the worst paths to SLVT where hold
       kept 10 ps at FF): one swap, then every cell of the worst path was SLVT
     - +1.7 ps
     - -0.1 ps
   * - one round of setup repair on the extracted wires (sizes only), the
       changed nets routed again
     - +3.4 ps
     - +1.1 ps

The second became the top's ECO stage (``flow/top/eco.tcl``, ``417e164``),
between routing and the final views: it extracts the routed top, repairs
setup toward 12 ps (30 cells resized: 22 up, 5 down, 3 to another threshold),
repairs hold only if an end fell below 10 ps (none did), and routes the
changed nets again (0 router violations, 0 antenna faults, 14 s in all). The
repair cannot reach its aim on these paths: every cell on the worst one is
SLVT and sized, and the rest is the buffer chain's structure. The top's setup
slack at SS is therefore 1.1 ps at sign-off, against 10.7 ps on the layout
that release 1.1 signed off.

Whole runs
----------

The flow rebuilt both builds from committed files in an emptied working build
(``make flow eco``, 6 min at four threads a stage), with the top's ECO stage
added before the tops' runs. The slices' inputs are those of release 1.1. Each
level had its whole sign-off run in that build, two side by side at ``-j 4``,
each slice before its top; the tops ran at ``c45ddc0`` with the release bars
(``--release``), the slices at ``eefd138`` without them (their files are the
same at ``c45ddc0``, and ``signoff/pending`` is empty, so the bars change
nothing there).

.. list-table::
   :header-rows: 1

   * - configuration
     - time (UTC)
     - verdict
     - checks
   * - ``lme_slice``
     - 14:13 to 14:54
     - SIGNOFF PASS
     - 31 passed; frozen, antenna and levels not applicable
   * - ``lme_slice_eco``
     - 14:13 to 14:59
     - SIGNOFF PASS
     - 32 passed; antenna and levels not applicable
   * - ``monviso_lme``
     - 15:01 to 16:09
     - SIGNOFF PASS
     - 30 passed; frozen, antenna, rebuilt and faults not applicable
   * - ``monviso_lme_eco``
     - 15:01 to 16:13
     - SIGNOFF PASS
     - 31 passed; antenna, rebuilt and faults not applicable

.. code-block:: text

   SIGNOFF PASS lme_slice: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS lme_slice_eco: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS monviso_lme: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS monviso_lme_eco: 31 passed; not applicable: antenna, rebuilt, faults
   PASS  frozen       3 of 3 items passed, 62 s      (monviso_lme_eco)
   PASS  drc          3 of 3 items passed, 4080 s    (monviso_lme; 4323 s for the ECO top)

DRC drew the default 504 of 2520 windows at the top; the tops' DRC took 68 and
72 minutes side by side, against 9,854 and 10,155 s in the release 1.1 run. The
tops' ``record`` check passed against the figures of release 1.1's top (the
setup slack moved by 9.6 ps, within 2% of the period); the moved figures were
then recorded (``--only size,placement,routing,power,slack --record`` on each
top).

``make own-checks own-checks-eco`` passed: flat timing, targets, floorplan,
scan flush, four-state, equivalence of each level's last netlist (the top's
with the ECO stage's sizes: EQUIVALENT), the engine's views against its final
timing with the check's three damaged copies failing, the ECO's one-bit test
on the frozen RTL with its bit-7 fault case, and the ECO top's sameness to
the frozen top.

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
     - +1.1 / +83.4 / +121.5
     - +24.6 / +16.3 / +9.9
     - +227.6 / +369.4 / +450.4
     - +24.6 / +16.3 / +9.9
   * - ECO top
     - +1.1 / +83.4 / +121.5
     - +24.6 / +16.3 / +9.9
     - +227.6 / +369.4 / +450.4
     - +24.6 / +16.3 / +9.9

The top before and after, against release 1.1's top:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 top
     - top at ``c45ddc0``
   * - setup / hold, func, sign-off
     - +10.7 ps SS / +5.5 ps FF
     - +1.1 ps SS / +9.9 ps FF
   * - shift setup SS
     - +227.7 ps
     - +227.6 ps
   * - flat timing, func setup SS / hold FF (both builds)
     - +3.5 (ECO +3.3) / +9.2 ps
     - +2.7 / +10.5 ps
   * - flat timing, shift setup SS
     - +217.8 ps
     - +217.6 ps
   * - spine cells, synthesized / routed
     - 24,429 / 30,818
     - 24,464 / 30,865
   * - SLVT share
     - 10.7%
     - 10.6%
   * - port registers against their mean / R5 ends apart (SS)
     - 6.2 / 4.1 ps
     - 7.5 / 3.0 ps
   * - static drop VDD / VSS
     - 1.216% / 1.496%
     - 1.217% / 1.663%
   * - power, engine (ECO engine)
     - 1,042.16 (1,042.64) mW
     - 1,042.02 (1,042.50) mW
   * - wire length
     - 340,941 um
     - 339,299 um
   * - engine views against final timing, largest difference
     - 1.81 ps setup, 0.76 ps clock to output
     - 1.95 ps setup, 0.78 ps clock to output

The VSS drop's worst point is a clock leaf buffer of the south band
(``clkbuf_leaf_0_clk_registers3870`` at 159.084, 3.78 um). Coverage of the
engine is 99.852% of lines and 99.411% of branches (ECO 99.853% and 99.413%),
mutants 30 of 30 and 20 of 20 at both tops. The slices' figures equal release
1.1's.

CI
--

``.ci/run`` on a clean clone of ``1a72d42`` with an empty home folder, on
the otherwise idle machine, passed from 16:50:18 to 17:05:26 (15 min 08 s),
with the top's ECO stage in its flow: ``ci: 1 passed, 0 failed``. The
release 1.1 record's run of ``e9ed03b`` had taken 34.0 minutes with nearly
the same graph.

What was not done
-----------------

- No release run from a clean checkout was made: the sign-off runs ran in the
  working build (flow rebuilt from committed files, stages rerun on content).
  ``make handoff`` then filled the four folders from that build (16 s, 2.3 GB,
  exit 0, each folder's sign-off PASS). The final DEF, netlist, parasitics,
  GDS and databases of the top, rebuilt after the comment change of
  ``flow/top/eco.tcl``, are byte for byte those that the runs judged.
- DRC judged the top's default draw in the whole runs, and seeds 2 and 3 in
  runs of their own (``--only drc --seed N``, both tops PASS each time; 3,319
  and 3,320 s side by side for seed 2, 2,987 s each for seed 3); the other
  windows are unchecked on this layout.
- The match port paths keep only 1.1 ps of setup slack at sign-off. A wider
  margin needs a different fanout of the handshake term (a tree in place of
  the chain) or an earlier input register, which this change did not take on.
