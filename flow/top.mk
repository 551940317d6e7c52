# Top flow: synthesis, floorplan, placement, clock trees, routing, final views, GDS and pictures

TOP := $(BUILD)/monviso_lme
TOP_SDC ?= sdc/monviso_lme.func.sdc
TOP_RTL := $(call level_rtl,monviso_lme)

TOP_SHIFT_SDC ?= sdc/monviso_lme.shift.sdc

# The slices enter as their abstract and their timing views, which the
# slice's abstract step writes together. Placement reads the slow view alone,
# the clock tree and later stages every corner's.
SLICE_VIEWS ?= $(SLICE)/abstract
SLICE_LEF ?= $(SLICE_VIEWS)/lme_slice.lef
SLICE_LIB ?= $(SLICE_VIEWS)/lme_slice_slow.lib
SLICE_CORNER_LIBS := $(foreach corner,slow typical fast,$(SLICE_VIEWS)/lme_slice_$(corner).lib)

$(SLICE_CORNER_LIBS): $(SLICE_LEF) ;

TOP_PNR = TOP_BUILD=$(TOP) TOP_SDC=$(TOP_SDC) TOP_SHIFT_SDC=$(TOP_SHIFT_SDC) SLICE_LEF=$(SLICE_LEF) \
	SLICE_LIB=$(SLICE_LIB) SLICE_VIEWS=$(SLICE_VIEWS) $(PNR)
TOP_VIEW_FILES := flow/top/views.tcl flow/common.tcl $(SLICE_LEF) $(SLICE_CORNER_LIBS)

# Synthesis, with the slice as a black box
$(TOP)/synth/netlist.inputs: $(TOP_RTL) tools/synth.tcl flow/common.tcl $(TOP_SDC) $(SLICE_LIB) FORCE
	$(call stamp,$(TOP_RTL) tools/synth.tcl flow/common.tcl $(TOP_SDC) $(SLICE_LIB),$(TOOL_VERSIONS))

$(TOP)/synth/netlist.v: $(TOP)/synth/netlist.inputs
	@mkdir -p $(@D)
	printf '%s\n' $(TOP_RTL) > $(TOP)/synth/files.txt
	$(call run,synth,SYNTH_TOP=monviso_lme SYNTH_BLACKBOXES=lme_slice SYNTH_LIBS='$(SLICE_LIB)' SYNTH_OUT=$(TOP)/synth SYNTH_FILE_LIST=$(TOP)/synth/files.txt SYNTH_SDC=$(TOP_SDC) $(SYNTH))

# Floorplan, power grid and scan flops
TOP_FLOORPLAN_FILES := flow/top/floorplan.tcl flow/top/outline.tcl flow/top/slices.tcl flow/top/pins.tcl \
	flow/top/power.tcl flow/top/bumps.tcl flow/top/scan.tcl flow/scan/swap.tcl flow/common.tcl $(TOP_SDC)

$(TOP)/floorplan.inputs: $(TOP)/synth/netlist.v $(SLICE_LEF) $(SLICE_LIB) $(TOP_FLOORPLAN_FILES) FORCE
	$(call stamp,$(TOP)/synth/netlist.v $(SLICE_LEF) $(SLICE_LIB) $(TOP_FLOORPLAN_FILES),$(TOOL_VERSIONS))

$(TOP)/floorplan.odb: $(TOP)/floorplan.inputs
	$(call run,floorplan,$(TOP_PNR) flow/top/floorplan.tcl)

# Global placement and the spine's scan chains
TOP_GLOBAL_PLACE_FILES := flow/top/global_place.tcl flow/top/scan.tcl flow/scan/stitch.tcl flow/common.tcl $(TOP_SDC)

$(TOP)/global_place.inputs: $(TOP)/floorplan.odb $(TOP_GLOBAL_PLACE_FILES) FORCE
	$(call stamp,$(TOP)/floorplan.odb $(TOP_GLOBAL_PLACE_FILES),$(TOOL_VERSIONS))

$(TOP)/global_place.odb: $(TOP)/global_place.inputs
	$(call run,global_place,$(TOP_PNR) flow/top/global_place.tcl)

# Port buffers, repair, detailed placement and timing at the slow corner
TOP_PLACE_FILES := flow/top/place.tcl flow/common.tcl $(TOP_SDC)

