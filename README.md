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

Both levels are **signed off**: the whole sign-off run of the slice
`lme_slice` and then that of the engine `monviso_lme`, with the slice's
views, each ended SIGNOFF PASS, and `signoff/pending` is empty. The RTL is
frozen at commit `3845d51`; after freeze an RTL change needs a reason from a
report, a review or a failing test, written in its commit.

The figures below come from commit `f553a92` (flow and constraints of
`08e345b`; later commits change only comments, documents and the project's
own checks), built once and recorded in `runs/2026-12-24-third-pass.rst`;
the signed-off figures of both levels are in `runs/signoff.csv`. A clean CI
run of `f5c7bd5` passed.
Timing rests on typical-only SRAM views with a 10% derate, so it is an
estimate.

| target | specification | measured | from |
|---|---|---|---|
| core clock, slice | 666.7 ps at SS, 0.63 V, 100 C | setup +2.5 ps at SS, hold +10.9 ps at FF (sign-off); shift +2,711.7 ps (sign-off) | slice sign-off run |
| core clock, top | 666.7 ps | setup +10.7 ps at SS, hold +5.5 ps at FF (sign-off, slices by their views); shift +227.7 ps (sign-off) | top sign-off run |
| flat timing across both levels | must close | func setup +3.5 ps SS, hold +9.2 ps FF; shift +217.8 ps, hold +9.2 ps | `make flat-timing` |
| ingress rate | 32 bytes a cycle | 32.00 | engine bench, `test=workload` |
| match latency at the slice | at most 15 cycles | 15 worst (12 and 13 without contention) | slice bench, `test=latency` |
| candidate rate | min(8/3, 2) = 2 a cycle | 1.921 on random indices, 2.000 alternating | slice bench |
| slice outline | 2:1, long edge on the spine, 62% | 164.97 x 329.94 um, 62% routed | floorplan check |
| top die | | 359.964 x 694.170 um, core 359.964 x 692.010 um, 89% | top final layout |
| channels between slices | at most 10 um | 6.060 um | floorplan check |
| slice cells | about 65,000 (NUM_BANKS = 8) | 79,770 synthesized, 89,667 routed | sign-off size |
| spine cells | about 30,000 | 24,429 synthesized, 30,818 routed | top synthesis |
| SLVT share | at most 28% a level | slice 15.6%, top 10.7% | target checks |
| port registers against their mean | within 30 ps | slice 11.7 ps SS, top 6.2 ps SS | clock checks |
| ingress and match ends (R5) | one mean arrival | 4.1 ps apart at SS | clock checks |
| routing layers | slice M1 to M6; top signals to M7, power M8 and M9 | within them, router DRC 0 at both levels | floorplan check |
| static IR drop | 3% (2.0% top, 1.0% slice) | slice 0.725%; top VDD 1.22%, VSS 1.50% | sign-off runs |
| power | | slice 254.87 mW, engine 1,044 mW | sign-off runs |
| coverage | 90% lines and branches | slice 100%, engine 99.9% lines and 99.4% branches | sign-off coverage |
| mutants | 85% of 30, 70% of 20 | slice 28 of 30 and 19 of 20, engine 30 of 30 and 18 of 20 | sign-off mutants |

Closed: RTL freeze, both levels routed and streamed to GDS, the slice's drop
(M5 straps at 3.6 um), the top's drop (M7 straps at 5 um), the supply vias
beside the SRAM pins (an ECO stage on the routed slice), the GDS merge of the
mirrored slices, the whole sign-off runs of both levels (PASS, recorded),
flat timing and the project's target, scan, four-state and equivalence
checks, and CI through routing and equivalence.

Open:

- the DRC deck checks a fifth of each die's windows (113 of 561 in the slice,
  504 of 2520 at the top); three other draws of the slice's windows and one
  of the top's passed, but the windows that no draw took are not checked;
- every timing figure rests on the SRAMs' typical-only views;
- CI took 40 minutes on an idle machine (the run of `f5c7bd5`) against its
  30-minute aim, mostly the two mutant runs and the sign-off command's routed
  checks.

## Documents

| document | content |
|---|---|
| `doc/specification.rst` | the slice and spine design, internal interfaces, pipeline, floorplan and clocking |
| `doc/interface.rst` | ports, registers, record formats and order, resets, and the outcome where requests meet |
| `doc/constraints.rst` | clocks, port budgets of both levels and the reasons of every exception |
| `doc/design_review.rst` | the review findings, what was done, and the test or run that covers each |
| `runs/` | the run table and a record of each run that decided something |
| `tools/README.rst` | the tools, their versions, and which runs each step |

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks
at both levels beside the flow, which builds both levels to GDS; the command's
early check of constraints and taps on each placed level; the floorplan target
script; the command's placement, macro, grid, routing and slack checks on both
routed levels; the check that the `nocase` flag reaches every bank of the
routed slice; and the proof that each level's last netlist equals its RTL.
`make flow` builds both levels, and stage targets such as `make place-slice` or
`make route-top` build one stage of one level; each stage reruns only when the
content of its inputs changes. `make signoff` builds everything, runs the whole
sign-off command at the slice and then at the top, and then the project's own
checks (`flat-timing`, `target-checks`, `scan-flush-slice`, `scan-flush-top`,
`four-state`, `equiv-slice`, `equiv-top`). `build/` may be a link to a cache
folder.

The project needs the sign-off command `signoff` (the project's sign-off: only
SIGNOFF PASS counts as signed off), the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD for pictures and the
target checks, Verilator, KLayout, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`.
