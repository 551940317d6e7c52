# Equivalence of each level's last netlist with its RTL, by eqcheck

# A run that needs more than the budget ends with no answer, which fails.
# A proof takes about a minute at either level. The checker splits its
# search by the budget: at 600 s the top once ran out where 1200 s proved
# it in 46 s.
EQUIV_BUDGET_S ?= 1200
EQUIV_VERSION = $(shell $(EQUIV_TOOL) --version 2>&1 | head -1)

# Slow-corner cell libraries and the macros' typical views, as synthesis reads them
EQUIV_LIBS = $(shell echo 'source flow/common.tcl; puts [concat $$slow_libs $$macro_libs]' | tclsh)
equiv_comma := ,
equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
equiv_quoted = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(foreach item,$(1),'$(item)'))

# Job of a check: 1 top, 2 clocks, 3 budget, 4 further keys.
# The scan chains are held off by scan_en and their outputs are taken off
# both designs, since the RTL has no chains. The reference's x, which the
# reference writer lists in findings.txt, are checked strictly (golden_x free).
define equiv_job
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$(1)'
verilog_design2_top: '$(1)'
liberty_files: [$(call equiv_quoted,$(EQUIV_LIBS))]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(call equiv_quoted,$(2))]
constants: {scan_en: 0}
hints: ['in/stages']
threads: $(TOOL_THREADS)
budget_wall_s: $(3)
report_json: 'report.json'
log_file: 'eqcheck.log'
$(4)
endef

