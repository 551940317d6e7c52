# Hand-off to chip integration: one folder for each level of the frozen and the ECO build

HANDOFF := $(BUILD)/handoff
SLICE_ECO ?= $(BUILD)/lme_slice_eco
TOP_ECO ?= $(BUILD)/monviso_lme_eco
SIGNOFF_REPORTS := $(BUILD)/signoff
PACK = python3 scripts/handoff.py

# Pin order and boundary budgets of the slice
# Sign-off compares them with the copies committed in handoff/, so the frozen
# pair is built with the flow. The ECO pair is built after the ECO slice and
# must equal the same copies, since the ECO keeps every pin and budget.
PIN_ORDER_FILES := scripts/pin_order.py scripts/def_pins.py
BUDGET_FILES := scripts/slice_budgets.py scripts/def_pins.py signoff/lme_slice.common.toml signoff/lme_slice.limits.toml \
	sdc/lme_slice.func.sdc sdc/lme_slice.shift.sdc
SLICE_HANDOFF_VIEWS = $(HANDOFF)/$(1)/lme_slice/lme_slice_pins.txt \
	$(foreach mode,$(SLICE_MODES),$(HANDOFF)/$(1)/lme_slice/lme_slice_budgets.$(mode).sdc)

$(HANDOFF)/frozen/lme_slice/lme_slice_pins.txt: $(SLICE)/final.def $(PIN_ORDER_FILES)
	@mkdir -p $(@D)
	python3 scripts/pin_order.py $(SLICE)/final.def $@

$(HANDOFF)/frozen/lme_slice/lme_slice_budgets.%.sdc: $(SLICE)/final.def signoff/lme_slice.toml $(BUDGET_FILES)
	python3 scripts/slice_budgets.py --config signoff/lme_slice.toml --def $(SLICE)/final.def --mode $* --out $@

$(HANDOFF)/eco/lme_slice/lme_slice_pins.txt: final-slice-eco $(PIN_ORDER_FILES)
	@mkdir -p $(@D)
	python3 scripts/pin_order.py $(SLICE_ECO)/final.def $@

$(HANDOFF)/eco/lme_slice/lme_slice_budgets.%.sdc: final-slice-eco signoff/lme_slice_eco.toml $(BUDGET_FILES)
	python3 scripts/slice_budgets.py --config signoff/lme_slice_eco.toml --def $(SLICE_ECO)/final.def --mode $* --out $@

# Slice folder: database, layout, netlist, parasitics at each corner,
# constraints as the final timing session wrote them (port budgets'
# reference pins resolved), abstract, timing views, pin order, budgets and
# sign-off. The
# timing views and the GDS must also be the ones that the top's sign-off read.
# Arguments: build name, slice folder, sign-off name of the slice and of the top.
define slice_handoff
	$(PACK) --folder $(HANDOFF)/$(1)/lme_slice --name $(3) --report $(SIGNOFF_REPORTS)/$(3)/report.json \
		--summary $(SIGNOFF_REPORTS)/$(3).log --read-by $(SIGNOFF_REPORTS)/$(4)/report.json \
		--judged lme_slice.def --judged lme_slice.gds \
		--note "lme_slice_slow.spef=slow corner (the kit has one set of extraction rules)" \
		--note "lme_slice_fast.spef=fast corner (the kit has one set of extraction rules)" \
		lme_slice.odb=$(2)/final.odb lme_slice.def=$(2)/final.def lme_slice.gds=$(2)/final.gds lme_slice.v=$(2)/final.v \
		lme_slice_slow.spef=$(2)/final_slow.spef lme_slice_fast.spef=$(2)/final_fast.spef \
		$(foreach mode,$(SLICE_MODES),lme_slice.$(mode).sdc=$(2)/sdc/lme_slice.$(mode).sdc) \
		lme_slice.lef=$(2)/abstract/lme_slice.lef \
		$(foreach corner,slow typical fast,lme_slice_$(corner).lib=$(2)/abstract/lme_slice_$(corner).lib) \
		$(foreach file,$(call SLICE_HANDOFF_VIEWS,$(1)),$(notdir $(file))=$(file))
endef

# Top folder: database, layout, netlist, parasitics, constraints as the
# final timing session wrote them, the engine's abstract and its timing
# views at each corner, and sign-off. The ECO top takes the database, layout,
# netlist and parasitics from its own build where there is one, and from the
# frozen top otherwise (the manifest says which); its constraints and views
# are its own, with the ECO slices by their views.
# Arguments: build name, sign-off name, source folders in order of choice.
define top_handoff
	$(PACK) --folder $(HANDOFF)/$(1)/monviso_lme --name $(2) --report $(SIGNOFF_REPORTS)/$(2)/report.json \
		--summary $(SIGNOFF_REPORTS)/$(2).log --judged monviso_lme.def --judged monviso_lme.gds \
		--note "monviso_lme.spef=slow and fast corners (the kit has one set of extraction rules)" \
		$(foreach corner,slow typical fast,--note "monviso_lme_$(corner).lib=func mode; delay arcs carry no derate, check arcs the engine's own") \
		--note "monviso_lme.lef=supply pins on every M8 and M9 strap; obstructions M1 to M9" \
		$(foreach file,odb def gds v spef,monviso_lme.$(file)=$(subst $(space),$(comma),$(foreach folder,$(3),$(folder)/final.$(file)))) \
		$(foreach mode,$(TOP_MODES),monviso_lme.$(mode).sdc=$(firstword $(3))/sdc/monviso_lme.$(mode).sdc) \
		monviso_lme.lef=$(firstword $(3))/abstract/monviso_lme.lef \
		$(foreach corner,slow typical fast,monviso_lme_$(corner).lib=$(firstword $(3))/abstract/monviso_lme_$(corner).lib)
endef
comma := ,
nothing :=
space := $(nothing) $(nothing)

.PHONY: handoff handoff-frozen handoff-eco handoff-views-frozen handoff-views-eco \
	handoff-frozen-slice handoff-frozen-top handoff-eco-slice handoff-eco-top

handoff-views-frozen: $(call SLICE_HANDOFF_VIEWS,frozen)
handoff-views-eco: $(call SLICE_HANDOFF_VIEWS,eco)

handoff-frozen-slice: final-slice abstract-slice handoff-views-frozen
	$(call slice_handoff,frozen,$(SLICE),lme_slice,monviso_lme)

handoff-frozen-top: final-top abstract-top
	$(call top_handoff,frozen,monviso_lme,$(TOP))

handoff-eco-slice: final-slice-eco handoff-views-eco
	$(call slice_handoff,eco,$(SLICE_ECO),lme_slice_eco,monviso_lme_eco)

handoff-eco-top: final-top-eco final-top abstract-top-eco
	$(call top_handoff,eco,monviso_lme_eco,$(TOP_ECO) $(TOP))

handoff-frozen: handoff-frozen-slice handoff-frozen-top
handoff-eco: handoff-eco-slice handoff-eco-top
handoff: handoff-frozen handoff-eco

FLOW_TARGETS += handoff-views-frozen