$(TOP)/place.inputs: $(TOP)/global_place.odb $(TOP_PLACE_FILES) FORCE
	$(call stamp,$(TOP)/global_place.odb $(TOP_PLACE_FILES),$(TOOL_VERSIONS))

$(TOP)/place.odb: $(TOP)/place.inputs
	$(call run,place,$(TOP_PNR) flow/top/place.tcl)

# Clock trees, and repair at every corner
TOP_CTS_FILES := flow/top/cts.tcl flow/top/clock_arrivals.tcl flow/top/clock_report.tcl flow/top/timing_report.tcl $(TOP_VIEW_FILES) \
	$(TOP_SDC) $(TOP_SHIFT_SDC)

$(TOP)/cts.inputs: $(TOP)/place.odb $(TOP_CTS_FILES) FORCE
	$(call stamp,$(TOP)/place.odb $(TOP_CTS_FILES),$(TOOL_VERSIONS))

$(TOP)/cts.odb: $(TOP)/cts.inputs
	$(call run,cts,$(TOP_PNR) flow/top/cts.tcl)

# Global and detailed routing, fillers and the antenna check
TOP_ROUTE_FILES := flow/top/route.tcl flow/top/timing_report.tcl $(TOP_VIEW_FILES) $(TOP_SDC) $(TOP_SHIFT_SDC)

$(TOP)/route.inputs: $(TOP)/cts.odb $(TOP_ROUTE_FILES) FORCE
	$(call stamp,$(TOP)/cts.odb $(TOP_ROUTE_FILES),$(TOOL_VERSIONS))

$(TOP)/route.odb: $(TOP)/route.inputs
	$(call run,route,$(TOP_PNR) flow/top/route.tcl)

# Setup repair on the extracted wires of the routed top
TOP_ECO_FILES := flow/top/eco.tcl flow/top/timing_report.tcl $(TOP_VIEW_FILES) $(TOP_SDC)

$(TOP)/eco.inputs: $(TOP)/route.odb $(TOP_ECO_FILES) FORCE
	$(call stamp,$(TOP)/route.odb $(TOP_ECO_FILES),$(TOOL_VERSIONS))

$(TOP)/eco.odb: $(TOP)/eco.inputs
	$(call run,eco,$(TOP_PNR) flow/top/eco.tcl)

# Final database, DEF, netlist and parasitics
TOP_FINAL_FILES := flow/top/final.tcl $(TOP_VIEW_FILES)

$(TOP)/final.inputs: $(TOP)/eco.odb $(TOP_FINAL_FILES) FORCE
	$(call stamp,$(TOP)/eco.odb $(TOP_FINAL_FILES),$(TOOL_VERSIONS))

$(TOP)/final.def: $(TOP)/final.inputs
	$(call run,final,$(TOP_PNR) flow/top/final.tcl)

$(TOP)/final.odb $(TOP)/final.v $(TOP)/final.spef: $(TOP)/final.def ;

# Timing on the extracted parasitics, in each mode, with the slice views
TOP_MODES := func shift
TOP_TIMING_FILES := flow/top/final_timing.tcl flow/top/timing_report.tcl flow/top/clock_arrivals.tcl flow/top/clock_report.tcl \
	flow/top/port_arcs.tcl $(TOP_VIEW_FILES)

$(TOP)/timing_%.inputs: $(TOP)/final.def sdc/monviso_lme.%.sdc $(TOP_TIMING_FILES) FORCE
	$(call stamp,$(TOP)/final.def $(TOP)/final.spef sdc/monviso_lme.$*.sdc $(TOP_TIMING_FILES),$(TOOL_VERSIONS))

$(TOP)/reports/final_%_summary.rpt: $(TOP)/timing_%.inputs
	$(call run,timing_$*,TIMING_MODE=$* TIMING_SDC=sdc/monviso_lme.$*.sdc $(TOP_PNR) flow/top/final_timing.tcl)

.SECONDARY: $(foreach mode,$(TOP_MODES),$(TOP)/timing_$(mode).inputs)

