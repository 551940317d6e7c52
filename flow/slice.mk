# Slice flow: synthesis, floorplan, placement, clock tree, routing, final views, abstract and picture

SLICE := $(BUILD)/lme_slice
SLICE_SDC ?= sdc/lme_slice.func.sdc
SLICE_RTL := $(call level_rtl,lme_slice)
ifeq ($(strip $(SLICE_RTL)),)
$(error no RTL files for lme_slice: designs/lme_slice.json names none or cannot be read)
endif
SLICE_PLACE_DENSITY ?= 0.70
SLICE_PNR = SLICE_BUILD=$(SLICE) SLICE_SDC=$(SLICE_SDC) PLACE_DENSITY=$(SLICE_PLACE_DENSITY) $(PNR)

# Synthesis
$(SLICE)/synth/netlist.inputs: $(SLICE_RTL) tools/synth.tcl flow/common.tcl $(SLICE_SDC) FORCE
	$(call stamp,$(SLICE_RTL) tools/synth.tcl flow/common.tcl $(SLICE_SDC),$(TOOL_VERSIONS))

$(SLICE)/synth/netlist.v: $(SLICE)/synth/netlist.inputs
	@mkdir -p $(@D)
	printf '%s\n' $(SLICE_RTL) > $(SLICE)/synth/files.txt
	$(call run,synth,SYNTH_TOP=lme_slice SYNTH_OUT=$(SLICE)/synth SYNTH_FILE_LIST=$(SLICE)/synth/files.txt SYNTH_SDC=$(SLICE_SDC) $(SYNTH))

# Floorplan
SLICE_FLOORPLAN_FILES := flow/slice/floorplan.tcl flow/slice/macros.tcl flow/slice/power.tcl flow/slice/pins.tcl \
	flow/slice/units.tcl flow/scan/swap.tcl flow/common.tcl $(SLICE_SDC)

$(SLICE)/floorplan.inputs: $(SLICE)/synth/netlist.v $(SLICE_FLOORPLAN_FILES) FORCE
	$(call stamp,$(SLICE)/synth/netlist.v $(SLICE_FLOORPLAN_FILES),$(TOOL_VERSIONS))

$(SLICE)/floorplan.odb: $(SLICE)/floorplan.inputs
	$(call run,floorplan,$(SLICE_PNR) flow/slice/floorplan.tcl)

# Global placement and scan stitching
SLICE_GLOBAL_PLACE_FILES := flow/slice/global_place.tcl flow/scan/stitch.tcl flow/common.tcl $(SLICE_SDC)

$(SLICE)/global_place.inputs: $(SLICE)/floorplan.odb $(SLICE_GLOBAL_PLACE_FILES) FORCE
	$(call stamp,$(SLICE)/floorplan.odb $(SLICE_GLOBAL_PLACE_FILES),$(TOOL_VERSIONS) $(SLICE_PLACE_DENSITY))

$(SLICE)/global_place.odb: $(SLICE)/global_place.inputs
	$(call run,global_place,$(SLICE_PNR) flow/slice/global_place.tcl)

# Repair and detailed placement
SLICE_PLACE_FILES := flow/slice/place.tcl flow/slice/port_buffers.tcl flow/slice/units.tcl flow/common.tcl $(SLICE_SDC)

$(SLICE)/place.inputs: $(SLICE)/global_place.odb $(SLICE_PLACE_FILES) FORCE
	$(call stamp,$(SLICE)/global_place.odb $(SLICE_PLACE_FILES),$(TOOL_VERSIONS))

$(SLICE)/place.odb: $(SLICE)/place.inputs
	$(call run,place,$(SLICE_PNR) flow/slice/place.tcl)

# Clock tree, and repair at the slow and fast corners
SLICE_CTS_FILES := flow/slice/cts.tcl flow/slice/clock_report.tcl flow/slice/timing_report.tcl \
	flow/slice/units.tcl flow/common.tcl $(SLICE_SDC)

$(SLICE)/cts.inputs: $(SLICE)/place.odb $(SLICE_CTS_FILES) FORCE
	$(call stamp,$(SLICE)/place.odb $(SLICE_CTS_FILES),$(TOOL_VERSIONS))

$(SLICE)/cts.odb: $(SLICE)/cts.inputs
	$(call run,cts,$(SLICE_PNR) flow/slice/cts.tcl)

# Global and detailed routing
SLICE_ROUTE_FILES := flow/slice/route.tcl flow/slice/timing_report.tcl flow/slice/units.tcl flow/common.tcl $(SLICE_SDC)

$(SLICE)/route.inputs: $(SLICE)/cts.odb $(SLICE_ROUTE_FILES) FORCE
	$(call stamp,$(SLICE)/cts.odb $(SLICE_ROUTE_FILES),$(TOOL_VERSIONS))

$(SLICE)/route.odb: $(SLICE)/route.inputs
	$(call run,route,$(SLICE_PNR) flow/slice/route.tcl)

# ECO on the routed database: supply vias that land beside the macros' signal pins
SLICE_ECO_FILES := flow/slice/eco.tcl flow/common.tcl

$(SLICE)/eco.inputs: $(SLICE)/route.odb $(SLICE_ECO_FILES) FORCE
	$(call stamp,$(SLICE)/route.odb $(SLICE_ECO_FILES),$(TOOL_VERSIONS))

$(SLICE)/eco.odb: $(SLICE)/eco.inputs
	$(call run,eco,$(SLICE_PNR) flow/slice/eco.tcl)

