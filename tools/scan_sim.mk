# Scan shift simulation through every chain of each level's last netlist, in
# poppy's four-state run with the kit's cell models and the macros' models

SCAN_CELL_SOURCES := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v))
SCAN_MACRO_MODELS := $(sort $(wildcard macros/*.v))
SCAN_MODELS := $(BUILD)/scan_models

# The kit models its RVT cells only. The LVT and SLVT cells behave alike, so
# run-time copies are renamed for them, without the primitives that the RVT
# files already define.
$(SCAN_MODELS)/models.inputs: $(SCAN_CELL_SOURCES) FORCE
	$(call stamp,$(SCAN_CELL_SOURCES),)

$(SCAN_MODELS)/models.f: $(SCAN_MODELS)/models.inputs
	@rm -f $(SCAN_MODELS)/*.v
	@for source in $(SCAN_CELL_SOURCES); do \
	  name=$$(basename $$source .v); \
	  cp $$source $(SCAN_MODELS)/$$name.v; \
	  for flavour in L SL; do \
	    awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' $$source \
	      | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" > $(SCAN_MODELS)/$${name}_$$flavour.v; \
	  done; \
	done
	@ls $(abspath $(SCAN_MODELS))/*.v > $@

# Recipe of a level: 1 folder, 2 top, 3 netlist, 4 options for the chain
# reader, 5 further netlists, 6 the outcome that passes. The chains are read
# from the netlist first, so that a cut chain fails there, and the simulation
# then shifts a burst of bits through every chain. FAIL is only the failure
# that the reader or the testbench reports, never a crash.
define scan_flush
	@{ cat $(SCAN_MODELS)/models.f; printf '%s\n' $(abspath $(SCAN_MACRO_MODELS) $(5) $(3) tb/scan_flush_tb.sv); } > $(1)/files.f
	@echo "scan: chains of $(3), then $(SIM_TOOL) sim in $(1)"
	@start=$$(date +%s); \
	python3 scripts/scan_chains.py $(3) --top $(2) $(4) --models $(SCAN_CELL_SOURCES) $(SCAN_MACRO_MODELS) \
	  --table $(1)/chains.txt --include $(1)/scan_chains.svh > $(1)/scan_chains.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ]; then \
	  cat $(1)/scan_chains.log; \
	  if grep -q '^FAIL scan chains' $(1)/scan_chains.log; then outcome=FAIL; else outcome=ERROR; fi; \
	else \
	  $(SIM_TOOL) sim -f $(1)/files.f -nospecify +incdir+$(abspath $(1)) --top scan_flush_tb \
	    --threads $(TOOL_THREADS) --build-threads $(TOOL_THREADS) > $(1)/scan_flush.log 2>&1; \
	  status=$$?; \
	  grep -h '^chain [0-9]*:' $(1)/scan_flush.log; \
	  if [ $$status -eq 0 ] && grep -q '^SCAN PASS' $(1)/scan_flush.log; then outcome=PASS; \
	  elif [ $$status -ne 0 ] && grep -q 'SCAN FAIL' $(1)/scan_flush.log; then outcome=FAIL; \
	  else outcome=ERROR; fi; \
	  grep -h 'SCAN FAIL\|SCAN PASS' $(1)/scan_flush.log; \
	fi; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "scan: $$outcome after $$seconds s, logs in $(1)"; \
	if [ $$outcome != $(6) ]; then echo "scan: only $(6) passes here"; exit 1; fi; \
	{ cat $(1)/chains.txt 2>/dev/null; grep -h 'SCAN\|misses' $(1)/scan_chains.log $(1)/scan_flush.log 2>/dev/null; \
	  echo "outcome $$outcome"; echo "seconds $$seconds"; } > $@
endef

SCAN_FILES = tb/scan_flush_tb.sv scripts/scan_chains.py tools/scan_sim.mk $(SCAN_MACRO_MODELS)
SCAN_SIM_VERSION = $(shell $(SIM_TOOL) --version 2>&1 | head -1)

# Slice
SCAN_SLICE := $(BUILD)/lme_slice/scan
SCAN_SLICE_NETLIST ?= $(BUILD)/lme_slice/final.v

$(SCAN_SLICE)/scan.inputs: $(SCAN_SLICE_NETLIST) $(SCAN_MODELS)/models.f FORCE
	$(call stamp,$(SCAN_SLICE_NETLIST) $(SCAN_FILES),$(SCAN_SIM_VERSION))

$(SCAN_SLICE)/result.txt: $(SCAN_SLICE)/scan.inputs
	$(call scan_flush,$(SCAN_SLICE),lme_slice,$(SCAN_SLICE_NETLIST),,,PASS)

# The same run on a copy of the slice with one flop's scan enable tied low,
# so that the chain holds a flop that does not shift, must fail
SCAN_FAULT := $(BUILD)/lme_slice/scan_fault
SCAN_FAULT_PIN ?= SE

$(SCAN_FAULT)/scan.inputs: $(SCAN_SLICE_NETLIST) $(SCAN_MODELS)/models.f FORCE
	$(call stamp,$(SCAN_SLICE_NETLIST) $(SCAN_FILES) scripts/scan_break_chain.py,$(SCAN_SIM_VERSION) $(SCAN_FAULT_PIN))

$(SCAN_FAULT)/result.txt: $(SCAN_FAULT)/scan.inputs
	$(call run,scan_break,python3 scripts/scan_break_chain.py $(SCAN_SLICE_NETLIST) $(SCAN_FAULT)/broken.v --pin $(SCAN_FAULT_PIN))
	$(call scan_flush,$(SCAN_FAULT),lme_slice,$(SCAN_FAULT)/broken.v,,,FAIL)

# Top, with the slice's netlist in each of the four places
SCAN_TOP := $(BUILD)/monviso_lme/scan
SCAN_TOP_NETLIST ?= $(BUILD)/monviso_lme/final.v

$(SCAN_TOP)/scan.inputs: $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST) $(SCAN_MODELS)/models.f FORCE
	$(call stamp,$(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST) $(SCAN_FILES),$(SCAN_SIM_VERSION))

$(SCAN_TOP)/result.txt: $(SCAN_TOP)/scan.inputs
	$(call scan_flush,$(SCAN_TOP),monviso_lme,$(SCAN_TOP_NETLIST),--block lme_slice=$(SCAN_SLICE_NETLIST),$(SCAN_SLICE_NETLIST),PASS)

.PHONY: scan-flush-slice scan-flush-top scan-flush-fault-slice
scan-flush-slice: $(SCAN_SLICE)/result.txt
scan-flush-fault-slice: $(SCAN_FAULT)/result.txt

scan-flush-top:
	@$(MAKE) --no-print-directory $(SCAN_TOP)/result.txt SCAN_TOP_NETLIST=$(last_top_netlist)

# ECO slice and the top with the ECO slice in its four places. The ECO
# leaves the chains as they were, so the same chain reader applies.
SCAN_SLICE_ECO := $(BUILD)/lme_slice_eco/scan
SCAN_SLICE_ECO_NETLIST ?= $(BUILD)/lme_slice_eco/final.v

$(SCAN_SLICE_ECO)/scan.inputs: $(SCAN_SLICE_ECO_NETLIST) $(SCAN_MODELS)/models.f FORCE
	$(call stamp,$(SCAN_SLICE_ECO_NETLIST) $(SCAN_FILES),$(SCAN_SIM_VERSION))

$(SCAN_SLICE_ECO)/result.txt: $(SCAN_SLICE_ECO)/scan.inputs
	$(call scan_flush,$(SCAN_SLICE_ECO),lme_slice,$(SCAN_SLICE_ECO_NETLIST),,,PASS)

SCAN_TOP_ECO := $(BUILD)/monviso_lme_eco/scan
SCAN_TOP_ECO_NETLIST ?= $(BUILD)/monviso_lme_eco/final.v

$(SCAN_TOP_ECO)/scan.inputs: $(SCAN_TOP_ECO_NETLIST) $(SCAN_SLICE_ECO_NETLIST) $(SCAN_MODELS)/models.f FORCE
	$(call stamp,$(SCAN_TOP_ECO_NETLIST) $(SCAN_SLICE_ECO_NETLIST) $(SCAN_FILES),$(SCAN_SIM_VERSION))

$(SCAN_TOP_ECO)/result.txt: $(SCAN_TOP_ECO)/scan.inputs
	$(call scan_flush,$(SCAN_TOP_ECO),monviso_lme,$(SCAN_TOP_ECO_NETLIST),--block lme_slice=$(SCAN_SLICE_ECO_NETLIST),$(SCAN_SLICE_ECO_NETLIST),PASS)

.PHONY: scan-flush-slice-eco scan-flush-top-eco
scan-flush-slice-eco: $(SCAN_SLICE_ECO)/result.txt
scan-flush-top-eco: $(SCAN_TOP_ECO)/result.txt