# The same session writes the mode's constraints with the port budgets'
# reference pins resolved, and in func the interface paths at each corner
$(TOP)/sdc/monviso_lme.%.sdc: $(TOP)/reports/final_%_summary.rpt ;
$(TOP)/reports/final_func_port_arcs_%.rpt: $(TOP)/reports/final_func_summary.rpt ;

# Abstract and timing views of the engine for chip integration, one corner a
# session, with the slices by their views. They are made for the hand-off
# and its view check, not with the flow.
TOP_ABSTRACT_FILES := flow/top/abstract.tcl $(TOP_VIEW_FILES) $(TOP_SDC)
TOP_CORNER_LIBS = $(foreach corner,slow typical fast,$(1)/abstract/monviso_lme_$(corner).lib)

$(TOP)/abstract/monviso_lme.inputs: $(TOP)/final.def $(TOP_ABSTRACT_FILES) FORCE
	$(call stamp,$(TOP)/final.def $(TOP)/final.spef $(TOP_ABSTRACT_FILES),$(TOOL_VERSIONS))

$(TOP)/abstract/monviso_lme.lef: $(TOP)/abstract/monviso_lme.inputs
	$(call run,abstract,VIEW_CORNER=slow $(TOP_PNR) flow/top/abstract.tcl)
	$(call run,abstract_typical,VIEW_CORNER=typical $(TOP_PNR) flow/top/abstract.tcl)
	$(call run,abstract_fast,VIEW_CORNER=fast $(TOP_PNR) flow/top/abstract.tcl)

$(call TOP_CORNER_LIBS,$(TOP)): $(TOP)/abstract/monviso_lme.lef ;

# Layout in GDS, with the routed slice's layout in place of its abstract
$(TOP)/final.gds: private GDS_LEFS += $(SLICE_LEF)
$(TOP)/final.gds: private GDS_CELLS += $(SLICE)/final.gds

$(TOP)/gds.inputs: $(TOP)/final.def $(SLICE)/final.gds $(SLICE_LEF) flow/gds/merge.py flow/gds/gds.mk FORCE
	$(call stamp,$(TOP)/final.def $(SLICE)/final.gds $(SLICE_LEF) flow/gds/merge.py flow/gds/gds.mk $(GDS_LEFS) $(GDS_CELLS),$(shell klayout -v))

$(TOP)/final.gds: $(TOP)/gds.inputs
	$(call run,gds,$(MERGE_GDS) -rd def_file=$(TOP)/final.def -rd gds_file=$@)

# Pictures
$(TOP)/pictures/final.inputs: $(TOP)/final.def flow/picture.tcl flow/common.tcl $(SLICE_LEF) FORCE
	$(call stamp,$(TOP)/final.def $(SLICE_LEF) flow/picture.tcl flow/common.tcl,)

$(TOP)/pictures/final.png: $(TOP)/pictures/final.inputs
	$(call run,picture_final,PICTURE_DEF=$(TOP)/final.def PICTURE_LEFS=$(SLICE_LEF) PICTURE_PNG=$@ $(PICTURE))

$(TOP)/pictures/place.inputs: $(TOP)/place.odb flow/picture.tcl flow/common.tcl FORCE
	$(call stamp,$(TOP)/place.def $(SLICE_LEF) flow/picture.tcl flow/common.tcl,)

$(TOP)/pictures/place.png: $(TOP)/pictures/place.inputs
	$(call run,picture,PICTURE_DEF=$(TOP)/place.def PICTURE_LEFS=$(SLICE_LEF) PICTURE_PNG=$@ $(PICTURE))

.PHONY: synth-top floorplan-top place-top cts-top route-top eco-top final-top abstract-top gds-top picture-top
synth-top: $(TOP)/synth/netlist.v
floorplan-top: $(TOP)/floorplan.odb
place-top: $(TOP)/place.odb
cts-top: $(TOP)/cts.odb
route-top: $(TOP)/route.odb
eco-top: $(TOP)/eco.odb
final-top: $(TOP)/final.gds $(TOP)/pictures/final.png $(foreach mode,$(TOP_MODES),$(TOP)/reports/final_$(mode)_summary.rpt)
abstract-top: $(TOP)/abstract/monviso_lme.lef
gds-top: $(TOP)/final.gds
picture-top: $(TOP)/pictures/place.png

FLOW_TARGETS += final-top
CLEAN_DIRS += $(TOP)