# Recipe of a check: 1 folder, 2 top, 3 netlist, 4 synthesis folder, 5 RTL,
# 6 reference options, 7 clocks, 8 further keys, 9 budget, 10 the outcome
# that passes. A proof is exit 0 alone. A difference is exit 1, or exit 2
# with points that differ, never a refusal or a crash.
# eqcheck refuses a folder reached through a link and inputs in the folder
# it runs in, so it runs in the real folder with its inputs in in/.
# The synthesis stages name the slices of the top without declaring them,
# and eqcheck then leaves the stages out as hints. The top took 510 s to
# give no answer without them and 13 s to prove with them, so the copies of
# the stages get the black boxes' declarations.
define equiv_check
	@rm -rf $(1)/in
	@mkdir -p $(1)/in
	$(call run,equiv_reference,$(SYNTH_TOOL) ref --top $(2) $(addprefix --lib ,$(EQUIV_LIBS)) $(6) --remove-port scan_out --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(5))
	$(call run,equiv_netlist,python3 scripts/equiv_strip_ports.py $(3) $(1)/in/netlist.v --top $(2) --port scan_out)
	@cp -r $(4)/stages $(1)/in/stages
	@for stage in $(1)/in/stages/*.v; do cat $(1)/in/ref.v.boxes >> $$stage; done
	$(file >$(1)/job.yaml,$(call equiv_job,$(2),$(7),$(9),$(8)))
	@echo "equiv: $(EQUIV_TOOL) --config job.yaml in $(1)"
	@cd -P $(1) || exit 1; \
	start=$$(date +%s); \
	$(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	verdict=$$(grep -h 'Verdict' equiv.log | tail -1 | sed 's/.*Verdict: //'); \
	echo "equiv: exit $$status after $$seconds s: $$verdict"; \
	grep -h 'diagnosis: \|Found difference' equiv.log | sed 's/.*\] //' | head -8; \
	if [ $$status -eq 0 ]; then outcome=proof; \
	elif [ $$status -eq 1 ] || { [ $$status -eq 2 ] && grep -q 'points that differ' equiv.log; }; then outcome=difference; \
	else outcome=none; fi; \
	if [ $$outcome != $(10) ]; then echo "equiv: only a $(10) passes here, log in $(1)/equiv.log"; exit 1; fi; \
	printf 'exit %s\nseconds %s\nverdict %s\n' $$status $$seconds "$$verdict" > result.txt
endef

# Slice: the routed, stitched and repaired netlist
EQUIV_SLICE := $(BUILD)/lme_slice/equiv
EQUIV_SLICE_NETLIST ?= $(BUILD)/lme_slice/final.v
EQUIV_SLICE_FILES = $(call level_rtl,lme_slice) $(EQUIV_SLICE_NETLIST) $(BUILD)/lme_slice/synth/netlist.v \
	tools/equiv.mk scripts/equiv_strip_ports.py flow/common.tcl

# The stamps hash the RTL when they run, since the RTL lists are set only
# after this file is read
$(EQUIV_SLICE)/equiv.inputs: $(EQUIV_SLICE_NETLIST) $(BUILD)/lme_slice/synth/netlist.v FORCE
	$(call stamp,$(EQUIV_SLICE_FILES),$(EQUIV_VERSION) $(TOOL_VERSIONS) $(EQUIV_BUDGET_S))

$(EQUIV_SLICE)/result.txt: $(EQUIV_SLICE)/equiv.inputs
	$(call equiv_check,$(EQUIV_SLICE),lme_slice,$(EQUIV_SLICE_NETLIST),$(BUILD)/lme_slice/synth,$(call level_rtl,lme_slice),,core_clk,,$(EQUIV_BUDGET_S),proof)

# The same check on a copy of the slice with one gate changed must find the
# difference. Without a reset in the job that search took 21 minutes, so the
# copy gets a longer budget.
EQUIV_FAULT := $(BUILD)/lme_slice/equiv_fault
EQUIV_FAULT_BUDGET_S ?= 2400
EQUIV_FAULT_FILES = $(EQUIV_SLICE_FILES) scripts/equiv_break_gate.py

$(EQUIV_FAULT)/equiv.inputs: $(EQUIV_SLICE_NETLIST) $(BUILD)/lme_slice/synth/netlist.v FORCE
	$(call stamp,$(EQUIV_FAULT_FILES),$(EQUIV_VERSION) $(TOOL_VERSIONS) $(EQUIV_FAULT_BUDGET_S))

$(EQUIV_FAULT)/result.txt: $(EQUIV_FAULT)/equiv.inputs
	$(call run,equiv_break,python3 scripts/equiv_break_gate.py $(EQUIV_SLICE_NETLIST) $(EQUIV_FAULT)/broken.v)
	$(call equiv_check,$(EQUIV_FAULT),lme_slice,$(EQUIV_FAULT)/broken.v,$(BUILD)/lme_slice/synth,$(call level_rtl,lme_slice),,core_clk,,$(EQUIV_FAULT_BUDGET_S),difference)

# Top: the last netlist of the top's flow, with the slices as black boxes
# compared at their pins. With two clocks the check runs without its rule on
# clock and reset pulses, so glitches and crossings are not checked here.
EQUIV_TOP := $(BUILD)/monviso_lme/equiv
EQUIV_TOP_NETLIST ?= $(BUILD)/monviso_lme/final.v
EQUIV_TOP_FILES = $(call level_rtl,monviso_lme) $(EQUIV_TOP_NETLIST) $(BUILD)/monviso_lme/synth/netlist.v \
	tools/equiv.mk scripts/equiv_strip_ports.py flow/common.tcl

$(EQUIV_TOP)/equiv.inputs: $(EQUIV_TOP_NETLIST) $(BUILD)/monviso_lme/synth/netlist.v FORCE
	$(call stamp,$(EQUIV_TOP_FILES),$(EQUIV_VERSION) $(TOOL_VERSIONS) $(EQUIV_BUDGET_S))

$(EQUIV_TOP)/result.txt: $(EQUIV_TOP)/equiv.inputs
	$(call equiv_check,$(EQUIV_TOP),monviso_lme,$(EQUIV_TOP_NETLIST),$(BUILD)/monviso_lme/synth,$(call level_rtl,monviso_lme),--blackbox lme_slice,core_clk apb_clk,control_rule: off,$(EQUIV_BUDGET_S),proof)

# Netlist of the placed top, the last one while the top's flow ends at placement
PLACED_TOP := $(BUILD)/monviso_lme/netlist

$(PLACED_TOP)/place.inputs: $(BUILD)/monviso_lme/place.odb scripts/equiv_netlist.tcl FORCE
	$(call stamp,$(BUILD)/monviso_lme/place.odb scripts/equiv_netlist.tcl,$(TOOL_VERSIONS))

$(PLACED_TOP)/place.v: $(PLACED_TOP)/place.inputs
	$(call run,place_netlist,EQUIV_DB=$(BUILD)/monviso_lme/place.odb EQUIV_NETLIST=$@ $(PNR) scripts/equiv_netlist.tcl)

# The flow's targets are known only once every include is read, so the top's
# netlist is chosen when the target runs
last_top_netlist = $(if $(filter final-top,$(FLOW_TARGETS)),$(BUILD)/monviso_lme/final.v,$(PLACED_TOP)/place.v)

.PHONY: equiv-slice equiv-top equiv-fault-slice
equiv-slice: $(EQUIV_SLICE)/result.txt
equiv-fault-slice: $(EQUIV_FAULT)/result.txt

equiv-top:
	@$(MAKE) --no-print-directory $(EQUIV_TOP)/result.txt EQUIV_TOP_NETLIST=$(last_top_netlist)

# ECO slice: the final netlist after the ECO stage against the patched RTL,
# with the stages of the patched RTL's synthesis as hints
EQUIV_SLICE_ECO := $(BUILD)/lme_slice_eco/equiv
EQUIV_SLICE_ECO_NETLIST ?= $(BUILD)/lme_slice_eco/final.v
EQUIV_SLICE_ECO_FILES = $(ECO_SLICE_RTL) $(EQUIV_SLICE_ECO_NETLIST) $(BUILD)/lme_slice_eco/synth/netlist.v \
	tools/equiv.mk scripts/equiv_strip_ports.py flow/common.tcl

$(EQUIV_SLICE_ECO)/equiv.inputs: $(EQUIV_SLICE_ECO_NETLIST) $(BUILD)/lme_slice_eco/synth/netlist.v eco-src FORCE
	$(call stamp,$(EQUIV_SLICE_ECO_FILES),$(EQUIV_VERSION) $(TOOL_VERSIONS) $(EQUIV_BUDGET_S))

$(EQUIV_SLICE_ECO)/result.txt: $(EQUIV_SLICE_ECO)/equiv.inputs
	$(call equiv_check,$(EQUIV_SLICE_ECO),lme_slice,$(EQUIV_SLICE_ECO_NETLIST),$(BUILD)/lme_slice_eco/synth,$(ECO_SLICE_RTL),,core_clk,,$(EQUIV_BUDGET_S),proof)

# ECO top: the frozen top's netlist, copied into the ECO build, against the
# patched RTL with the slices as black boxes. The top has no synthesis of
# its own in the ECO build, so the frozen top's stages are the hints.
EQUIV_TOP_ECO := $(BUILD)/monviso_lme_eco/equiv
EQUIV_TOP_ECO_NETLIST ?= $(BUILD)/monviso_lme_eco/final.v
EQUIV_TOP_ECO_FILES = $(ECO_TOP_RTL) $(EQUIV_TOP_ECO_NETLIST) $(BUILD)/monviso_lme/synth/netlist.v \
	tools/equiv.mk scripts/equiv_strip_ports.py flow/common.tcl

$(EQUIV_TOP_ECO)/equiv.inputs: $(EQUIV_TOP_ECO_NETLIST) $(BUILD)/monviso_lme/synth/netlist.v eco-src FORCE
	$(call stamp,$(EQUIV_TOP_ECO_FILES),$(EQUIV_VERSION) $(TOOL_VERSIONS) $(EQUIV_BUDGET_S))

$(EQUIV_TOP_ECO)/result.txt: $(EQUIV_TOP_ECO)/equiv.inputs
	$(call equiv_check,$(EQUIV_TOP_ECO),monviso_lme,$(EQUIV_TOP_ECO_NETLIST),$(BUILD)/monviso_lme/synth,$(ECO_TOP_RTL),--blackbox lme_slice,core_clk apb_clk,control_rule: off,$(EQUIV_BUDGET_S),proof)

.PHONY: equiv-slice-eco equiv-top-eco
equiv-slice-eco: $(EQUIV_SLICE_ECO)/result.txt
equiv-top-eco: $(EQUIV_TOP_ECO)/result.txt
