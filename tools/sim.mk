# Simulator runs outside sign-off: the four-state check at each level of both
# builds, the same check on a design with a reset taken out, the benches in
# four states, and the ECO benches' one-bit test on the frozen RTL and on a
# compare without bit 7

SIM_OUT := $(BUILD)/sim
SIM = $(SIM_TOOL) sim --threads $(TOOL_THREADS) --timescale 1ns/1ps
SIM_VERSION := $(shell $(SIM_TOOL) --version 2>&1 | head -1)
SIM_LEVELS := lme_slice monviso_lme
SIM_MACROS := macros/fakeram_256x128.v macros/fakeram_256x64.v macros/fakeregfile_128x64.v

# This file is read before the Makefile's own helpers, so it reads the design files itself
sim_json = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["bench"]["files"] if sys.argv[2] == "bench" else d["files"]))' designs/$(1).json $(2))
four_state_files = $(SIM_MACROS) $(call sim_json,$(1),rtl) model/lme_model.sv tb/$(1)_four_state_tb.sv
bench_files = $(SIM_MACROS) $(call sim_json,$(1),rtl) $(call sim_json,$(1),bench)

# Four-state check: from an unknown start, no control output is unknown after
# reset. A run leaves a file named passed only when the bench says so.
define four_state_level
$(SIM_OUT)/four_state_$(1)/inputs: $(call four_state_files,$(1)) tools/sim.mk FORCE
	$$(call stamp,$(call four_state_files,$(1)) tools/sim.mk,$(SIM_VERSION))

$(SIM_OUT)/four_state_$(1)/passed: $(SIM_OUT)/four_state_$(1)/inputs
	@rm -f $$@
	printf '%s\n' $(call four_state_files,$(1)) > $$(@D)/files.f
	$$(call run,sim,$(SIM) -f $$(@D)/files.f --top $(1)_four_state_tb)
	grep '^FOUR-STATE PASS $(1):' $$(@D)/sim.log
	@touch $$@
endef

# The same check on a copy of the sources in which the table loader's ready
# flag has no reset. It must fail at both levels with the check's own verdict.
FAULT_CASE := tests/cases/four_state_no_reset.sed
FAULT_COPY := $(SIM_OUT)/four_state_fault

$(FAULT_COPY)/copied: $(FAULT_CASE) FORCE
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl macros model tb $(@D)/
	sed -f $(FAULT_CASE) rtl/table_loader.sv > $(@D)/rtl/table_loader.sv
	! cmp -s rtl/table_loader.sv $(@D)/rtl/table_loader.sv
	touch $@

define four_state_fault_level
$(FAULT_COPY)/$(1).failed: $(FAULT_COPY)/copied
	printf '$(FAULT_COPY)/%s\n' $(call four_state_files,$(1)) > $(FAULT_COPY)/$(1).f
	! $(SIM) -f $(FAULT_COPY)/$(1).f --top $(1)_four_state_tb > $(FAULT_COPY)/$(1).log 2>&1
	grep -m 3 '^FOUR-STATE FAIL cycle' $(FAULT_COPY)/$(1).log
	grep '^FOUR-STATE FAIL $(1):' $(FAULT_COPY)/$(1).log
	touch $$@
endef

# Every run of a level's bench in four states, one log a run
define bench_level
$(SIM_OUT)/bench_$(1)/passed: $(call bench_files,$(1)) designs/$(1).json FORCE
	@rm -f $$@
	@mkdir -p $$(@D)
	printf '%s\n' $(call bench_files,$(1)) > $$(@D)/files.f
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
		designs/$(1).json > $$(@D)/runs.txt
	while read -r plusargs; do \
		log=$$(@D)/$$$$(echo $$$$plusargs | tr -d '+' | tr ' ' ',').log; \
		$(SIM) -f $$(@D)/files.f --top $(1)_tb $$$$plusargs > $$$$log 2>&1 && \
		[ "$$$$(grep -v '^ *$$$$' $$$$log | tail -1)" = "BENCH PASS" ] || { echo "FAIL, log in $$$$log"; exit 1; }; \
		echo "$(1) $$$$plusargs: BENCH PASS"; \
	done < $$(@D)/runs.txt
	@touch $$@
endef

# The four-state check on the ECO build's patched copy. The copy holds the
# same files under its own folder, and make eco-src makes it as a whole, so
# its files have no rules of their own.
SIM_ECO_SRC := $(BUILD)/eco/src
eco_four_state_files = $(addprefix $(SIM_ECO_SRC)/,$(call four_state_files,$(1)))

define four_state_eco_level
$(SIM_OUT)/eco/four_state_$(1)/inputs: eco-src tools/sim.mk FORCE
	$$(call stamp,$(call eco_four_state_files,$(1)) tools/sim.mk,$(SIM_VERSION))

