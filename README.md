# Monviso-LME

Monviso-LME is the multi-literal log search engine of the analytics
accelerator. It takes a 256-bit AXI4-Stream beat each cycle at 1.5 GHz
(48 GB/s), splits it into four 8-byte shards, and searches each shard's
streams for a loaded set of needles in a slice of its own. Each slice filters
bytes through prefix masks, hashes the hits into a candidate table, queues the
candidates in stream order and verifies them byte for byte in eight banks.
Confirmed matches leave as 64-bit records on a 128-bit AXI4-Stream. The engine
is built in ASAP7 at the slow corner (SS, 0.63 V, 100 C) as two levels: the
hardened slice `lme_slice`, placed four times, and the top `monviso_lme` with
the spine and the APB register block.

<img src="runs/pictures/monviso_lme_final.png" width="200" alt="routed engine">

The routed engine: the four slices, the west pair mirrored, and the spine
between them with the ingress band at the south end and the merge, register
block and APB band at the north end.

## Status

There are two builds. The **frozen** build is the design as signed off at RTL
freeze (commit `3845d51`) with one later fix in the register block: a write to
ENABLE while the core domain is in reset ends with `apb_pslverr` (commit
`eefd138`). The **ECO** build adds the case-insensitive compare as an ECO on
the frozen slice's final database (`flow/eco/nocase.tcl`), with its RTL and
test changes as patches in `eco/` that make applies to a copy of the sources.
Both builds share the top's layout, which was laid out again for the register
block's fix and closed by the top's ECO stage (`flow/top/eco.tcl`, setup repair
on the extracted wires of the routed top).

The figures below come from the whole sign-off runs at commit `c45ddc0`
(run record *ENABLE writes during a core reset, and the top laid out again*),
unless a row names another. The flow rebuilt both builds to GDS from committed
files in the working build, each level of each build had its whole sign-off
run (the tops with the release bars), and the project's own checks of both
builds passed. Later commits change only documents, run records, a comment of
the ECO stage and the recorded figures.

- Frozen build: **signed off**. `lme_slice` and then `monviso_lme` ended
  SIGNOFF PASS.
- ECO build: **signed off**. `lme_slice_eco` and then `monviso_lme_eco` ended
  SIGNOFF PASS.
- Every own check of both builds passed (`make own-checks own-checks-eco`),
  the check of the engine's views among them.

The slices are those of **release 1.1** (commit `f3b4ea1`, run record *Release
1.1 run*): their inputs are unchanged, they were rebuilt from them, and their
runs gave release 1.1's figures. Release 1.1 was the last release run from a
clean checkout; none has been made of the current top.

The ECO's compare-path figures come from `make path-reports` on the ECO slice's
layout (record *Worst paths of the frozen build*, and the ECO record for after
the ECO). Both levels' and both builds' recorded figures are in
`runs/signoff.csv`. A clean CI run of `1a72d42` with an empty home folder
passed in 15 minutes on an idle machine (record *ENABLE writes during a core
reset, and the top laid out again*), within the 30-minute aim; one of
`e9ed03b` had taken 34. Timing rests on typical-only SRAM views with a 10% derate, so it is an
estimate.

