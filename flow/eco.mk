# ECO sources

# The released rtl/, tb/ and designs/ stay as they are, so each ECO's patches
# go to a copy, and its design descriptions name the copy's files. ECO 2
# changes the top only and is made on top of ECO 1, so its copy takes ECO 1's
# patches first.
ECO1 := $(BUILD)/eco1
ECO1_SOURCE := $(ECO1)/src
ECO1_PATCHES ?= $(sort $(wildcard eco/eco1-*.patch))
ECO2 := $(BUILD)/eco2
ECO2_SOURCE := $(ECO2)/src
ECO2_PATCHES ?= $(ECO1_PATCHES) $(sort $(wildcard eco/eco2-*.patch))
ECO_RELEASED = $(sort $(shell find rtl tb designs -type f)) design.json

.PHONY: eco1-source eco2-source

# Copy the release, apply the patches in order, and point the descriptions at the copy
# The copy is made beside the old one and swapped in at the end, so that a run
# that reads the old copy meanwhile never finds it half written. A patch that
# does not apply removes the old copy too, so that nothing signs it off.
# $(call eco_source_rules,NAME,FOLDER,PATCHES)
define eco_source_rules
$(1)-source: $(2)/source.done

$(2)/source.inputs: FORCE
	$$(call update_stamp,$$@,$$(ECO_RELEASED) $(3) scripts/eco_designs.py flow/eco.mk,$(3))

$(2)/source.done: $(2)/source.inputs
	@rm -rf $$@ $(2)/src.new $(2)/src.old
	@mkdir -p $(2)/src.new
	cp -r rtl tb designs design.json $(2)/src.new/
	@for file in $(3); do \
	    echo "$(1)-source: applying $$$$file"; \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(2)/src.new -i "$$$$(realpath $$$$file)" \
	        || { echo "$(1)-source: $$$$file does not apply"; rm -rf $(2)/src; exit 1; }; \
	done
	python3 scripts/eco_designs.py --copy $(2)/src.new --prefix $(2)/src design.json designs/dir_bank.json
	@if [ -d $(2)/src ]; then mv $(2)/src $(2)/src.old; fi
	@mv $(2)/src.new $(2)/src
	@rm -rf $(2)/src.old
	@touch $$@
endef
$(eval $(call eco_source_rules,eco1,$(ECO1),$(ECO1_PATCHES)))
$(eval $(call eco_source_rules,eco2,$(ECO2),$(ECO2_PATCHES)))
