# Flat timing and the targets that sign-off does not measure, on the final layouts of both levels

CHECKS := $(BUILD)/checks
CHECK_OPENROAD := openroad -no_init -no_splash -exit
CHECK_OPENROAD_VERSION = $(shell openroad -version 2>&1 | head -1)

# Each check writes its reports into its own folder and leaves a file
# named passed there only when it passes, so a failed check runs again.
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
CLOCK_CORNERS := slow typical fast
LEVELS := lme_slice monviso_lme

FLAT_INPUTS := $(SLICE)/final.v $(SLICE)/final.spef $(TOP)/final.v $(TOP)/final.spef
FLAT_FILES := scripts/flat_design.tcl flow/common.tcl

# Flat timing, one session for each mode and corner (flat_MODE_CORNER)
FLAT_TIMING_FILES := scripts/flat_timing.tcl $(FLAT_FILES) $(foreach mode,$(FLAT_MODES),sdc/monviso_lme.$(mode).sdc)

$(CHECKS)/flat_%/inputs: $(FLAT_INPUTS) $(FLAT_TIMING_FILES) FORCE
	$(call stamp,$(FLAT_INPUTS) $(FLAT_TIMING_FILES),$(TOOL_VERSIONS))

$(CHECKS)/flat_%/passed: $(CHECKS)/flat_%/inputs
	$(call run,flat_$*,CHECK_MODE=$(word 1,$(subst _, ,$*)) CHECK_CORNER=$(word 2,$(subst _, ,$*)) \
		CHECK_BUILD=$(BUILD) CHECK_OUT=$(@D) $(PNR) scripts/flat_timing.tcl)
	@touch $@

FLAT_CHECKS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(CHECKS)/flat_$(mode)_$(corner)/passed))

# Clock arrivals: the slice alone, and the top with its slices in place
# (clocks_LEVEL_CORNER)
CLOCK_FILES := scripts/check_clocks.tcl $(FLAT_FILES)

$(CHECKS)/clocks_lme_slice_%/inputs: $(SLICE)/final.v $(SLICE)/final.spef sdc/lme_slice.func.sdc $(CLOCK_FILES) FORCE
	$(call stamp,$(SLICE)/final.v $(SLICE)/final.spef sdc/lme_slice.func.sdc $(CLOCK_FILES),$(TOOL_VERSIONS))

$(CHECKS)/clocks_monviso_lme_%/inputs: $(FLAT_INPUTS) sdc/monviso_lme.func.sdc $(CLOCK_FILES) FORCE
	$(call stamp,$(FLAT_INPUTS) sdc/monviso_lme.func.sdc $(CLOCK_FILES),$(TOOL_VERSIONS))

$(CHECKS)/clocks_lme_slice_%/passed: $(CHECKS)/clocks_lme_slice_%/inputs
	$(call run,clocks_lme_slice_$*,CHECK_LEVEL=lme_slice CHECK_CORNER=$* CHECK_BUILD=$(BUILD) CHECK_OUT=$(@D) \
		$(PNR) scripts/check_clocks.tcl)
	@touch $@

$(CHECKS)/clocks_monviso_lme_%/passed: $(CHECKS)/clocks_monviso_lme_%/inputs
	$(call run,clocks_monviso_lme_$*,CHECK_LEVEL=monviso_lme CHECK_CORNER=$* CHECK_BUILD=$(BUILD) CHECK_OUT=$(@D) \
		$(PNR) scripts/check_clocks.tcl)
	@touch $@

CLOCK_CHECKS := $(foreach level,$(LEVELS),$(foreach corner,$(CLOCK_CORNERS),$(CHECKS)/clocks_$(level)_$(corner)/passed))

# SLVT share and clock-path slew limit of each level (targets_LEVEL)
$(CHECKS)/targets_lme_slice/inputs: $(SLICE)/final.def scripts/check_targets.tcl flow/common.tcl FORCE
	$(call stamp,$(SLICE)/final.def scripts/check_targets.tcl flow/common.tcl $(wildcard sdc/lme_slice.*.sdc),$(CHECK_OPENROAD_VERSION))

