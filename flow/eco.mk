# ECO build: the case-insensitive compare on the frozen slice, and the top with the ECO slice
#
# The frozen build stays as it is. The ECO slice starts from the frozen
# slice's final database, and the ECO top is the frozen top's database with
# the ECO slice's views and GDS in its four places.

ECO_SLICE := $(BUILD)/lme_slice_eco
ECO_TOP := $(BUILD)/monviso_lme_eco
ECO_SLICE_PNR = SLICE_BUILD=$(ECO_SLICE) SLICE_SDC=$(SLICE_SDC) $(PNR)

# Synthesis of the patched RTL, the reference for equivalence
$(ECO_SLICE)/synth/netlist.inputs: eco-src tools/synth.tcl flow/common.tcl $(SLICE_SDC) FORCE
	$(call stamp,$(ECO_SLICE_RTL) tools/synth.tcl flow/common.tcl $(SLICE_SDC),$(TOOL_VERSIONS))

$(ECO_SLICE)/synth/netlist.v: $(ECO_SLICE)/synth/netlist.inputs
	@mkdir -p $(@D)
	printf '%s\n' $(ECO_SLICE_RTL) > $(ECO_SLICE)/synth/files.txt
	$(call run,synth,SYNTH_TOP=lme_slice SYNTH_OUT=$(ECO_SLICE)/synth SYNTH_FILE_LIST=$(ECO_SLICE)/synth/files.txt SYNTH_SDC=$(SLICE_SDC) $(SYNTH))

# Compare gates of the frozen netlist
ECO_SITE_LIBS = $(shell echo 'source flow/common.tcl; puts [concat $$slow_libs $$macro_libs]' | tclsh)

$(ECO_SLICE)/nocase_sites.inputs: $(SLICE)/final.def flow/eco/nocase_sites.py FORCE
	$(call stamp,$(SLICE)/final.v flow/eco/nocase_sites.py,$(shell python3 --version))

$(ECO_SLICE)/nocase_sites.txt: $(ECO_SLICE)/nocase_sites.inputs
	$(call run,nocase_sites,python3 flow/eco/nocase_sites.py $(SLICE)/final.v $@ $(ECO_SITE_LIBS))

# ECO stage on the frozen slice's final database
ECO_STAGE_FILES := flow/eco/nocase.tcl flow/common.tcl $(SLICE_SDC)

$(ECO_SLICE)/eco.inputs: $(SLICE)/final.def $(ECO_SLICE)/nocase_sites.txt $(ECO_STAGE_FILES) FORCE
	$(call stamp,$(SLICE)/final.odb $(ECO_SLICE)/nocase_sites.txt $(ECO_STAGE_FILES),$(TOOL_VERSIONS))

$(ECO_SLICE)/eco.odb: $(ECO_SLICE)/eco.inputs
	$(call run,nocase,FROZEN_BUILD=$(SLICE) NOCASE_SITES=$(ECO_SLICE)/nocase_sites.txt $(ECO_SLICE_PNR) flow/eco/nocase.tcl)

# Final views of the ECO slice, by the frozen slice's scripts
$(ECO_SLICE)/final.inputs: $(ECO_SLICE)/eco.odb $(SLICE_FINAL_FILES) FORCE
	$(call stamp,$(ECO_SLICE)/eco.odb $(SLICE_FINAL_FILES),$(TOOL_VERSIONS))

$(ECO_SLICE)/final.def: $(ECO_SLICE)/final.inputs
	$(call run,final,$(ECO_SLICE_PNR) flow/slice/final.tcl)

$(ECO_SLICE)/final.odb $(ECO_SLICE)/final.v $(ECO_SLICE)/final.spef $(ECO_SLICE)/final_slow.spef $(ECO_SLICE)/final_fast.spef: $(ECO_SLICE)/final.def ;

$(ECO_SLICE)/timing_%.inputs: $(ECO_SLICE)/final.def sdc/lme_slice.%.sdc $(SLICE_TIMING_FILES) FORCE
	$(call stamp,$(ECO_SLICE)/final.def $(ECO_SLICE)/final.spef sdc/lme_slice.$*.sdc $(SLICE_TIMING_FILES),$(TOOL_VERSIONS))

$(ECO_SLICE)/reports/final_%_summary.rpt: $(ECO_SLICE)/timing_%.inputs
	$(call run,timing_$*,TIMING_MODE=$* TIMING_SDC=sdc/lme_slice.$*.sdc $(ECO_SLICE_PNR) flow/slice/final_timing.tcl)

$(ECO_SLICE)/sdc/lme_slice.%.sdc: $(ECO_SLICE)/reports/final_%_summary.rpt ;

.SECONDARY: $(foreach mode,$(SLICE_MODES),$(ECO_SLICE)/timing_$(mode).inputs)

