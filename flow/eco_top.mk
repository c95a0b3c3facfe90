# ECO 1 at the top and its sign-off

# The top's database stays the release's. Its GDS is merged again with the
# ECO bank's layout, and both levels are signed off from the ECO's folder.
ECO1_TOP := $(ECO1)/fisher_dir
ECO1_SIGNOFF_BANK := $(ECO1)/signoff-bank
ECO1_SIGNOFF_TOP := $(ECO1)/signoff-top
ECO1_FLAT := $(ECO1)/targets/flat
ECO1_XCHECK := $(ECO1)/xcheck

.PHONY: eco1-final-fisher_dir eco1-signoff-dir_bank eco1-signoff-fisher_dir eco1-flat-timing eco1-check-targets

# Copy the released top and merge it with the ECO bank's GDS
eco1-final-fisher_dir: $(ECO1_TOP)/final.def $(ECO1_TOP)/final.gds

$(ECO1_TOP)/final.def: $(TOP)/final.def
	@mkdir -p $(ECO1_TOP)
	cp $< $@

$(ECO1_TOP)/final.gds: $(ECO1_TOP)/final.def $(ECO1_BANK)/final.gds $(ECO1_BANK)/views/dir_bank_ss.lib scripts/merge_gds.py
	@mkdir -p $(ECO1_TOP)
	python3 scripts/merge_gds.py --def $(ECO1_TOP)/final.def --top fisher_dir --tech $(call kit_value,klayout_tech) \
	    $(addprefix --lef ,$(call kit_lefs,fisher_dir) $(abspath $(ECO1_BANK)/views/dir_bank.lef views/thermal_droop_sensor.lef)) \
	    $(addprefix --gds ,$(call kit_cell_gds)) --block dir_bank=$(ECO1_BANK)/final.gds \
	    --allow-empty 'fakeram.*|fakeregfile.*|thermal_droop_sensor' --out $@ > $(ECO1_TOP)/final_gds.log \
	    || { cat $(ECO1_TOP)/final_gds.log; exit 1; }
	@tail -3 $(ECO1_TOP)/final_gds.log

# The released top's database in the sign-off command's schema, as the
# start of the top's [frozen] table (OpenROAD's own reader and writer; see
# flow/fisher_dir/start_db.tcl)
# The macros' LEF are those that the top's layout read.
$(ECO1_TOP)/start.odb: $(TOP)/final.def $(BANK)/views/dir_bank_ss.lib $(QUEUE_LEF) flow/fisher_dir/start_db.tcl
	@mkdir -p $(ECO1_TOP)
	env LEF_FILES='$(call kit_lefs,none) $(abspath $(QUEUE_LEF) $(BANK)/views/dir_bank.lef views/thermal_droop_sensor.lef)' \
	    START_DEF=$(TOP)/final.def START_DB=$@ openroad -no_init -no_splash -exit -threads $(THREADS) \
	    -log $(ECO1_TOP)/start_db.log flow/fisher_dir/start_db.tcl > /dev/null 2>&1 \
	    || { tail -20 $(ECO1_TOP)/start_db.log; exit 1; }

# Whole sign-off runs of the ECO, bank first
eco1-signoff-dir_bank: eco1-synth-dir_bank eco1-dir_bank eco1-views-dir_bank
	signoff run signoff/dir_bank_eco1.toml --out $(ECO1_SIGNOFF_BANK) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

eco1-signoff-fisher_dir: eco1-final-fisher_dir $(ECO1_TOP)/start.odb
	signoff run signoff/fisher_dir_eco1.toml --out $(ECO1_SIGNOFF_TOP) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Flat timing and the own targets on the ECO's sign-off output
eco1-flat-timing:
	$(MAKE) --no-print-directory flat-timing FLAT=$(ECO1_FLAT) FLAT_TOP=$(ECO1_SIGNOFF_TOP) FLAT_BANK=$(ECO1_SIGNOFF_BANK)

eco1-check-targets:
	python3 scripts/check_targets.py --top $(ECO1_SIGNOFF_TOP) --bank $(ECO1_SIGNOFF_BANK) --flat $(ECO1_FLAT) \
	    --config signoff/fisher_dir_eco1.toml

include flow/handoff_eco1.mk

# The ECO's top is the released top, as both sign-off runs read it
# Beside the top's [frozen] table, this shows that both runs read one top:
# the release's DEF, and the ECO's copy of it, are the same bytes.
.PHONY: eco1-check-top-kept check-top-kept-cases
eco1-check-top-kept:
	python3 scripts/check_top_kept.py --release $(BUILD)/top/signoff-top --eco $(ECO1_SIGNOFF_TOP)

# Show that the check rejects two runs of different tops
check-top-kept-cases:
	@mkdir -p $(BUILD)/ci
	@if python3 scripts/check_top_kept.py --release tests/cases/top_kept_bad/release --eco tests/cases/top_kept_bad/eco \
	    > $(BUILD)/ci/top_kept_bad.log 2>&1; then cat $(BUILD)/ci/top_kept_bad.log; \
	    echo "check-top-kept-cases: two different tops passed"; exit 1; fi
	@grep -q '^FAIL final.def: the ECO run read build/eco1/fisher_dir/final.def 333333333333' \
	    $(BUILD)/ci/top_kept_bad.log || { cat $(BUILD)/ci/top_kept_bad.log; \
	    echo "check-top-kept-cases: not the failure expected"; exit 1; }
	@echo "check-top-kept-cases: the check rejects a top that differs from the release's"