$(SIM_OUT)/eco/four_state_$(1)/passed: $(SIM_OUT)/eco/four_state_$(1)/inputs
	@rm -f $$@
	printf '%s\n' $(call eco_four_state_files,$(1)) > $$(@D)/files.f
	$$(call run,sim,$(SIM) -f $$(@D)/files.f --top $(1)_four_state_tb)
	grep '^FOUR-STATE PASS $(1):' $$(@D)/sim.log
	@touch $$@
endef

# The ECO benches' test of exact needles against one-bit changes, on the frozen
# RTL. It sets nocase on no needle, and the frozen compare ignores the flag, so
# the frozen slice and engine must pass it. A copy whose compare leaves bit 7
# out of every byte must fail it at both levels with the bench's own verdict.
FLIPS_OUT := $(SIM_OUT)/exact_flips
FLIPS_CASE := tests/cases/compare_without_bit7.sed
FLIPS_FAULT := $(FLIPS_OUT)/fault
flips_bench = $(addprefix $(SIM_ECO_SRC)/,$(call sim_json,$(1),bench))

define exact_flips_level
$(FLIPS_OUT)/$(1).passed: eco-src FORCE
	@rm -f $$@
	@mkdir -p $$(@D)
	printf '%s\n' $(SIM_MACROS) $(call sim_json,$(1),rtl) $(call flips_bench,$(1)) > $$(@D)/$(1).f
	$(SIM) -f $$(@D)/$(1).f --top $(1)_tb +test=flips > $$(@D)/$(1).log 2>&1 || { tail -20 $$(@D)/$(1).log; exit 1; }
	! grep -m 3 '^BENCH FAIL' $$(@D)/$(1).log
	[ "$$$$(grep -v '^ *$$$$' $$(@D)/$(1).log | tail -1)" = "BENCH PASS" ]
	@echo "$(1) +test=flips on the frozen RTL: BENCH PASS"
	@touch $$@
endef

$(FLIPS_FAULT)/copied: $(FLIPS_CASE) FORCE
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl $(@D)/
	sed -f $(FLIPS_CASE) rtl/verify_compare.sv > $(@D)/rtl/verify_compare.sv
	! cmp -s rtl/verify_compare.sv $(@D)/rtl/verify_compare.sv
	touch $@

# The failure must come from the scoreboard's record check, and the run must
# end on the bench's verdict, so that a crash or a compile error does not count
define exact_flips_fault_level
$(FLIPS_FAULT)/$(1).failed: $(FLIPS_FAULT)/copied eco-src
	printf '%s\n' $(SIM_MACROS) $(addprefix $(FLIPS_FAULT)/,$(call sim_json,$(1),rtl)) $(call flips_bench,$(1)) > $(FLIPS_FAULT)/$(1).f
	-$(SIM) -f $(FLIPS_FAULT)/$(1).f --top $(1)_tb +test=flips > $(FLIPS_FAULT)/$(1).log 2>&1
	grep -m 3 '^BENCH FAIL slice[ 0-9]*: stream ' $(FLIPS_FAULT)/$(1).log
	grep -v '^ *$$$$' $(FLIPS_FAULT)/$(1).log | tail -1 | grep '^BENCH FAIL flips: [0-9]* errors$$$$'
	touch $$@
endef

$(foreach level,$(SIM_LEVELS),$(eval $(call four_state_level,$(level))))
$(foreach level,$(SIM_LEVELS),$(eval $(call four_state_eco_level,$(level))))
$(foreach level,$(SIM_LEVELS),$(eval $(call four_state_fault_level,$(level))))
$(foreach level,$(SIM_LEVELS),$(eval $(call bench_level,$(level))))
$(foreach level,$(SIM_LEVELS),$(eval $(call exact_flips_level,$(level))))
$(foreach level,$(SIM_LEVELS),$(eval $(call exact_flips_fault_level,$(level))))

four-state: $(foreach level,$(SIM_LEVELS),$(SIM_OUT)/four_state_$(level)/passed)

four-state-eco: $(foreach level,$(SIM_LEVELS),$(SIM_OUT)/eco/four_state_$(level)/passed)

four-state-fault: $(foreach level,$(SIM_LEVELS),$(FAULT_COPY)/$(level).failed)

sim-bench: $(foreach level,$(SIM_LEVELS),$(SIM_OUT)/bench_$(level)/passed)

exact-flips-frozen: $(foreach level,$(SIM_LEVELS),$(FLIPS_OUT)/$(level).passed)

exact-flips-fault: $(foreach level,$(SIM_LEVELS),$(FLIPS_FAULT)/$(level).failed)

.PHONY: four-state four-state-eco four-state-fault sim-bench exact-flips-frozen exact-flips-fault