| target | specification | frozen build | ECO build | from (whole runs at commit `c45ddc0`, record *ENABLE writes during a core reset, and the top laid out again*) |
|---|---|---|---|---|
| core clock, slice | 666.7 ps at SS, 0.63 V, 100 C | setup +2.5 ps SS, hold +10.9 ps FF; shift +2,711.7 ps | setup +2.6 ps SS, hold +10.9 ps FF; shift +2,711.7 ps | slice sign-off runs |
| core clock, top | 666.7 ps | setup +1.1 ps SS, hold +9.9 ps FF (slices by their views); shift +227.6 ps | setup +1.1 ps SS, hold +9.9 ps FF (ECO slices by their views); shift +227.6 ps | top sign-off runs |
| flat timing across both levels | must close | func setup +2.7 ps SS, hold +10.5 ps FF; shift +217.6 ps | func setup +2.7 ps SS, hold +10.5 ps FF; shift +217.6 ps | `make flat-timing`, `make flat-timing-eco` |
| case-insensitive compare | nocase folds ASCII letters only | exact compare | every byte pair as specified; compare paths +3.3 ps (needle) and +66.1 ps (history) worst at SS | ECO benches `test=nocase` in the ECO runs; paths: `make path-reports` on the ECO slice's layout, which these runs took unchanged from release 1.1 (record *ECO: case-insensitive compare*) |
| ECO size | outline, pins, macros and clock tree as frozen | | 478 cells added, 0 removed, 23 resized, 6 moved, 1,310 nets routed again; frozen items unchanged | ECO slice sign-off (`frozen`, goals) |
| ingress rate | 32 bytes a cycle | 32.00 | 32.00 | engine bench, `test=workload` |
| match latency at the slice | at most 15 cycles | 15 worst (12 and 13 without contention) | 15 | slice bench, `test=latency` |
| candidate rate | min(8/3, 2) = 2 a cycle | 1.921 on random indices, 2.000 alternating | the same | slice bench |
| slice outline | 2:1, long edge on the spine, 62% | 164.97 x 329.94 um, 62% routed | the same (held) | floorplan check |
| top die | at most 249,877 um2 | 359.964 x 694.170 um, core 359.964 x 692.010 um, 89% | the same (held) | top final layout |
| channels between slices | at most 10 um | 6.060 um | the same | floorplan check |
| slice cells | about 65,000 (NUM_BANKS = 8) | 79,770 synthesized, 89,667 routed | 90,145 routed | sign-off size, target checks |
| spine cells | about 30,000 | 24,464 synthesized, 30,865 routed | the same | top sign-off size, target checks |
| SLVT share | at most 28% a level | slice 15.6%, top 10.6% | slice 15.6%, top 10.6% | target checks |
| port registers against their mean | within 30 ps | slice 11.7 ps SS, top 7.5 ps SS | the same | clock checks |
| ingress and match ends (R5) | one mean arrival | 3.0 ps apart at SS | 3.0 ps | clock checks |
| routing layers | slice M1 to M6; top signals to M7, power M8 and M9 | within them, router DRC 0 at both levels | the same | floorplan check |
| static IR drop | 3% (2.0% top, 1.0% slice) | slice 0.725%; top VDD 1.22%, VSS 1.66% | slice 0.726%; top VDD 1.22%, VSS 1.66% | sign-off runs |
| power | | slice 254.87 mW, engine 1,042.0 mW | slice 254.99 mW, engine 1,042.5 mW | sign-off runs (each top with every slice at its own run's power) |
| coverage | 90% lines and branches | slice 100%, engine 99.9% lines and 99.4% branches | slice 100%, engine 99.9% lines and 99.4% branches | sign-off coverage |
| mutants | 85% of 30, 70% of 20 | slice 28 of 30 and 19 of 20, engine 30 of 30 and 20 of 20 | slice 28 of 30 and 19 of 20, engine 30 of 30 and 20 of 20 | sign-off mutants |

Closed: RTL freeze, both levels routed and streamed to GDS and signed off in
both builds, the ECO stage on the frozen slice, the register block's refusal
of ENABLE writes during a core reset with the top laid out again and closed by
its ECO stage, the release runs of both builds with the project's own checks (flat timing, targets, floorplan held to
the frozen databases, scan flush, four-state, equivalence, the engine's
views), the hand-off folders built by `make handoff` from a clean checkout,
the engine's abstract and timing views, constraints that stand alone, the
integration notes, and the worst-path records.

Open:

- the DRC deck checks a fifth of each die's windows (113 of 561 in the slice,
  504 of 2520 at the top). The draws that have passed are the slice's seeds
  1 to 4 (frozen; the ECO slice seeds 1 to 3) and, on the current top layout
  of both builds, seeds 1 to 3 (as on release 1.1's top); the windows that no
  draw took are not checked;
- the top keeps 1.1 ps of setup slack at SS on the `m_axis_tready` paths into
  the merge's skid and output registers, against 10.7 ps on release 1.1's
  layout. The ECO stage sizes every cell that it can on them; more margin
  needs another fanout of the handshake term (record *ENABLE writes during a
  core reset, and the top laid out again*);
- no release run from a clean checkout has been made of the current top;
- every timing figure rests on the SRAMs' typical-only views;
- the engine's timing views cover the `func` mode only; shift at the chip is
  timed with the written `shift` constraints on the engine's netlist;
- the view check compares the engine's setup and clock-to-output arcs of the
  ingress, match and APB pins; its hold arcs, the reset and scan pins' arcs
  and the clock tree paths were not compared, and its 3 ps tolerance rests on
  the largest difference seen (1.95 ps), since a bound from the tables'
  second differences is looser (up to 5 ps; *Integration notes*, Views of
  the engine);
- the slice's timing views are not compared arc by arc with its final timing
  as the engine's are; the top's sign-off reads them, and flat timing across
  both levels closes the boundary;
- release 1.1's run took 5 h 04 min, its two top runs' DRC twice as long side
  by side as release 1.0's (the top runs at `c45ddc0` took 1 h 12 min side by
  side);
- CI time: 15 minutes for `1a72d42` on an idle machine, where runs of
  nearly the same graph had taken 25 to 38 minutes (run records *CI time*,
  *Release 1.0 run*, *ECO sign-off with the added tests*, *Release 1.1
  run*); the cause of that spread was not found, so the 30-minute aim is met
  without a known margin;
- the slice's three mutant survivors (needle `ce` held at 1 in banks 1 and 4,
  bit 1 of a `next_tag` reset value) are shown to change no output but stay
  survivors in the command's count;