$(CHECKS)/targets_monviso_lme/inputs: $(TOP)/final.def $(SLICE_LEF) scripts/check_targets.tcl flow/common.tcl FORCE
	$(call stamp,$(TOP)/final.def $(SLICE_LEF) scripts/check_targets.tcl flow/common.tcl $(wildcard sdc/monviso_lme.*.sdc),$(CHECK_OPENROAD_VERSION))

$(CHECKS)/targets_%/passed: $(CHECKS)/targets_%/inputs
	$(call run,targets_$*,CHECK_LEVEL=$* CHECK_BUILD=$(BUILD) $(CHECK_OPENROAD) scripts/check_targets.tcl)
	@touch $@

# Floorplan and scan targets on the final layout. Here a miss that
# signoff/pending lists fails too.
$(CHECKS)/floorplan_lme_slice/inputs: $(SLICE)/final.def scripts/check_floorplan.tcl flow/common.tcl signoff/pending FORCE
	$(call stamp,$(SLICE)/final.def scripts/check_floorplan.tcl flow/common.tcl signoff/pending $(wildcard flow/slice/*.tcl),$(CHECK_OPENROAD_VERSION))

$(CHECKS)/floorplan_monviso_lme/inputs: $(TOP)/final.def $(SLICE_LEF) scripts/check_floorplan.tcl flow/common.tcl signoff/pending FORCE
	$(call stamp,$(TOP)/final.def $(SLICE_LEF) scripts/check_floorplan.tcl flow/common.tcl signoff/pending $(wildcard flow/top/*.tcl),$(CHECK_OPENROAD_VERSION))

$(CHECKS)/floorplan_%/passed: $(CHECKS)/floorplan_%/inputs
	$(call run,floorplan_$*,FLOORPLAN_LEVEL=$* FLOORPLAN_BUILD=$(BUILD) FLOORPLAN_DEF=$(BUILD)/$*/final.def \
		FLOORPLAN_PENDING=fail $(CHECK_OPENROAD) scripts/check_floorplan.tcl)
	@touch $@

TARGET_CHECKS := $(CLOCK_CHECKS) $(foreach level,$(LEVELS),$(CHECKS)/targets_$(level)/passed $(CHECKS)/floorplan_$(level)/passed)

.SECONDARY: $(FLAT_CHECKS:passed=inputs) $(TARGET_CHECKS:passed=inputs)

# Once all their checks pass, both print the result lines. A check that
# fails shows the end of its log, and every check keeps its reports.
.PHONY: flat-timing target-checks
flat-timing: $(FLAT_CHECKS)
	@cat $(FLAT_CHECKS:passed=summary.rpt)

target-checks: $(TARGET_CHECKS)
	@cat $(foreach check,$(CLOCK_CHECKS),$(check:passed=clocks.rpt) $(check:passed=summary.rpt))
	@grep -h '^PASS\|^FAIL' $(foreach level,$(LEVELS),$(CHECKS)/targets_$(level)/targets_$(level).log $(CHECKS)/floorplan_$(level)/floorplan_$(level).log)

# Worst paths by class at each level and in flat timing, with the bank
# compare paths, one session for each view and corner (VIEW_CORNER). The
# PATHS_ variables point at another build, such as the ECO slice's.
PATHS_BUILD ?= $(BUILD)
PATHS_SLICE ?= lme_slice
PATHS_TOP ?= monviso_lme
PATHS_OUT ?= $(CHECKS)/paths/$(PATHS_SLICE)
PATHS_SLICE_DIR := $(PATHS_BUILD)/$(PATHS_SLICE)
PATHS_TOP_DIR := $(PATHS_BUILD)/$(PATHS_TOP)
PATHS_FILES := scripts/path_report.tcl flow/common.tcl
PATHS_SLICE_INPUTS := $(PATHS_SLICE_DIR)/final.odb $(PATHS_SLICE_DIR)/final.spef sdc/lme_slice.func.sdc
PATHS_TOP_INPUTS := $(PATHS_TOP_DIR)/final.odb $(PATHS_TOP_DIR)/final.spef $(PATHS_SLICE_DIR)/abstract/lme_slice.lef \
	$(PATHS_SLICE_DIR)/abstract/lme_slice_slow.lib $(PATHS_SLICE_DIR)/abstract/lme_slice_fast.lib \
	flow/top/views.tcl sdc/monviso_lme.func.sdc
PATHS_FLAT_INPUTS := $(PATHS_SLICE_DIR)/final.v $(PATHS_SLICE_DIR)/final.spef $(PATHS_TOP_DIR)/final.v \
	$(PATHS_TOP_DIR)/final.spef scripts/flat_design.tcl sdc/monviso_lme.func.sdc

$(PATHS_OUT)/slice_%/inputs: $(PATHS_SLICE_INPUTS) $(PATHS_FILES) FORCE
	$(call stamp,$(PATHS_SLICE_INPUTS) $(PATHS_FILES),$(TOOL_VERSIONS))

$(PATHS_OUT)/top_%/inputs: $(PATHS_TOP_INPUTS) $(PATHS_FILES) FORCE
	$(call stamp,$(PATHS_TOP_INPUTS) $(PATHS_FILES),$(TOOL_VERSIONS))

$(PATHS_OUT)/flat_%/inputs: $(PATHS_FLAT_INPUTS) $(PATHS_FILES) FORCE
	$(call stamp,$(PATHS_FLAT_INPUTS) $(PATHS_FILES),$(TOOL_VERSIONS))

$(PATHS_OUT)/%/passed: $(PATHS_OUT)/%/inputs
	$(call run,paths_$*,PATHS_VIEW=$(word 1,$(subst _, ,$*)) PATHS_CORNER=$(word 2,$(subst _, ,$*)) \
		PATHS_BUILD=$(PATHS_BUILD) PATHS_SLICE=$(PATHS_SLICE) PATHS_TOP=$(PATHS_TOP) PATHS_OUT=$(@D) \
		$(PNR) scripts/path_report.tcl)
	@touch $@

PATH_REPORTS := $(foreach view,slice top flat,$(foreach corner,slow fast,$(PATHS_OUT)/$(view)_$(corner)/passed))

.SECONDARY: $(PATH_REPORTS:passed=inputs)

.PHONY: path-reports
path-reports: $(PATH_REPORTS)
	@cat $(PATH_REPORTS:passed=*_worst.rpt) $(PATHS_OUT)/slice_slow/compare.rpt $(PATHS_OUT)/flat_slow/compare.rpt

CLEAN_DIRS += $(CHECKS)

# ECO build
# The same checks with the ECO slice's netlist and parasitics in every
# place. The ECO top is the frozen top's layout, read from the copies in its
# own build, and its floorplan and the ECO slice's are held to the frozen
# databases.
CHECKS_ECO := $(CHECKS)/eco
CHECK_ECO_SLICE := $(BUILD)/lme_slice_eco
CHECK_ECO_TOP := $(BUILD)/monviso_lme_eco
ECO_FLAT_INPUTS := $(CHECK_ECO_SLICE)/final.v $(CHECK_ECO_SLICE)/final.spef $(CHECK_ECO_TOP)/final.v $(CHECK_ECO_TOP)/final.spef
ECO_CHECK_NETLISTS := CHECK_SLICE_NETLIST=$(CHECK_ECO_SLICE)/final.v CHECK_SLICE_SPEF=$(CHECK_ECO_SLICE)/final.spef \
	CHECK_TOP_NETLIST=$(CHECK_ECO_TOP)/final.v CHECK_TOP_SPEF=$(CHECK_ECO_TOP)/final.spef

# Flat timing
$(CHECKS_ECO)/flat_%/inputs: $(ECO_FLAT_INPUTS) $(FLAT_TIMING_FILES) FORCE
	$(call stamp,$(ECO_FLAT_INPUTS) $(FLAT_TIMING_FILES),$(TOOL_VERSIONS))

$(CHECKS_ECO)/flat_%/passed: $(CHECKS_ECO)/flat_%/inputs
	$(call run,flat_$*,CHECK_MODE=$(word 1,$(subst _, ,$*)) CHECK_CORNER=$(word 2,$(subst _, ,$*)) \
		CHECK_BUILD=$(BUILD) CHECK_OUT=$(@D) $(ECO_CHECK_NETLISTS) $(PNR) scripts/flat_timing.tcl)
	@touch $@

ECO_FLAT_CHECKS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(CHECKS_ECO)/flat_$(mode)_$(corner)/passed))

