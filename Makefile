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
	@{ echo '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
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

# Checks of CI: the bench with coverage and mutants at both levels, the flow
# through routing and GDS, the sign-off command's early check of each placed
# level and its layout and slack checks of each routed level, the floorplan
# targets, the nocase path and the equivalence of each level's last netlist.
# Each sign-off run has its own output folder, because a run empties its
# folder. A miss that signoff/pending lists leaves a run open, not failed.
SIGNOFF := signoff
BENCH_CHECKS ?= lock,design,bench,coverage,mutants
ROUTE_CHECKS ?= placement,macros,grid,routing,slack

bench-check-slice:
	$(SIGNOFF) run signoff/lme_slice.toml -D build=$(BUILD) --only $(BENCH_CHECKS) -j 4 --out $(BUILD)/signoff/lme_slice.bench

bench-check-top:
	$(SIGNOFF) run signoff/monviso_lme.toml -D build=$(BUILD) --only $(BENCH_CHECKS) -j 4 --out $(BUILD)/signoff/monviso_lme.bench

bench-check: bench-check-slice bench-check-top

early-check: place-slice place-top
	$(SIGNOFF) run signoff/lme_slice.toml -D build=$(BUILD) --early $(BUILD)/lme_slice/place.def --out $(BUILD)/signoff/lme_slice.early
	$(SIGNOFF) run signoff/monviso_lme.toml -D build=$(BUILD) --early $(BUILD)/monviso_lme/place.def --out $(BUILD)/signoff/monviso_lme.early

floorplan-check: place-slice place-top
	FLOORPLAN_LEVEL=lme_slice FLOORPLAN_BUILD=$(BUILD) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
	FLOORPLAN_LEVEL=monviso_lme FLOORPLAN_BUILD=$(BUILD) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

route-check-slice: final-slice
	$(SIGNOFF) run signoff/lme_slice.toml -D build=$(BUILD) --only $(ROUTE_CHECKS) --out $(BUILD)/signoff/lme_slice.route

route-check-top: flow
	$(SIGNOFF) run signoff/monviso_lme.toml -D build=$(BUILD) --only $(ROUTE_CHECKS) --out $(BUILD)/signoff/monviso_lme.route

route-check: route-check-slice route-check-top

# The nocase flag reaches a kept register in every bank of the routed slice
nocase-check: final-slice
	python3 scripts/check_nocase.py $(BUILD)/lme_slice/final.v

# The benches run beside the flow, and the two levels' routed checks side by side
ci:
	$(MAKE) -j 3 bench-check-slice bench-check-top flow
	$(MAKE) early-check
	$(MAKE) floorplan-check
	$(MAKE) -j 2 route-check-slice route-check-top
	$(MAKE) nocase-check
	$(MAKE) equiv-slice equiv-top

# Sign-off: both levels of the frozen and the ECO build to GDS, the whole
# command at each level (each slice first, since its top's levels check
# reads the slice's run), and the project's own checks on both builds:
# flat timing, the targets, scan shift through every chain, the four-state
# runs and equivalence. Every part runs, and the target fails at the end if
# one failed. SIGNOFF_FLAGS goes to every whole run (--release, say).
SIGNOFF_FLAGS ?=

signoff-slice: flow
	$(SIGNOFF) run signoff/lme_slice.toml -D build=$(BUILD) -j 4 $(SIGNOFF_FLAGS)

signoff-top: flow signoff-slice
	$(SIGNOFF) run signoff/monviso_lme.toml -D build=$(BUILD) -j 4 $(SIGNOFF_FLAGS)

signoff-slice-eco: eco
	$(SIGNOFF) run signoff/lme_slice_eco.toml -D build=$(BUILD) -j 4 $(SIGNOFF_FLAGS)

signoff-top-eco: eco signoff-slice-eco
	$(SIGNOFF) run signoff/monviso_lme_eco.toml -D build=$(BUILD) -j 4 $(SIGNOFF_FLAGS)

OWN_CHECKS := flat-timing target-checks scan-flush-slice scan-flush-top four-state equiv-slice equiv-top
OWN_CHECKS_ECO := eco-top-unchanged flat-timing-eco target-checks-eco scan-flush-slice-eco scan-flush-top-eco four-state-eco \
	equiv-slice-eco equiv-top-eco

own-checks: $(OWN_CHECKS)
own-checks-eco: $(OWN_CHECKS_ECO)

# One whole run at a time, since each takes most of the machine's memory
signoff:
	$(MAKE) flow eco
	$(MAKE) -j 1 -k signoff-top signoff-top-eco $(OWN_CHECKS) $(OWN_CHECKS_ECO)

.PHONY: bench-check bench-check-slice bench-check-top early-check floorplan-check route-check \
	route-check-slice route-check-top nocase-check signoff signoff-slice signoff-top signoff-slice-eco \
	signoff-top-eco own-checks own-checks-eco

clean:
	rm -rf $(CLEAN_DIRS)