$(ECO_SLICE)/gds.inputs: $(ECO_SLICE)/final.def flow/gds/merge.py flow/gds/gds.mk FORCE
	$(call stamp,$(ECO_SLICE)/final.def flow/gds/merge.py flow/gds/gds.mk $(GDS_LEFS) $(GDS_CELLS),$(shell klayout -v))

$(ECO_SLICE)/final.gds: $(ECO_SLICE)/gds.inputs
	$(call run,gds,$(MERGE_GDS) -rd def_file=$(ECO_SLICE)/final.def -rd gds_file=$@)

$(ECO_SLICE)/abstract/lme_slice.inputs: $(ECO_SLICE)/final.def flow/slice/abstract.tcl flow/slice/clock_report.tcl flow/common.tcl $(SLICE_SDC) FORCE
	$(call stamp,$(ECO_SLICE)/final.def $(ECO_SLICE)/final.spef flow/slice/abstract.tcl flow/slice/clock_report.tcl flow/common.tcl $(SLICE_SDC),$(TOOL_VERSIONS))

$(ECO_SLICE)/abstract/lme_slice.lef: $(ECO_SLICE)/abstract/lme_slice.inputs
	$(call run,abstract,VIEW_CORNER=slow $(ECO_SLICE_PNR) flow/slice/abstract.tcl)
	$(call run,abstract_typical,VIEW_CORNER=typical $(ECO_SLICE_PNR) flow/slice/abstract.tcl)
	$(call run,abstract_fast,VIEW_CORNER=fast $(ECO_SLICE_PNR) flow/slice/abstract.tcl)

ECO_SLICE_LIBS := $(foreach corner,slow typical fast,$(ECO_SLICE)/abstract/lme_slice_$(corner).lib)
$(ECO_SLICE_LIBS): $(ECO_SLICE)/abstract/lme_slice.lef ;

$(ECO_SLICE)/pictures/final.inputs: $(ECO_SLICE)/final.def flow/picture.tcl flow/common.tcl FORCE
	$(call stamp,$(ECO_SLICE)/final.def flow/picture.tcl flow/common.tcl,)

$(ECO_SLICE)/pictures/final.png: $(ECO_SLICE)/pictures/final.inputs
	$(call run,picture_final,PICTURE_DEF=$(ECO_SLICE)/final.def PICTURE_PNG=$@ $(PICTURE))

# The ECO top: the frozen top's database, timed with the ECO slice's views,
# and its GDS merged with the ECO slice's
ECO_TOP_FILES := final.odb final.def final.v final.spef

$(ECO_TOP)/copy.inputs: $(TOP)/final.def FORCE
	$(call stamp,$(addprefix $(TOP)/,$(ECO_TOP_FILES)),)

$(ECO_TOP)/final.def: $(ECO_TOP)/copy.inputs
	cp $(addprefix $(TOP)/,$(ECO_TOP_FILES)) $(ECO_TOP)/

$(ECO_TOP)/final.odb $(ECO_TOP)/final.v $(ECO_TOP)/final.spef: $(ECO_TOP)/final.def ;

ECO_TOP_PNR = TOP_BUILD=$(ECO_TOP) TOP_SDC=$(TOP_SDC) TOP_SHIFT_SDC=$(TOP_SHIFT_SDC) \
	SLICE_LEF=$(ECO_SLICE)/abstract/lme_slice.lef SLICE_LIB=$(ECO_SLICE)/abstract/lme_slice_slow.lib \
	SLICE_VIEWS=$(ECO_SLICE)/abstract $(PNR)
ECO_TOP_TIMING_FILES := flow/top/final_timing.tcl flow/top/timing_report.tcl flow/top/clock_arrivals.tcl \
	flow/top/clock_report.tcl flow/top/port_arcs.tcl flow/top/views.tcl flow/common.tcl

$(ECO_TOP)/timing_%.inputs: $(ECO_TOP)/final.def $(ECO_SLICE)/abstract/lme_slice.lef sdc/monviso_lme.%.sdc $(ECO_TOP_TIMING_FILES) FORCE
	$(call stamp,$(ECO_TOP)/final.def $(ECO_TOP)/final.spef sdc/monviso_lme.$*.sdc $(ECO_TOP_TIMING_FILES) $(ECO_SLICE)/abstract/lme_slice.lef $(ECO_SLICE_LIBS),$(TOOL_VERSIONS))

$(ECO_TOP)/reports/final_%_summary.rpt: $(ECO_TOP)/timing_%.inputs
	$(call run,timing_$*,TIMING_MODE=$* TIMING_SDC=sdc/monviso_lme.$*.sdc $(ECO_TOP_PNR) flow/top/final_timing.tcl)

.SECONDARY: $(foreach mode,func shift,$(ECO_TOP)/timing_$(mode).inputs)

$(ECO_TOP)/sdc/monviso_lme.%.sdc: $(ECO_TOP)/reports/final_%_summary.rpt ;
$(ECO_TOP)/reports/final_func_port_arcs_%.rpt: $(ECO_TOP)/reports/final_func_summary.rpt ;