# Clock arrivals
$(CHECKS_ECO)/clocks_lme_slice_%/inputs: $(CHECK_ECO_SLICE)/final.v $(CHECK_ECO_SLICE)/final.spef sdc/lme_slice.func.sdc $(CLOCK_FILES) FORCE
	$(call stamp,$(CHECK_ECO_SLICE)/final.v $(CHECK_ECO_SLICE)/final.spef sdc/lme_slice.func.sdc $(CLOCK_FILES),$(TOOL_VERSIONS))

$(CHECKS_ECO)/clocks_monviso_lme_%/inputs: $(ECO_FLAT_INPUTS) sdc/monviso_lme.func.sdc $(CLOCK_FILES) FORCE
	$(call stamp,$(ECO_FLAT_INPUTS) sdc/monviso_lme.func.sdc $(CLOCK_FILES),$(TOOL_VERSIONS))

$(CHECKS_ECO)/clocks_lme_slice_%/passed: $(CHECKS_ECO)/clocks_lme_slice_%/inputs
	$(call run,clocks_lme_slice_$*,CHECK_LEVEL=lme_slice CHECK_CORNER=$* CHECK_BUILD=$(BUILD) CHECK_OUT=$(@D) \
		$(ECO_CHECK_NETLISTS) $(PNR) scripts/check_clocks.tcl)
	@touch $@

