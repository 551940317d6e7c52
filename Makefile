# Monviso-LME build

BUILD := build
SIGNOFF_SDC_DIR := /opt/signoff
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl

.DELETE_ON_ERROR:
.PHONY: all flow ci clean FORCE

all: flow

include tools/tools.mk

# RTL of a level: the files of designs/LEVEL.json, else every rtl/*.sv with the package first
json_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
level_rtl = $(if $(wildcard designs/$(1).json),$(call json_files,designs/$(1).json),rtl/lme_pkg.sv $(filter-out rtl/lme_pkg.sv,$(sort $(wildcard rtl/*.sv))))

# Content stamp of a stage: the sha256 of its input files and a line of settings.
# The file is rewritten only when that changes, so the stage reruns on content, not on dates.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } > $@.new.$$$$ && \
	if cmp -s $@.new.$$$$ $@; then rm -f $@.new.$$$$; else mv -f $@.new.$$$$ $@; fi
endef

# Run a stage's command into its log, and show the log's end if it fails
define run
	@mkdir -p $(@D)
	@echo "$(1): $(2)"
	@$(2) > $(@D)/$(1).log 2>&1 || { tail -40 $(@D)/$(1).log; echo "$(1) failed, log in $(@D)/$(1).log"; exit 1; }
endef

FLOW_TARGETS :=
CLEAN_DIRS :=
include flow/slice.mk
-include flow/top.mk
-include scripts/checks.mk
-include eco/eco.mk
-include flow/eco.mk
-include flow/handoff.mk

flow: $(FLOW_TARGETS)

# Checks of CI: the bench with coverage and mutants at both levels, of the
# frozen sources and of the ECO's patched copy, the flow through routing and
# GDS, the sign-off command's early check of each placed level and its
# layout, routing and slack checks of each routed level, the floorplan
# targets, the nocase path and the equivalence of each level's last netlist.
# Each sign-off run has its own output folder, because a run empties its
# folder. A miss that signoff/pending lists leaves a run open, not failed.
SIGNOFF := signoff
BENCH_CHECKS ?= lock,design,bench,coverage,mutants
LAYOUT_CHECKS ?= placement,macros,grid,slack

# The flow, the top's routing check and the checks of the routed slice are
# the longest paths. The bench checks wait on nothing and run at the lowest
# priority, so that they take only the cores that those paths leave free. At
# nice 5 a bench thread still gets a quarter of a core that it shares with a
# layout stage.
CI_JOBS ?= 16
LOW_PRIORITY := nice -n 19

bench-check-slice:
	$(LOW_PRIORITY) $(SIGNOFF) run signoff/lme_slice.toml -D build=$(BUILD) --only $(BENCH_CHECKS) -j 4 --out $(BUILD)/signoff/lme_slice.bench

bench-check-top:
	$(LOW_PRIORITY) $(SIGNOFF) run signoff/monviso_lme.toml -D build=$(BUILD) --only $(BENCH_CHECKS) -j 4 --out $(BUILD)/signoff/monviso_lme.bench

bench-check-slice-eco: eco-src
	$(LOW_PRIORITY) $(SIGNOFF) run signoff/lme_slice_eco.toml -D build=$(BUILD) --only $(BENCH_CHECKS) -j 4 --out $(BUILD)/signoff/lme_slice_eco.bench

bench-check-top-eco: eco-src
	$(LOW_PRIORITY) $(SIGNOFF) run signoff/monviso_lme_eco.toml -D build=$(BUILD) --only $(BENCH_CHECKS) -j 4 --out $(BUILD)/signoff/monviso_lme_eco.bench

bench-check: bench-check-slice bench-check-top bench-check-slice-eco bench-check-top-eco

# Early checks and floorplan targets on each placed level
early-check-slice: $(SLICE)/place.odb
	$(SIGNOFF) run signoff/lme_slice.toml -D build=$(BUILD) --early $(SLICE)/place.def -j 6 --out $(BUILD)/signoff/lme_slice.early

early-check-top: $(TOP)/place.odb
	$(SIGNOFF) run signoff/monviso_lme.toml -D build=$(BUILD) --early $(TOP)/place.def -j 6 --out $(BUILD)/signoff/monviso_lme.early

early-check: early-check-slice early-check-top

floorplan-check-slice: $(SLICE)/place.odb
	FLOORPLAN_LEVEL=lme_slice FLOORPLAN_BUILD=$(BUILD) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

floorplan-check-top: $(TOP)/place.odb
	FLOORPLAN_LEVEL=monviso_lme FLOORPLAN_BUILD=$(BUILD) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

floorplan-check: floorplan-check-slice floorplan-check-top

# Routed checks, as soon as a level's final database is written. They read
# the DEF, the netlists and the slice's views, not the GDS. The routing
# check is the longest (13 to 15 minutes a level) and gets a run of its own.
# The other checks get 3 sessions a level, because with 6 the slice's timing
# sessions beside both routing checks took the CI to 42 GB.
route-check-slice-routing: $(SLICE)/final.def
	$(SIGNOFF) run signoff/lme_slice.toml -D build=$(BUILD) --only routing -j 4 --out $(BUILD)/signoff/lme_slice.routing

route-check-slice-layout: $(SLICE)/final.def
	$(SIGNOFF) run signoff/lme_slice.toml -D build=$(BUILD) --only $(LAYOUT_CHECKS) -j 3 --out $(BUILD)/signoff/lme_slice.route

route-check-top-routing: $(TOP)/final.def
	$(SIGNOFF) run signoff/monviso_lme.toml -D build=$(BUILD) --only routing -j 4 --out $(BUILD)/signoff/monviso_lme.routing

route-check-top-layout: $(TOP)/final.def
	$(SIGNOFF) run signoff/monviso_lme.toml -D build=$(BUILD) --only $(LAYOUT_CHECKS) -j 3 --out $(BUILD)/signoff/monviso_lme.route

route-check-slice: route-check-slice-routing route-check-slice-layout

route-check-top: route-check-top-routing route-check-top-layout

route-check: route-check-slice route-check-top

# The nocase flag reaches a kept register in every bank of the routed slice
nocase-check: $(SLICE)/final.def
	python3 scripts/check_nocase.py $(SLICE)/final.v

# One graph: every check starts as soon as its inputs exist. It goes on past
# a failure, so that one run reports every check that fails.
CI_CHECKS := flow bench-check early-check floorplan-check route-check nocase-check equiv-slice $(EQUIV_TOP)/result.txt

ci-checks: $(CI_CHECKS)

ci:
	$(MAKE) --no-print-directory -j $(CI_JOBS) --keep-going --output-sync=target ci-checks

# Sign-off: both levels of the frozen and the ECO build to GDS, the whole
# command at each level (each slice first, since its top's levels check
# reads the slice's run), and the project's own checks on both builds:
# flat timing, the targets, scan shift through every chain, the four-state
# runs, equivalence, the engine's hand-off views against its final timing,
# and the ECO's one-bit test on the frozen RTL with its bit-7 fault case. Every part runs, and the target fails at the end if
# one failed. SIGNOFF_FLAGS goes to every whole run (--release, say).
SIGNOFF_FLAGS ?=

# A whole run's output is kept as build/signoff/NAME.log, which the hand-off
# folder takes as its sign-off summary, and the target ends as the run did
define signoff_run
	@mkdir -p $(BUILD)/signoff
	{ $(SIGNOFF) run signoff/$(1).toml -D build=$(BUILD) -j 4 $(SIGNOFF_FLAGS); echo $$? > $(BUILD)/signoff/$(1).status; } 2>&1 \
		| tee $(BUILD)/signoff/$(1).log
	@exit $$(cat $(BUILD)/signoff/$(1).status)
endef

signoff-slice: flow
	$(call signoff_run,lme_slice)

signoff-top: flow signoff-slice
	$(call signoff_run,monviso_lme)

signoff-slice-eco: eco
	$(call signoff_run,lme_slice_eco)

signoff-top-eco: eco signoff-slice-eco
	$(call signoff_run,monviso_lme_eco)

OWN_CHECKS := flat-timing target-checks scan-flush-slice scan-flush-top four-state equiv-slice equiv-top exact-flips-frozen exact-flips-fault \
	views-check
OWN_CHECKS_ECO := eco-top-unchanged views-check-eco flat-timing-eco target-checks-eco scan-flush-slice-eco scan-flush-top-eco four-state-eco \
	equiv-slice-eco equiv-top-eco

own-checks: $(OWN_CHECKS)
own-checks-eco: $(OWN_CHECKS_ECO)

# Two whole runs side by side (SIGNOFF_RUNS): the frozen and the ECO slice,
# then each top as soon as its slice's run has ended, then the own checks.
# A run at -j 4 holds up to about 12 GB in its routing session and 2.7 GB
# in each timing session; with SIGNOFF_RUNS = 1 they run one at a time.
SIGNOFF_RUNS ?= 2
signoff:
	$(MAKE) flow eco
	$(MAKE) -j $(SIGNOFF_RUNS) -k signoff-top signoff-top-eco $(OWN_CHECKS) $(OWN_CHECKS_ECO)

.PHONY: bench-check bench-check-slice bench-check-top bench-check-slice-eco bench-check-top-eco \
	early-check early-check-slice early-check-top floorplan-check floorplan-check-slice floorplan-check-top \
	route-check route-check-slice route-check-top route-check-slice-routing route-check-slice-layout \
	route-check-top-routing route-check-top-layout nocase-check ci-checks signoff signoff-slice signoff-top \
	signoff-slice-eco signoff-top-eco own-checks own-checks-eco

clean:
	rm -rf $(CLEAN_DIRS)
