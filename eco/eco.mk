# Patched copy of the sources for the case-insensitive compare

ECO_SRC := $(BUILD)/eco/src
ECO_COPIED := rtl model tb macros designs
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_INPUTS := $(sort $(shell find $(ECO_COPIED) -type f)) $(ECO_PATCHES) eco/eco.mk

# RTL of each level in the copy, in the order of its design file
ECO_SLICE_RTL := $(addprefix $(ECO_SRC)/,$(call level_rtl,lme_slice))
ECO_TOP_RTL := $(addprefix $(ECO_SRC)/,$(call level_rtl,monviso_lme))
ECO_DESIGNS := $(ECO_SRC)/designs/lme_slice.json $(ECO_SRC)/designs/monviso_lme.json

.PHONY: eco-src

eco-src: $(BUILD)/eco/copied

$(BUILD)/eco/inputs: FORCE
	$(call stamp,$(ECO_INPUTS),$(ECO_SRC))

# Patches go on in name order. A hunk that needs fuzz, or a patch that was
# already applied, fails the copy instead of being taken as it comes.
$(BUILD)/eco/copied: $(BUILD)/eco/inputs
	@rm -f $@
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch --forward --fuzz=0 --reject-file=- -d $(ECO_SRC) < $$patch || exit 1; \
	done
	sed -i -E 's#"((rtl|model|tb|macros|designs)/[^"]*)"#"$(ECO_SRC)/\1"#g' $(ECO_DESIGNS)
	for path in $$(grep -ho '"$(ECO_SRC)/[^"]*"' $(ECO_DESIGNS) | tr -d '"'); do \
	  test -e $$path || { echo "$$path is not in the copy"; exit 1; }; \
	done
	@touch $@

$(sort $(ECO_SLICE_RTL) $(ECO_TOP_RTL) $(ECO_DESIGNS)): $(BUILD)/eco/copied ;

CLEAN_DIRS += $(BUILD)/eco