$(CHECKS_ECO)/clocks_monviso_lme_%/passed: $(CHECKS_ECO)/clocks_monviso_lme_%/inputs
	$(call run,clocks_monviso_lme_$*,CHECK_LEVEL=monviso_lme CHECK_CORNER=$* CHECK_BUILD=$(BUILD) CHECK_OUT=$(@D) \
		$(ECO_CHECK_NETLISTS) $(PNR) scripts/check_clocks.tcl)
	@touch $@

ECO_CLOCK_CHECKS := $(foreach level,$(LEVELS),$(foreach corner,$(CLOCK_CORNERS),$(CHECKS_ECO)/clocks_$(level)_$(corner)/passed))

# SLVT share and clock-path slew limit
# The top's check reads the frozen slice's abstract. The ECO slice keeps its
# die and pins, which the floorplan check below holds to the frozen slice.
$(CHECKS_ECO)/targets_lme_slice/inputs: $(CHECK_ECO_SLICE)/final.def scripts/check_targets.tcl flow/common.tcl FORCE
	$(call stamp,$(CHECK_ECO_SLICE)/final.def scripts/check_targets.tcl flow/common.tcl $(wildcard sdc/lme_slice.*.sdc),$(CHECK_OPENROAD_VERSION))

$(CHECKS_ECO)/targets_monviso_lme/inputs: $(CHECK_ECO_TOP)/final.def $(CHECK_ECO_SLICE)/abstract/lme_slice.lef scripts/check_targets.tcl flow/common.tcl FORCE
	$(call stamp,$(CHECK_ECO_TOP)/final.def $(CHECK_ECO_SLICE)/abstract/lme_slice.lef scripts/check_targets.tcl flow/common.tcl $(wildcard sdc/monviso_lme.*.sdc),$(CHECK_OPENROAD_VERSION))

$(CHECKS_ECO)/targets_%/passed: $(CHECKS_ECO)/targets_%/inputs
	$(call run,targets_$*,CHECK_LEVEL=$* CHECK_BUILD=$(BUILD) CHECK_DEF=$(BUILD)/$*_eco/final.def \
		CHECK_SLICE_LEF=$(CHECK_ECO_SLICE)/abstract/lme_slice.lef $(CHECK_OPENROAD) scripts/check_targets.tcl)
	@touch $@

# Floorplan and scan targets, with the die, pins and macros of the frozen database
ECO_SLICE_ABSTRACT := $(CHECK_ECO_SLICE)/abstract/lme_slice.lef

