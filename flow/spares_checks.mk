# Spare-cell checks: mask comparison and spare spread

.PHONY: compare-masks compare-masks-cases check-spares check-spares-cases synthetic-spares \
        check-spares-top-synthetic

# Layer-by-layer comparison of two GDS files of one level
# make compare-masks MASKS_BEFORE=A.gds MASKS_AFTER=B.gds MASKS_TOP=dir_bank
MASKS_TOP ?= dir_bank
compare_masks = python3 scripts/compare_masks.py --tech $(call kit_value,klayout_tech) --threads $(THREADS)
compare-masks:
	@test -n "$(MASKS_BEFORE)" -a -n "$(MASKS_AFTER)" || \
	    { echo "compare-masks: set MASKS_BEFORE and MASKS_AFTER"; exit 1; }
	$(compare_masks) --top $(MASKS_TOP) --before $(MASKS_BEFORE) --after $(MASKS_AFTER)

# Stream a bank DEF to GDS as the released bank's final.gds rule does
# $(call masks_merge,DEF,GDS)
masks_merge = python3 scripts/merge_gds.py --def $(1) --top dir_bank --tech $(call kit_value,klayout_tech) \
    $(addprefix --lef ,$(call kit_lefs,dir_bank)) $(addprefix --gds ,$(call kit_cell_gds)) \
    --allow-empty 'fakeram.*' --out $(2) > $(2:.gds=_gds.log) || { cat $(2:.gds=_gds.log); exit 1; }

# Show that the comparison passes a layout against itself and one with a
# wire moved, and fails one with a cell moved, naming the base layers, a
# missing file and a missing top cell
MASKS_CASES := $(BUILD)/ci/masks
MASKS_BASE_LAYERS := 2/0 \(fin drawing\)|7/0 \(Gate drawing\)|11/0 \(Active drawing\)
compare-masks-cases:
	@test -f $(BANK)/final.def || { echo "compare-masks-cases: $(BANK)/final.def is missing"; exit 1; }
	@rm -rf $(MASKS_CASES)
	@mkdir -p $(MASKS_CASES)
	@python3 tests/cases/mask_cases.py move-cell --def $(BANK)/final.def --out $(MASKS_CASES)/moved_cell.def
	@python3 tests/cases/mask_cases.py move-wire --def $(BANK)/final.def --out $(MASKS_CASES)/moved_wire.def
	@echo "compare-masks-cases: streaming the bank and both copies"
	@$(call masks_merge,$(BANK)/final.def,$(MASKS_CASES)/base.gds)
	@$(call masks_merge,$(MASKS_CASES)/moved_cell.def,$(MASKS_CASES)/moved_cell.gds)
	@$(call masks_merge,$(MASKS_CASES)/moved_wire.def,$(MASKS_CASES)/moved_wire.gds)

	@echo "compare-masks-cases: the bank against itself"
	@$(compare_masks) --top dir_bank --before $(MASKS_CASES)/base.gds --after $(MASKS_CASES)/base.gds \
	    > $(MASKS_CASES)/same.log || \
	    { cat $(MASKS_CASES)/same.log; echo "compare-masks-cases: the same layout failed"; exit 1; }
	@grep -qx 'compare: no layer differs' $(MASKS_CASES)/same.log || \
	    { cat $(MASKS_CASES)/same.log; echo "compare-masks-cases: the same layout differs"; exit 1; }
	@tail -3 $(MASKS_CASES)/same.log

	@echo "compare-masks-cases: one wire moved"
	@$(compare_masks) --top dir_bank --before $(MASKS_CASES)/base.gds --after $(MASKS_CASES)/moved_wire.gds \
	    > $(MASKS_CASES)/moved_wire.log || \
	    { cat $(MASKS_CASES)/moved_wire.log; echo "compare-masks-cases: the moved wire failed"; exit 1; }
	@grep -qx 'compare: layers that differ: 40/0 (M4 drawing)' $(MASKS_CASES)/moved_wire.log || \
	    { cat $(MASKS_CASES)/moved_wire.log; echo "compare-masks-cases: not M4 alone differs"; exit 1; }
	@tail -3 $(MASKS_CASES)/moved_wire.log

	@echo "compare-masks-cases: one cell moved"
	@if $(compare_masks) --top dir_bank --before $(MASKS_CASES)/base.gds --after $(MASKS_CASES)/moved_cell.gds \
	    > $(MASKS_CASES)/moved_cell.log; then \
	    cat $(MASKS_CASES)/moved_cell.log; echo "compare-masks-cases: the moved cell passed"; exit 1; fi
	@found=$$(grep -cE '^FAIL ($(MASKS_BASE_LAYERS)) differs' $(MASKS_CASES)/moved_cell.log); \
	    if [ "$$found" -ne 3 ]; then cat $(MASKS_CASES)/moved_cell.log; \
	    echo "compare-masks-cases: $$found of 3 base layers named"; exit 1; fi
	@grep -E '^(FAIL|compare: FAIL)' $(MASKS_CASES)/moved_cell.log

	@echo "compare-masks-cases: a missing file and a missing top cell"
	@if $(compare_masks) --top dir_bank --before $(MASKS_CASES)/base.gds --after $(MASKS_CASES)/missing.gds \
	    > $(MASKS_CASES)/missing.log; then cat $(MASKS_CASES)/missing.log; \
	    echo "compare-masks-cases: a missing file passed"; exit 1; fi
	@grep -q '^compare: ERROR cannot read' $(MASKS_CASES)/missing.log || \
	    { cat $(MASKS_CASES)/missing.log; echo "compare-masks-cases: not the error expected"; exit 1; }
	@if $(compare_masks) --top fisher_dir --before $(MASKS_CASES)/base.gds --after $(MASKS_CASES)/base.gds \
	    > $(MASKS_CASES)/no_top.log; then cat $(MASKS_CASES)/no_top.log; \
	    echo "compare-masks-cases: a missing top cell passed"; exit 1; fi
	@grep -q '^compare: ERROR .* has no cell fisher_dir' $(MASKS_CASES)/no_top.log || \
	    { cat $(MASKS_CASES)/no_top.log; echo "compare-masks-cases: not the error expected"; exit 1; }
	@echo "compare-masks-cases: the same layout and the moved wire pass;" \
	    "the moved cell, the missing file and the missing top cell fail"