- the ECO slice's other mutant draws (`--seed 1` to `4`) left 19 survivors.
  The ECO's slice bench tests catch 12 of them and four are proved to change
  no output, but three stay: a high stream position bit, which needs a stream
  of 2^26 bytes, an ingress idle flag argued but not proved to change no
  output, and an end record that leaves later, which no interface limit
  bounds (record *Mutant draws of the ECO slice*);
- the frozen benches meet no exact needle with one bit changed, nor the other
  draws' surviving mutants, and stay as they are with the frozen build.
  `make exact-flips-frozen` runs the ECO's `test=flips` on the frozen RTL,
  which passes it, and `make exact-flips-fault` holds a compare without bit 7
  to failing it at both levels.

## Hand-off

`make signoff` and then `make handoff`, from a clean checkout, fill
`build/handoff/{frozen,eco}/{lme_slice,monviso_lme}` (2.3 GB after the runs
of record *ENABLE writes during a core reset, and the top laid out again*). Each slice folder holds the database, DEF, GDS, final netlist,
SPEF at the slow and the fast corner, the constraints of both modes as its
final timing session wrote them (`lme_slice.func.sdc`, `lme_slice.shift.sdc`,
reference pins resolved, so they stand alone), the LEF abstract, Liberty at
the slow, typical and fast corners, the pin order (`lme_slice_pins.txt`: pin,
edge, layer, offset, and how one order serves R0 and MY), the boundary
budgets of both modes as SDC, and the report and summary of its whole
sign-off run. Each top folder holds the database, DEF, GDS, netlist, SPEF,
the written constraints of both modes (`monviso_lme.func.sdc`,
`monviso_lme.shift.sdc`), the engine's abstract (`monviso_lme.lef`: outline,
pins as placed, `VDD` and `VSS` on every M8 and M9 strap, obstructions on M1
to M9), its timing views of the `func` mode (`monviso_lme_slow.lib`,
`monviso_lme_typical.lib`, `monviso_lme_fast.lib`), and its run's report and
summary. Every folder has a `manifest.csv` with each file's size, sha256,
source and notes. The pin order and budget files are also committed in
`handoff/`, and the sign-off runs hold the built ones equal to them.
`doc/integration.rst` says how to use them and which constraints a chip flow
reads, and derives the 3 ps within which `make views-check` holds the
engine's views to its final timing.

## Documents

| document | content |
|---|---|
| `doc/specification.rst` | the slice and spine design, internal interfaces, pipeline, floorplan and clocking |
| `doc/interface.rst` | ports, registers, record formats and order, resets, and the outcome where requests meet |
| `doc/constraints.rst` | clocks, port budgets of both levels and the reasons of every exception |
| `doc/design_review.rst` | the review findings, what was done, and the test or run that covers each |
| `doc/integration.rst` | hand-off folders, the constraints a chip flow reads, the engine's views and their check, slice places, pins, clocks, resets, scan, supplies, budgets, the ECO and the SRAM views' limits |
| `eco/` | the ECO's RTL and model patch and its test patch, applied to a copy of the sources by `make eco-src` |
| `runs/` | the run table and a record of each run that decided something |
| `tools/README.rst` | the tools, their versions, and which runs each step |

## Building and testing

The test command, which CI runs, is

    make ci

It runs, as one make graph in which each check starts once its inputs exist,
the sign-off command's lock, design, bench, coverage and mutant checks at both
levels, for the frozen sources and for the ECO's patched copy, beside the
flow, which builds both levels to GDS; the command's early check of
constraints and taps on each placed level; the floorplan target script; the
command's placement, macro, grid, routing and slack checks on both routed
levels; the check that the `nocase` flag reaches every bank of the routed
slice; and the proof that each level's last netlist equals its RTL. The ECO's
layout stage and its checks run only in `make signoff`.
`make flow` builds both levels, and stage targets such as `make place-slice` or
`make route-top` build one stage of one level; each stage reruns only when the
content of its inputs changes. `make eco` builds the ECO build from the frozen
one: the patched sources, the ECO stage on the frozen slice's final database,
the ECO slice's views and GDS, and the ECO top's timing and GDS. `make signoff`
builds both builds, runs the whole sign-off command on `lme_slice`,
`monviso_lme`, `lme_slice_eco` and `monviso_lme_eco` (two at a time, each
slice before its top; `SIGNOFF_RUNS=1` runs one at a time and
`SIGNOFF_FLAGS=--release` gives the release bars), and then the project's
own checks of both builds (`own-checks`, `own-checks-eco`: flat timing,
targets, floorplan, scan flush, four-state, equivalence, the engine's views
against its final timing, and the ECO's one-bit test on the frozen RTL with
its bit-7 fault case). Each whole run's output is kept as
`build/signoff/NAME.log`. `make handoff` fills `build/handoff` after `make
signoff`, and `make path-reports` lists the worst paths. `build/` may be a
link to a cache folder.

The project needs the sign-off command `signoff` (the project's sign-off: only
SIGNOFF PASS counts as signed off), the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD for pictures and the
target checks, Verilator, KLayout, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`.
