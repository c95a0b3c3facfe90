# ECO 1 sources

# The released rtl/, tb/ and designs/ stay as they are, so the ECO's patches go
# to a copy, and its design descriptions name the copy's files.
ECO1 := $(BUILD)/eco1
ECO1_SOURCE := $(ECO1)/src
ECO1_PATCHES ?= $(sort $(wildcard eco/eco1-*.patch))
ECO1_RELEASED = $(sort $(shell find rtl tb designs -type f)) design.json

.PHONY: eco1-source

eco1-source: $(ECO1)/source.done

$(ECO1)/source.inputs: FORCE
	$(call update_stamp,$@,$(ECO1_RELEASED) $(ECO1_PATCHES) scripts/eco_designs.py flow/eco.mk,$(ECO1_PATCHES))

# Copy the release, apply the patches in order, and point the descriptions at the copy
# The copy is made beside the old one and swapped in at the end, so that a run
# that reads the old copy meanwhile never finds it half written. A patch that
# does not apply removes the old copy too, so that nothing signs it off.
$(ECO1)/source.done: $(ECO1)/source.inputs
	@rm -rf $@ $(ECO1_SOURCE).new $(ECO1_SOURCE).old
	@mkdir -p $(ECO1_SOURCE).new
	cp -r rtl tb designs design.json $(ECO1_SOURCE).new/
	@for file in $(ECO1_PATCHES); do \
	    echo "eco1-source: applying $$file"; \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO1_SOURCE).new -i "$$(realpath $$file)" \
	        || { echo "eco1-source: $$file does not apply"; rm -rf $(ECO1_SOURCE); exit 1; }; \
	done
	python3 scripts/eco_designs.py --copy $(ECO1_SOURCE).new --prefix $(ECO1_SOURCE) design.json designs/dir_bank.json
	@if [ -d $(ECO1_SOURCE) ]; then mv $(ECO1_SOURCE) $(ECO1_SOURCE).old; fi
	@mv $(ECO1_SOURCE).new $(ECO1_SOURCE)
	@rm -rf $(ECO1_SOURCE).old
	@touch $@