$(CHECKS_ECO)/floorplan_lme_slice/inputs: $(CHECK_ECO_SLICE)/final.def $(SLICE)/final.def scripts/check_floorplan.tcl flow/common.tcl signoff/pending FORCE
	$(call stamp,$(CHECK_ECO_SLICE)/final.def $(SLICE)/final.def scripts/check_floorplan.tcl flow/common.tcl signoff/pending $(wildcard flow/slice/*.tcl),$(CHECK_OPENROAD_VERSION))

$(CHECKS_ECO)/floorplan_monviso_lme/inputs: $(CHECK_ECO_TOP)/final.def $(TOP)/final.def $(ECO_SLICE_ABSTRACT) scripts/check_floorplan.tcl flow/common.tcl signoff/pending FORCE
	$(call stamp,$(CHECK_ECO_TOP)/final.def $(TOP)/final.def $(ECO_SLICE_ABSTRACT) scripts/check_floorplan.tcl flow/common.tcl signoff/pending $(wildcard flow/top/*.tcl),$(CHECK_OPENROAD_VERSION))

$(CHECKS_ECO)/floorplan_%/passed: $(CHECKS_ECO)/floorplan_%/inputs
	$(call run,floorplan_$*,FLOORPLAN_LEVEL=$* FLOORPLAN_BUILD=$(BUILD) FLOORPLAN_DEF=$(BUILD)/$*_eco/final.def \
		FLOORPLAN_FROZEN_DEF=$(BUILD)/$*/final.def FLOORPLAN_SLICE_LEF=$(ECO_SLICE_ABSTRACT) FLOORPLAN_PENDING=fail \
		$(CHECK_OPENROAD) scripts/check_floorplan.tcl)
	@touch $@

ECO_TARGET_CHECKS := $(ECO_CLOCK_CHECKS) $(foreach level,$(LEVELS),$(CHECKS_ECO)/targets_$(level)/passed $(CHECKS_ECO)/floorplan_$(level)/passed)

# The same floorplan check on a copy of the ECO slice with one SRAM moved
# must fail on that macro
MOVED_MACRO := $(CHECKS_ECO)/floorplan_moved_macro

$(MOVED_MACRO)/inputs: $(CHECK_ECO_SLICE)/final.def $(SLICE)/final.def scripts/check_floorplan.tcl tests/faults/move_sram.py FORCE
	$(call stamp,$(CHECK_ECO_SLICE)/final.def $(SLICE)/final.def scripts/check_floorplan.tcl tests/faults/move_sram.py,$(CHECK_OPENROAD_VERSION))

$(MOVED_MACRO)/failed: $(MOVED_MACRO)/inputs
	@rm -f $@
	python3 tests/faults/move_sram.py $(CHECK_ECO_SLICE)/final.def $(@D)/moved.def
	! FLOORPLAN_LEVEL=lme_slice FLOORPLAN_DEF=$(@D)/moved.def FLOORPLAN_FROZEN_DEF=$(SLICE)/final.def \
		$(CHECK_OPENROAD) scripts/check_floorplan.tcl > $(@D)/floorplan.log 2>&1
	grep '^FAIL frozen_macros: ' $(@D)/floorplan.log
	@rm -f $(@D)/moved.def
	@touch $@

.SECONDARY: $(ECO_FLAT_CHECKS:passed=inputs) $(ECO_TARGET_CHECKS:passed=inputs) $(MOVED_MACRO)/inputs

.PHONY: flat-timing-eco target-checks-eco floorplan-fault-eco
flat-timing-eco: $(ECO_FLAT_CHECKS)
	@cat $(ECO_FLAT_CHECKS:passed=summary.rpt)

target-checks-eco: $(ECO_TARGET_CHECKS)
	@cat $(foreach check,$(ECO_CLOCK_CHECKS),$(check:passed=clocks.rpt) $(check:passed=summary.rpt))
	@grep -h '^PASS\|^FAIL' $(foreach level,$(LEVELS),$(CHECKS_ECO)/targets_$(level)/targets_$(level).log $(CHECKS_ECO)/floorplan_$(level)/floorplan_$(level).log)

floorplan-fault-eco: $(MOVED_MACRO)/failed

# Hand-off views of the engine, frozen and ECO: the abstract's and the three
# timing views' pins equal the DEF's by name and direction, and the views'
# interface arcs agree with the engine's final timing at the same corner
# within VIEWS_TOLERANCE_PS, which the integration notes derive. The same
# check must fail on three damaged copies: the abstract without one pin, the
# slow view without one pin, and the slow view with one ingress setup arc
# moved by twice the tolerance.
VIEWS_TOLERANCE_PS := 3
VIEW_CHECKS := $(CHECKS)/views
VIEW_CHECK_FILES := scripts/check_views.py tests/faults/damage_view.py
VIEW_CORNERS := slow typical fast
view_files = $(BUILD)/$(1)/final.def $(BUILD)/$(1)/sdc/monviso_lme.func.sdc $(BUILD)/$(1)/abstract/monviso_lme.lef \
	$(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/abstract/monviso_lme_$(corner).lib $(BUILD)/$(1)/reports/final_func_port_arcs_$(corner).rpt)
# Arguments: build name, abstract, slow view
view_check = python3 scripts/check_views.py --def $(BUILD)/$(1)/final.def --lef $(2) \
	--sdc $(BUILD)/$(1)/sdc/monviso_lme.func.sdc --tolerance $(VIEWS_TOLERANCE_PS) \
	--corner slow $(3) $(BUILD)/$(1)/reports/final_func_port_arcs_slow.rpt \
	$(foreach corner,typical fast,--corner $(corner) $(BUILD)/$(1)/abstract/monviso_lme_$(corner).lib \
		$(BUILD)/$(1)/reports/final_func_port_arcs_$(corner).rpt)

$(VIEW_CHECKS)/monviso_lme/inputs: $(TOP)/abstract/monviso_lme.lef $(TOP)/reports/final_func_summary.rpt $(VIEW_CHECK_FILES) FORCE
$(VIEW_CHECKS)/monviso_lme_eco/inputs: $(BUILD)/monviso_lme_eco/abstract/monviso_lme.lef $(BUILD)/monviso_lme_eco/reports/final_func_summary.rpt $(VIEW_CHECK_FILES) FORCE
$(VIEW_CHECKS)/%/inputs:
	$(call stamp,$(call view_files,$*) $(VIEW_CHECK_FILES),$(shell python3 --version) $(VIEWS_TOLERANCE_PS))

$(VIEW_CHECKS)/%/passed: $(VIEW_CHECKS)/%/inputs
	@rm -f $@
	$(call view_check,$*,$(BUILD)/$*/abstract/monviso_lme.lef,$(BUILD)/$*/abstract/monviso_lme_slow.lib) \
		> $(@D)/views.log 2>&1 || { cat $(@D)/views.log; exit 1; }
	python3 tests/faults/damage_view.py drop-lef-pin $(BUILD)/$*/abstract/monviso_lme.lef $(@D)/dropped_pin.lef --pin m_axis_tvalid
	! $(call view_check,$*,$(@D)/dropped_pin.lef,$(BUILD)/$*/abstract/monviso_lme_slow.lib) > $(@D)/fault_dropped_lef_pin.log 2>&1
	grep '^FAIL views: the abstract has no pin m_axis_tvalid$$' $(@D)/fault_dropped_lef_pin.log
	python3 tests/faults/damage_view.py drop-lib-pin $(BUILD)/$*/abstract/monviso_lme_slow.lib $(@D)/dropped_pin_slow.lib --pin s_axis_tvalid
	! $(call view_check,$*,$(BUILD)/$*/abstract/monviso_lme.lef,$(@D)/dropped_pin_slow.lib) > $(@D)/fault_dropped_lib_pin.log 2>&1
	grep '^FAIL views: slow view: no pin s_axis_tvalid$$' $(@D)/fault_dropped_lib_pin.log
	python3 tests/faults/damage_view.py shift-arc $(BUILD)/$*/abstract/monviso_lme_slow.lib $(@D)/shifted_arc_slow.lib \
		--pin 's_axis_tdata[0]' --type setup_rising --by $$(( 2 * $(VIEWS_TOLERANCE_PS) ))
	! $(call view_check,$*,$(BUILD)/$*/abstract/monviso_lme.lef,$(@D)/shifted_arc_slow.lib) > $(@D)/fault_shifted_arc.log 2>&1
	grep '^FAIL views: slow ingress setup s_axis_tdata\[0\]: ' $(@D)/fault_shifted_arc.log
	@rm -f $(@D)/dropped_pin.lef $(@D)/dropped_pin_slow.lib $(@D)/shifted_arc_slow.lib
	@grep -v '^PASS' $(@D)/views.log
	@grep '^PASS' $(@D)/views.log
	@touch $@

.SECONDARY: $(VIEW_CHECKS)/monviso_lme/inputs $(VIEW_CHECKS)/monviso_lme_eco/inputs

.PHONY: views-check views-check-eco
views-check: $(VIEW_CHECKS)/monviso_lme/passed
views-check-eco: $(VIEW_CHECKS)/monviso_lme_eco/passed