# The engine's abstract and timing views, with the ECO slices by their views
ECO_TOP_ABSTRACT_FILES := flow/top/abstract.tcl flow/top/views.tcl flow/common.tcl $(TOP_SDC)

$(ECO_TOP)/abstract/monviso_lme.inputs: $(ECO_TOP)/final.def $(ECO_SLICE)/abstract/lme_slice.lef $(ECO_TOP_ABSTRACT_FILES) FORCE
	$(call stamp,$(ECO_TOP)/final.def $(ECO_TOP)/final.spef $(ECO_TOP_ABSTRACT_FILES) $(ECO_SLICE)/abstract/lme_slice.lef $(ECO_SLICE_LIBS),$(TOOL_VERSIONS))

$(ECO_TOP)/abstract/monviso_lme.lef: $(ECO_TOP)/abstract/monviso_lme.inputs
	$(call run,abstract,VIEW_CORNER=slow $(ECO_TOP_PNR) flow/top/abstract.tcl)
	$(call run,abstract_typical,VIEW_CORNER=typical $(ECO_TOP_PNR) flow/top/abstract.tcl)
	$(call run,abstract_fast,VIEW_CORNER=fast $(ECO_TOP_PNR) flow/top/abstract.tcl)

$(call TOP_CORNER_LIBS,$(ECO_TOP)): $(ECO_TOP)/abstract/monviso_lme.lef ;

$(ECO_TOP)/final.gds: private GDS_LEFS += $(ECO_SLICE)/abstract/lme_slice.lef
$(ECO_TOP)/final.gds: private GDS_CELLS += $(ECO_SLICE)/final.gds

$(ECO_TOP)/gds.inputs: $(ECO_TOP)/final.def $(ECO_SLICE)/final.gds $(ECO_SLICE)/abstract/lme_slice.lef flow/gds/merge.py flow/gds/gds.mk FORCE
	$(call stamp,$(ECO_TOP)/final.def $(ECO_SLICE)/final.gds $(ECO_SLICE)/abstract/lme_slice.lef flow/gds/merge.py flow/gds/gds.mk $(GDS_LEFS) $(GDS_CELLS),$(shell klayout -v))

$(ECO_TOP)/final.gds: $(ECO_TOP)/gds.inputs
	$(call run,gds,$(MERGE_GDS) -rd def_file=$(ECO_TOP)/final.def -rd gds_file=$@)

.PHONY: synth-slice-eco eco-slice-stage final-slice-eco final-top-eco abstract-top-eco eco
synth-slice-eco: $(ECO_SLICE)/synth/netlist.v
eco-slice-stage: $(ECO_SLICE)/eco.odb
final-slice-eco: synth-slice-eco $(ECO_SLICE)/final.gds $(ECO_SLICE)/abstract/lme_slice.lef $(ECO_SLICE)/pictures/final.png \
	$(foreach mode,$(SLICE_MODES),$(ECO_SLICE)/reports/final_$(mode)_summary.rpt)
final-top-eco: final-slice-eco $(ECO_TOP)/final.gds $(foreach mode,func shift,$(ECO_TOP)/reports/final_$(mode)_summary.rpt)
abstract-top-eco: $(ECO_TOP)/abstract/monviso_lme.lef
eco: final-top-eco handoff-views-eco

CLEAN_DIRS += $(ECO_SLICE) $(ECO_TOP)

# The ECO top keeps the frozen top's layout
# The sign-off command's frozen check proves the ECO top's ports, netlist and
# clock tree unchanged from the frozen top's netlist; a layout start equal to
# the final layout would show nothing, so the layout's sameness is held here:
# the ECO top's database, DEF, netlist and parasitics must equal the frozen
# top's byte for byte, and the check must fail on a copy with one cell moved.
ECO_TOP_SAME := $(BUILD)/checks/eco/top_unchanged

$(ECO_TOP_SAME)/passed: $(ECO_TOP)/final.def FORCE
	@rm -f $@
	@mkdir -p $(@D)
	for file in $(ECO_TOP_FILES); do \
	  cmp $(TOP)/$$file $(ECO_TOP)/$$file || { echo "FAIL top_unchanged: $$file differs from the frozen top"; exit 1; }; \
	done
	sed '0,/ PLACED ( \([0-9]*\) /s// PLACED ( 1\1 /' $(ECO_TOP)/final.def > $(@D)/moved.def
	! cmp -s $(TOP)/final.def $(@D)/moved.def || { echo "FAIL top_unchanged: the moved copy was not told apart"; exit 1; }
	@echo "PASS top_unchanged: $(ECO_TOP_FILES) equal the frozen top's, and a copy with one cell moved differs"
	@touch $@

.PHONY: eco-top-unchanged
eco-top-unchanged: $(ECO_TOP_SAME)/passed