# Spread of the spares on a base layout
# In the spare build (make spares-check-spares), the check reads the
# level's base layout, with the reach and count of its spare settings.
# Elsewhere it reads the released bank with synthetic groups on a
# SPREAD_PITCH grid, at SPREAD_REACH.
SPREAD_LEVEL ?= dir_bank
SPREAD_SYNTHETIC := $(BUILD)/ci/spares/dir_bank_synthetic.def
SPREAD_PITCH ?= 6
spare_setting = $(shell sed -n 's/^set $(2) \([0-9.]*\)$$/\1/p' flow/$(1)/settings_spares.tcl 2>/dev/null)
SPREAD_COUNT_dir_bank := 8
SPREAD_COUNT_fisher_dir := 2
ifneq ($(SPARES),)
SPREAD_DEF ?= $(BUILD)/$(SPREAD_LEVEL)/final.def
SPREAD_REACH ?= $(call spare_setting,$(SPREAD_LEVEL),spare_reach)
SPREAD_COUNT ?= $(call spare_setting,$(SPREAD_LEVEL),spare_need)
else
SPREAD_DEF ?= $(SPREAD_SYNTHETIC)
SPREAD_REACH ?= 35
SPREAD_COUNT ?= $(SPREAD_COUNT_$(SPREAD_LEVEL))
endif
SPREAD_LEFS_dir_bank = $(call kit_lefs,dir_bank)
SPREAD_LEFS_fisher_dir = $(call kit_lefs,fisher_dir) $(BANK_VIEWS)/dir_bank.lef views/thermal_droop_sensor.lef
spread_lefs = $(addprefix --lef ,$(SPREAD_LEFS_$(1)))
check_spread = python3 scripts/check_spares.py $(call spread_lefs,$(SPREAD_LEVEL)) --reach $(SPREAD_REACH) \
    --count $(SPREAD_COUNT) --level $(SPREAD_LEVEL)