# Final database, DEF, netlist and parasitics
SLICE_FINAL_FILES := flow/slice/final.tcl flow/slice/port_buffers.tcl flow/slice/units.tcl flow/common.tcl

$(SLICE)/final.inputs: $(SLICE)/eco.odb $(SLICE_FINAL_FILES) FORCE
	$(call stamp,$(SLICE)/eco.odb $(SLICE_FINAL_FILES),$(TOOL_VERSIONS))

$(SLICE)/final.def: $(SLICE)/final.inputs
	$(call run,final,$(SLICE_PNR) flow/slice/final.tcl)

$(SLICE)/final.odb $(SLICE)/final.v $(SLICE)/final.spef $(SLICE)/final_slow.spef $(SLICE)/final_fast.spef: $(SLICE)/final.def ;

# Timing on the extracted parasitics, in each mode
SLICE_MODES := func shift
SLICE_TIMING_FILES := flow/slice/final_timing.tcl flow/slice/timing_report.tcl flow/slice/clock_report.tcl flow/common.tcl

$(SLICE)/timing_%.inputs: $(SLICE)/final.def sdc/lme_slice.%.sdc $(SLICE_TIMING_FILES) FORCE
	$(call stamp,$(SLICE)/final.def $(SLICE)/final.spef sdc/lme_slice.$*.sdc $(SLICE_TIMING_FILES),$(TOOL_VERSIONS))

$(SLICE)/reports/final_%_summary.rpt: $(SLICE)/timing_%.inputs
	$(call run,timing_$*,TIMING_MODE=$* TIMING_SDC=sdc/lme_slice.$*.sdc $(SLICE_PNR) flow/slice/final_timing.tcl)

# The stamps are kept, so that a mode is timed again only when its inputs change
.SECONDARY: $(foreach mode,$(SLICE_MODES),$(SLICE)/timing_$(mode).inputs)

# The timing session also writes the mode's constraints with the port
# budgets' reference pin resolved, for chip integration
$(SLICE)/sdc/lme_slice.%.sdc: $(SLICE)/reports/final_%_summary.rpt ;

# Layout in GDS
include flow/gds/gds.mk

$(SLICE)/gds.inputs: $(SLICE)/final.def flow/gds/merge.py flow/gds/gds.mk FORCE
	$(call stamp,$(SLICE)/final.def flow/gds/merge.py flow/gds/gds.mk $(GDS_LEFS) $(GDS_CELLS),$(shell klayout -v))

$(SLICE)/final.gds: $(SLICE)/gds.inputs
	$(call run,gds,$(MERGE_GDS) -rd def_file=$(SLICE)/final.def -rd gds_file=$@)

# Abstract and timing views of the routed slice for the top level, one corner a session
$(SLICE)/abstract/lme_slice.inputs: $(SLICE)/final.def flow/slice/abstract.tcl flow/slice/clock_report.tcl flow/common.tcl $(SLICE_SDC) FORCE
	$(call stamp,$(SLICE)/final.def $(SLICE)/final.spef flow/slice/abstract.tcl flow/slice/clock_report.tcl flow/common.tcl $(SLICE_SDC),$(TOOL_VERSIONS))

$(SLICE)/abstract/lme_slice.lef: $(SLICE)/abstract/lme_slice.inputs
	$(call run,abstract,VIEW_CORNER=slow $(SLICE_PNR) flow/slice/abstract.tcl)
	$(call run,abstract_typical,VIEW_CORNER=typical $(SLICE_PNR) flow/slice/abstract.tcl)
	$(call run,abstract_fast,VIEW_CORNER=fast $(SLICE_PNR) flow/slice/abstract.tcl)

# Picture
$(SLICE)/pictures/final.inputs: $(SLICE)/final.def flow/picture.tcl flow/common.tcl FORCE
	$(call stamp,$(SLICE)/final.def flow/picture.tcl flow/common.tcl,)

$(SLICE)/pictures/final.png: $(SLICE)/pictures/final.inputs
	$(call run,picture_final,PICTURE_DEF=$(SLICE)/final.def PICTURE_PNG=$@ $(PICTURE))

$(SLICE)/pictures/place.inputs: $(SLICE)/place.odb flow/picture.tcl flow/common.tcl FORCE
	$(call stamp,$(SLICE)/place.def flow/picture.tcl flow/common.tcl,)

$(SLICE)/pictures/place.png: $(SLICE)/pictures/place.inputs
	$(call run,picture,PICTURE_DEF=$(SLICE)/place.def PICTURE_PNG=$@ $(PICTURE))

.PHONY: synth-slice floorplan-slice place-slice cts-slice route-slice eco-slice final-slice abstract-slice picture-slice
synth-slice: $(SLICE)/synth/netlist.v
floorplan-slice: $(SLICE)/floorplan.odb
place-slice: $(SLICE)/place.odb
cts-slice: $(SLICE)/cts.odb
route-slice: $(SLICE)/route.odb
eco-slice: $(SLICE)/eco.odb
final-slice: $(SLICE)/final.gds $(SLICE)/pictures/final.png $(foreach mode,$(SLICE_MODES),$(SLICE)/reports/final_$(mode)_summary.rpt)
abstract-slice: $(SLICE)/abstract/lme_slice.lef
picture-slice: $(SLICE)/pictures/place.png

FLOW_TARGETS += final-slice
CLEAN_DIRS += $(SLICE)