spread_inputs = test -f $(SPREAD_DEF) || { echo "$@: $(SPREAD_DEF) is missing"; exit 1; }; \
    test -n "$(SPREAD_REACH)" -a -n "$(SPREAD_COUNT)" || { echo "$@: no reach or count for $(SPREAD_LEVEL)"; exit 1; }

check-spares: $(if $(filter $(SPREAD_SYNTHETIC),$(SPREAD_DEF)),synthetic-spares)
	@$(spread_inputs)
	$(check_spread) --def $(SPREAD_DEF)

# Synthetic spare groups in the released bank
synthetic-spares:
	@test -f $(BANK)/final.def || { echo "synthetic-spares: $(BANK)/final.def is missing"; exit 1; }
	@mkdir -p $(dir $(SPREAD_SYNTHETIC))
	@python3 tests/cases/spare_cases.py add --def $(BANK)/final.def --out $(SPREAD_SYNTHETIC) \
	    --pitch $(SPREAD_PITCH) $(call spread_lefs,dir_bank)

# Show that the check passes the spare layout and fails it with the group
# that alone serves the most cells taken out, with one spare that is the
# last of its function for some cell taken out or connected, with no
# spares, with a cell LEF missing and with a placement that does not parse
SPREAD_CASES := $(BUILD)/ci/spares
SPREAD_FAILS := (NAND2|NOR2|AND2|OR2|XOR2|AOI21): [0-9]+ logic cells have fewer than $(SPREAD_COUNT) free spares
SPREAD_LEFS_NO_RVT = $(foreach lef,$(SPREAD_LEFS_$(SPREAD_LEVEL)),$(if $(findstring _R_1x_,$(lef)),,$(lef)))
check-spares-cases: $(if $(filter $(SPREAD_SYNTHETIC),$(SPREAD_DEF)),synthetic-spares)
	@$(spread_inputs)
	@mkdir -p $(SPREAD_CASES)
	@echo "check-spares-cases: $(SPREAD_DEF) at $(SPREAD_REACH) um"
	@$(check_spread) --def $(SPREAD_DEF) > $(SPREAD_CASES)/good.log || \
	    { cat $(SPREAD_CASES)/good.log; echo "check-spares-cases: the spare layout failed"; exit 1; }
	@grep -E '^spares: (worst group|[0-9]+ spares in|PASS)' $(SPREAD_CASES)/good.log

	@group=$$(sed -n 's/^spares: worst group g\([0-9]*\), the only server of [1-9][0-9]* logic cells$$/\1/p' \
	    $(SPREAD_CASES)/good.log); \
	    test -n "$$group" || \
	        { echo "check-spares-cases: no group alone serves a cell at $(SPREAD_REACH) um"; exit 1; }; \
	    python3 tests/cases/spare_cases.py drop-group --def $(SPREAD_DEF) --out $(SPREAD_CASES)/no_group.def \
	        --group $$group || exit 1; \
	    if $(check_spread) --def $(SPREAD_CASES)/no_group.def > $(SPREAD_CASES)/no_group.log; then \
	        cat $(SPREAD_CASES)/no_group.log; echo "check-spares-cases: the layout without g$$group passed"; exit 1; fi; \
	    grep -E '^FAIL $(SPREAD_FAILS)' $(SPREAD_CASES)/no_group.log || \
	        { cat $(SPREAD_CASES)/no_group.log; echo "check-spares-cases: not the failure expected"; exit 1; }

	@line=$$(grep -m1 -E '^spares: [0-9]+ [A-Z0-9]+ spares are the last' $(SPREAD_CASES)/good.log); \
	    test -n "$$line" || \
	        { echo "check-spares-cases: no spare is the last of its function at $(SPREAD_REACH) um"; exit 1; }; \
	    function=$$(echo "$$line" | cut -d' ' -f3); spare=$${line##* }; \
	    python3 tests/cases/spare_cases.py drop-spare --def $(SPREAD_DEF) --out $(SPREAD_CASES)/no_spare.def \
	        --name $$spare || exit 1; \
	    python3 tests/cases/spare_cases.py use-spare --def $(SPREAD_DEF) --out $(SPREAD_CASES)/used_spare.def \
	        --name $$spare $(call spread_lefs,$(SPREAD_LEVEL)) || exit 1; \
	    for case in no_spare used_spare; do \
	        if $(check_spread) --def $(SPREAD_CASES)/$$case.def > $(SPREAD_CASES)/$$case.log; then \
	            cat $(SPREAD_CASES)/$$case.log; echo "check-spares-cases: $$case ($$spare) passed"; exit 1; fi; \
	        grep -E "^FAIL $$function: [0-9]+ logic cells have fewer than" $(SPREAD_CASES)/$$case.log || \
	            { cat $(SPREAD_CASES)/$$case.log; echo "check-spares-cases: $$case is not the failure expected"; exit 1; }; \
	    done

	@python3 tests/cases/spare_cases.py drop-all --def $(SPREAD_DEF) --out $(SPREAD_CASES)/no_spares.def
	@if $(check_spread) --def $(SPREAD_CASES)/no_spares.def > $(SPREAD_CASES)/no_spares.log; then \
	    cat $(SPREAD_CASES)/no_spares.log; echo "check-spares-cases: the layout without spares passed"; exit 1; fi
	@grep '^FAIL the DEF holds no spare cells' $(SPREAD_CASES)/no_spares.log || \
	    { cat $(SPREAD_CASES)/no_spares.log; echo "check-spares-cases: not the failure expected"; exit 1; }
	@if python3 scripts/check_spares.py $(addprefix --lef ,$(SPREAD_LEFS_NO_RVT)) --reach $(SPREAD_REACH) \
	    --count $(SPREAD_COUNT) --def $(SPREAD_DEF) > $(SPREAD_CASES)/no_lef.log; then \
	    cat $(SPREAD_CASES)/no_lef.log; echo "check-spares-cases: a missing cell LEF passed"; exit 1; fi
	@grep -m2 '^FAIL unknown master' $(SPREAD_CASES)/no_lef.log || \
	    { cat $(SPREAD_CASES)/no_lef.log; echo "check-spares-cases: not the failure expected"; exit 1; }
	@sed '0,/+ PLACED ( \(-*[0-9]*\) -*[0-9]* )/s//+ PLACED ( \1 )/' $(SPREAD_DEF) > $(SPREAD_CASES)/unparsed.def
	@if $(check_spread) --def $(SPREAD_CASES)/unparsed.def > $(SPREAD_CASES)/unparsed.log; then \
	    cat $(SPREAD_CASES)/unparsed.log; echo "check-spares-cases: an unparsed placement passed"; exit 1; fi
	@grep '^FAIL unparsed placement' $(SPREAD_CASES)/unparsed.log || \
	    { cat $(SPREAD_CASES)/unparsed.log; echo "check-spares-cases: not the failure expected"; exit 1; }
	@echo "check-spares-cases: the spare layout passes; it fails without its worst group, without or with a used" \
	    "last spare, without spares, without a cell LEF and with an unparsed placement"

# Run time of the check at the top's size, with synthetic groups
SPREAD_TOP_PITCH ?= 12
SPREAD_TOP_REACH ?= 30
check-spares-top-synthetic:
	@test -f $(TOP)/final.def || { echo "check-spares-top-synthetic: $(TOP)/final.def is missing"; exit 1; }
	@mkdir -p $(SPREAD_CASES)
	@python3 tests/cases/spare_cases.py add --def $(TOP)/final.def --out $(SPREAD_CASES)/fisher_dir_synthetic.def \
	    --pitch $(SPREAD_TOP_PITCH) $(call spread_lefs,fisher_dir)
	python3 scripts/check_spares.py $(call spread_lefs,fisher_dir) --reach $(SPREAD_TOP_REACH) \
	    --count $(SPREAD_COUNT_fisher_dir) --level fisher_dir --def $(SPREAD_CASES)/fisher_dir_synthetic.def
