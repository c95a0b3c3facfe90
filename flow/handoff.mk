# Hand-off views of both levels and the sensor

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_RUN ?= handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_BANK := $(HANDOFF_DIR)/dir_bank
HANDOFF_TOP := $(HANDOFF_DIR)/fisher_dir
HANDOFF_SENSOR := $(HANDOFF_DIR)/thermal_droop_sensor

STAMP = python3 scripts/handoff_stamp.py file --run '$(HANDOFF_RUN)' $(HANDOFF_GRADE_NOTE) $(HANDOFF_SPARES_NOTE) \
    $(HANDOFF_NOTES)
HANDOFF_GRADE_NOTE = $(if $(GRADE),--note 'view of the $(GRADE) speed grade: the function of ECO 1 and ECO 2 built again from synthesis at its own core clock')
HANDOFF_SPARES_NOTE = $(if $(SPARES),--note 'view of the spare base: release 1.0.1'\''s function built again with spare groups at both levels')
MANIFEST = python3 scripts/handoff_stamp.py manifest --run '$(HANDOFF_RUN)'
# Notes of a variant's own, such as ECO 2's, and the bank that its top's
# scan chains pass through
HANDOFF_NOTES ?=
HANDOFF_TOP_BANK ?= $(BANK)
upper_corner = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))
level_sdcs = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$(1)/views/$(1)_$(mode)_$(corner).sdc))

SRAM_NOTE := --note 'paths through the SRAMs rest on the kit'\''s typical-only SRAM views and are estimates'
RC_NOTE := --note 'ASAP7 has one set of extraction rules, so the parasitics are the same at every corner'

.PHONY: handoff handoff-release handoff-dir_bank handoff-fisher_dir handoff-sensor handoff-check-cases integration-tables

# Constraints of one mode and corner: $(call mode_sdc,BLOCK,MODE_CORNER)
# The session reads the committed SDC as sign-off does, drivers and case
# analysis included, and writes it back resolved. Its script stands outside
# flow/common, whose files are inputs of every layout stage.
mode_sdc_variables = BLOCK=$(1) BUILD_DIR=$(BUILD)/$(1) MACROS='$(MACROS_$(1))' MODE=$(word 1,$(subst _, ,$(2))) \
    CORNER=$(call upper_corner,$(word 2,$(subst _, ,$(2))))
define mode_sdc
	$(call run_pnr_script,$(BUILD)/$(1)/mode_sdc_$(2).log,flow/mode_sdc.tcl,$(call mode_sdc_variables,$(1),$(2)))
	@if grep -E '$(PNR_UNMATCHED)' $(BUILD)/$(1)/mode_sdc_$(2).log; then \
	    echo "mode_sdc: a constraint of $(1) $(2) matches nothing"; rm -f $@; exit 1; fi
	@grep -A1 '^mode_sdc:$$' $(BUILD)/$(1)/mode_sdc_$(2).log | tail -1
endef

# Every view and its header: the release's set, then ECO 1's, the grade's
# and the spare base's beside it
handoff: handoff-release handoff-eco1 handoff-eco2 handoff-1ghz handoff-spares

# The release's whole set, then the check
handoff-release: handoff-dir_bank handoff-fisher_dir handoff-sensor
	python3 scripts/handoff_check.py $(HANDOFF_DIR)

# Bank constraints by mode and corner
$(call level_sdcs,dir_bank): $(BANK)/views/dir_bank_%.sdc: $(BANK)/views/dir_bank_ss.lib flow/mode_sdc.tcl \
    $(SDC_DIR)/dir_bank_func.sdc $(SDC_DIR)/dir_bank_shift.sdc
	$(call mode_sdc,dir_bank,$*)

# Bank set
# The views are those that the top was built and signed off with.
handoff-dir_bank: $(BANK)/views/dir_bank_ss.lib $(call level_sdcs,dir_bank) $(BANK)/final.gds scripts/scan_chains.py
	@rm -rf $(HANDOFF_BANK)
	@mkdir -p $(HANDOFF_BANK)
	@$(STAMP) --title 'GDS of dir_bank, SRAM cells left empty' --source $(BANK)/final.gds \
	    --out $(HANDOFF_BANK)/dir_bank.gds
	@$(STAMP) --title 'final netlist of dir_bank with its scan chains stitched' --source $(BANK)/final.v \
	    --out $(HANDOFF_BANK)/dir_bank.v
	python3 scripts/scan_chains.py --top dir_bank --netlist $(BANK)/final.v --out $(BANK)/views/dir_bank_scan.csv
	@$(STAMP) --title 'scan chains of dir_bank, traced from its final netlist' --source $(BANK)/views/dir_bank_scan.csv \
	    --also $(BANK)/final.v --out $(HANDOFF_BANK)/dir_bank_scan.csv
	@$(STAMP) --title 'LEF abstract of dir_bank: pins on M5, obstructions M1 to M6, VDD and VSS on the M6 straps that the top'\''s M7 straps cross' \
	    --source $(BANK)/views/dir_bank.lef --also $(BANK)/final.def --out $(HANDOFF_BANK)/dir_bank.lef
	@for corner in $(HANDOFF_CORNERS); do \
	    name=$$(echo $$corner | tr a-z A-Z); \
	    $(STAMP) --title "Liberty of dir_bank at $$name" --source $(BANK)/views/dir_bank_$$corner.lib \
	        --also $(BANK)/final.def --also $(SDC_DIR)/dir_bank_func.sdc \
	        --note "written in a session of its own with the $$name libraries alone, from the functional SDC without its driving-cell lines" \
	        $(SRAM_NOTE) --out $(HANDOFF_BANK)/dir_bank_$$corner.lib || exit 1; \
	    $(STAMP) --title "parasitics of dir_bank at $$name, extracted from the routed database" \
	        --source $(BANK)/views/dir_bank_$$corner.spef --also $(BANK)/final.def $(RC_NOTE) \
	        --out $(HANDOFF_BANK)/dir_bank_$$corner.spef || exit 1; \
	    for mode in $(HANDOFF_MODES); do \
	        $(STAMP) --title "constraints of dir_bank, mode $$mode, corner $$name, as sign-off reads them" \
	            --source $(BANK)/views/dir_bank_$${mode}_$$corner.sdc --also $(SDC_DIR)/dir_bank_$$mode.sdc \
	            --note "-reference_pin names the register at the mean clock arrival at $$name" \
	            --out $(HANDOFF_BANK)/dir_bank_$${mode}_$$corner.sdc || exit 1; \
	    done; \
	done
	@$(MANIFEST) --title 'dir_bank views' $(HANDOFF_BANK)
	python3 scripts/handoff_check.py --folder dir_bank $(HANDOFF_DIR)

# Top views, one session a corner
$(TOP)/views.inputs: $(TOP)/final.def FORCE
	$(call update_stamp,$@,$(TOP)/final.def $(BANK_VIEW_FILES) $(BANK_VIEWS)/dir_bank_tt.lib \
	    $(BANK_VIEWS)/dir_bank_ff.lib flow/fisher_dir/handoff.tcl $(TOP_FLOW),$(VTS) $(MACROS_fisher_dir) \
	    $(THREADS) $(BANK_VIEWS))

$(TOP)/views/fisher_dir_ss.lib: $(TOP)/views.inputs
	$(call run_pnr,fisher_dir,handoff,FF)
	$(call run_pnr,fisher_dir,handoff,TT)
	$(call run_pnr,fisher_dir,handoff,SS)

# Top constraints by mode and corner
$(call level_sdcs,fisher_dir): $(TOP)/views/fisher_dir_%.sdc: $(TOP)/views/fisher_dir_ss.lib flow/mode_sdc.tcl \
    $(SDC_DIR)/fisher_dir_func.sdc $(SDC_DIR)/fisher_dir_shift.sdc
	$(call mode_sdc,fisher_dir,$*)

# Top set
# A corner whose extraction was refused gets no SPEF, and the check fails on it.
handoff-fisher_dir: $(TOP)/views/fisher_dir_ss.lib $(call level_sdcs,fisher_dir) $(TOP)/final.gds \
    $(HANDOFF_TOP_BANK)/final.def scripts/scan_chains.py
	@rm -rf $(HANDOFF_TOP)
	@mkdir -p $(HANDOFF_TOP)
	@$(STAMP) --title 'GDS of fisher_dir with the four dir_bank copies merged, SRAM and sensor cells left empty' \
	    --source $(TOP)/final.gds --out $(HANDOFF_TOP)/fisher_dir.gds
	@$(STAMP) --title 'final netlist of fisher_dir with its scan chains stitched, dir_bank as a cell' \
	    --source $(TOP)/final.v --out $(HANDOFF_TOP)/fisher_dir.v
	python3 scripts/scan_chains.py --top fisher_dir --netlist $(TOP)/final.v --netlist $(HANDOFF_TOP_BANK)/final.v \
	    --out $(TOP)/views/fisher_dir_scan.csv
	@$(STAMP) --title 'scan chains of fisher_dir through its four dir_bank copies, traced from both final netlists' \
	    --source $(TOP)/views/fisher_dir_scan.csv --also $(TOP)/final.v --also $(HANDOFF_TOP_BANK)/final.v \
	    --out $(HANDOFF_TOP)/fisher_dir_scan.csv
	@$(STAMP) --title 'LEF abstract of fisher_dir' --source $(TOP)/views/fisher_dir.lef --also $(TOP)/final.def \
	    --out $(HANDOFF_TOP)/fisher_dir.lef
	@for corner in $(HANDOFF_CORNERS); do \
	    name=$$(echo $$corner | tr a-z A-Z); \
	    parasitics=$$(cat $(TOP)/views/fisher_dir_$$corner.parasitics) || exit 1; \
	    $(STAMP) --title "Liberty of fisher_dir at $$name, with the dir_bank $$name view for its four copies" \
	        --source $(TOP)/views/fisher_dir_$$corner.lib --also $(TOP)/final.def --also $(SDC_DIR)/fisher_dir_func.sdc \
	        --note "written in a session of its own with the $$name libraries alone, from the functional SDC without its driving-cell lines" \
	        --note "$$parasitics" $(SRAM_NOTE) --out $(HANDOFF_TOP)/fisher_dir_$$corner.lib || exit 1; \
	    if [ -f $(TOP)/views/fisher_dir_$$corner.spef ]; then \
	        $(STAMP) --title "parasitics of fisher_dir at $$name, extracted from the routed database" \
	            --source $(TOP)/views/fisher_dir_$$corner.spef --also $(TOP)/final.def $(RC_NOTE) \
	            --out $(HANDOFF_TOP)/fisher_dir_$$corner.spef || exit 1; \
	    else echo "handoff-fisher_dir: no SPEF at $$name, $$parasitics"; fi; \
	    for mode in $(HANDOFF_MODES); do \
	        $(STAMP) --title "constraints of fisher_dir, mode $$mode, corner $$name, as sign-off reads them" \
	            --source $(TOP)/views/fisher_dir_$${mode}_$$corner.sdc --also $(SDC_DIR)/fisher_dir_$$mode.sdc \
	            --note "-reference_pin names the register at the mean clock arrival at $$name, with $$parasitics" \
	            --out $(HANDOFF_TOP)/fisher_dir_$${mode}_$$corner.sdc || exit 1; \
	    done; \
	done
	@$(MANIFEST) --title 'fisher_dir views' $(HANDOFF_TOP)
	python3 scripts/handoff_check.py --folder fisher_dir $(HANDOFF_DIR)

# Sensor views and model, from their committed sources
handoff-sensor: $(SENSOR_VIEWS) tb/models/sensor_model_pkg.sv tb/models/thermal_droop_sensor_model.sv
	@rm -rf $(HANDOFF_SENSOR)
	@mkdir -p $(HANDOFF_SENSOR)
	@$(STAMP) --title 'LEF abstract of thermal_droop_sensor, from the data sheet' \
	    --source views/thermal_droop_sensor.lef --also scripts/sensor_views.tcl \
	    --out $(HANDOFF_SENSOR)/thermal_droop_sensor.lef
	@$(STAMP) --title 'Liberty of thermal_droop_sensor at SS, from the data sheet' \
	    --source views/thermal_droop_sensor_ss.lib --also scripts/sensor_views.tcl \
	    --out $(HANDOFF_SENSOR)/thermal_droop_sensor_ss.lib
	@for corner in tt ff; do \
	    name=$$(echo $$corner | tr a-z A-Z); \
	    $(STAMP) --title "Liberty of thermal_droop_sensor at $$name" \
	        --source views/thermal_droop_sensor_$$corner.lib --also scripts/sensor_views.tcl \
	        --note "estimate: the data sheet gives SS only, so setup and clock-to-out are scaled from SS by the kit flop's ratio, and hold stays at 40 ps" \
	        --out $(HANDOFF_SENSOR)/thermal_droop_sensor_$$corner.lib || exit 1; \
	done
	@for model in sensor_model_pkg thermal_droop_sensor_model; do \
	    $(STAMP) --title 'simulation model of thermal_droop_sensor' --source tb/models/$$model.sv \
	        --out $(HANDOFF_SENSOR)/$$model.sv || exit 1; \
	done
	@$(MANIFEST) --title 'thermal_droop_sensor views' $(HANDOFF_SENSOR)
	python3 scripts/handoff_check.py --folder thermal_droop_sensor $(HANDOFF_DIR)

# Show that the check rejects a bad hand-off set, the release's and the ECO's
HANDOFF_BAD_FAILS := \
    dir_bank/dir_bank.lef: no header| \
    dir_bank/dir_bank_ss.lib: empty| \
    dir_bank/dir_bank_tt.lib: empty below its header| \
    dir_bank/dir_bank_ff.lib: missing| \
    dir_bank/dir_bank.gds: differs from its MANIFEST entry| \
    thermal_droop_sensor/thermal_droop_sensor_tt.lib: not marked as an estimate
HANDOFF_ECO1_BAD_FAILS := \
    eco1/dir_bank/MANIFEST: not marked as the ECO 1 set| \
    eco1/dir_bank/dir_bank_ss.lib: no header| \
    eco1/dir_bank/dir_bank_tt.lib: empty| \
    eco1/dir_bank/dir_bank_ff.lib: missing| \
    eco1/dir_bank/dir_bank_ss.spef: not marked as the ECO 1 view| \
    eco1/fisher_dir/MANIFEST: missing| \
    eco1/fisher_dir/fisher_dir.gds: no readable MANIFEST
handoff-check-cases:
	@mkdir -p $(BUILD)/ci
	@echo "handoff-check-cases: expecting failures on tests/cases/handoff_bad"
	@if python3 scripts/handoff_check.py tests/cases/handoff_bad > $(BUILD)/ci/handoff_bad.log; then \
	    cat $(BUILD)/ci/handoff_bad.log; echo "handoff-check-cases: the bad hand-off set passed"; exit 1; fi
	@grep -E 'dir_bank/dir_bank(\.v|\.lef|\.gds|_(ss|tt|ff)\.lib)|sensor_tt' $(BUILD)/ci/handoff_bad.log
	@missed=0; faults='$(HANDOFF_BAD_FAILS)'; IFS='|'; for fault in $$faults; do \
	    fault=$$(echo "$$fault" | sed 's/^ *//; s/ *$$//'); \
	    grep -qF "FAIL $$fault" $(BUILD)/ci/handoff_bad.log || { echo "handoff-check-cases: not found: $$fault"; missed=1; }; \
	done; \
	grep -qF 'PASS dir_bank/dir_bank.v ' $(BUILD)/ci/handoff_bad.log \
	    || { echo "handoff-check-cases: the good netlist did not pass"; missed=1; }; \
	if [ $$missed -ne 0 ]; then cat $(BUILD)/ci/handoff_bad.log; exit 1; fi
	@echo "handoff-check-cases: every planted fault was found, and the good netlist passed"
	@echo "handoff-check-cases: expecting failures on tests/cases/handoff_eco1_bad"
	@if python3 scripts/handoff_check.py --folder eco1/dir_bank --folder eco1/fisher_dir tests/cases/handoff_eco1_bad \
	    > $(BUILD)/ci/handoff_eco1_bad.log; then \
	    cat $(BUILD)/ci/handoff_eco1_bad.log; echo "handoff-check-cases: the bad ECO 1 set passed"; exit 1; fi
	@grep -E '(FAIL|PASS) eco1/' $(BUILD)/ci/handoff_eco1_bad.log
	@missed=0; faults='$(HANDOFF_ECO1_BAD_FAILS)'; IFS='|'; for fault in $$faults; do \
	    fault=$$(echo "$$fault" | sed 's/^ *//; s/ *$$//'); \
	    grep -qF "FAIL $$fault" $(BUILD)/ci/handoff_eco1_bad.log || { echo "handoff-check-cases: not found: $$fault"; missed=1; }; \
	done; \
	for view in dir_bank.v dir_bank.gds; do \
	    grep -qF "PASS eco1/dir_bank/$$view " $(BUILD)/ci/handoff_eco1_bad.log \
	        || { echo "handoff-check-cases: the good ECO view $$view did not pass"; missed=1; }; \
	done; \
	if [ $$missed -ne 0 ]; then cat $(BUILD)/ci/handoff_eco1_bad.log; exit 1; fi
	@echo "handoff-check-cases: every planted ECO 1 fault was found, and the good ECO netlist and GDS passed"

# Tables of the integration notes, from the sign-off and flat timing reports
# Name the run records with TABLES_*_RUN, so that each table cites its run.
TABLES_TOP ?= $(BUILD)/top/signoff-top
TABLES_BANK ?= $(BUILD)/flow/signoff-bank
TABLES_FLAT ?= $(FLAT)
integration-tables:
	python3 scripts/integration_tables.py --top $(TABLES_TOP) --bank $(TABLES_BANK) --flat $(TABLES_FLAT) \
	    $(if $(TABLES_TOP_RUN),--top-run $(TABLES_TOP_RUN)) $(if $(TABLES_BANK_RUN),--bank-run $(TABLES_BANK_RUN)) \
	    $(if $(TABLES_FLAT_RUN),--flat-run $(TABLES_FLAT_RUN))

# Tables of the 1.0 GHz grade, with the release's figures beside them
# TABLES_*_RUN name the grade's run records, TABLES_RELEASE_RUN the release's,
# or TABLES_RELEASE_TOP_RUN and the like one release folder's.
TABLES_RELEASE_TOP_RUN ?= $(TABLES_RELEASE_RUN)
TABLES_RELEASE_BANK_RUN ?= $(TABLES_RELEASE_RUN)
TABLES_RELEASE_FLAT_RUN ?= $(TABLES_RELEASE_RUN)
# Tables of ECO 2's top around ECO 1's bank, with the release's figures beside them
.PHONY: integration-tables-eco2
integration-tables-eco2:
	python3 scripts/integration_tables.py --eco2 --top $(BUILD)/eco2/signoff-top --bank $(BUILD)/eco1/signoff-bank \
	    --flat $(BUILD)/eco2/targets/flat --release-top $(BUILD)/top/signoff-top \
	    --release-bank $(BUILD)/flow/signoff-bank --release-flat $(BUILD)/targets/flat \
	    $(if $(TABLES_TOP_RUN),--top-run $(TABLES_TOP_RUN)) $(if $(TABLES_BANK_RUN),--bank-run $(TABLES_BANK_RUN)) \
	    $(if $(TABLES_FLAT_RUN),--flat-run $(TABLES_FLAT_RUN)) \
	    $(if $(TABLES_RELEASE_TOP_RUN),--release-top-run $(TABLES_RELEASE_TOP_RUN)) \
	    $(if $(TABLES_RELEASE_BANK_RUN),--release-bank-run $(TABLES_RELEASE_BANK_RUN)) \
	    $(if $(TABLES_RELEASE_FLAT_RUN),--release-flat-run $(TABLES_RELEASE_FLAT_RUN))

.PHONY: integration-tables-1ghz
integration-tables-1ghz:
	python3 scripts/integration_tables.py --grade 1ghz --top $(BUILD)/1ghz/top/signoff-top \
	    --bank $(BUILD)/1ghz/flow/signoff-bank --flat $(BUILD)/1ghz/targets/flat \
	    --release-top $(BUILD)/top/signoff-top --release-bank $(BUILD)/flow/signoff-bank \
	    --release-flat $(BUILD)/targets/flat \
	    $(if $(TABLES_TOP_RUN),--top-run $(TABLES_TOP_RUN)) $(if $(TABLES_BANK_RUN),--bank-run $(TABLES_BANK_RUN)) \
	    $(if $(TABLES_FLAT_RUN),--flat-run $(TABLES_FLAT_RUN)) \
	    $(if $(TABLES_RELEASE_TOP_RUN),--release-top-run $(TABLES_RELEASE_TOP_RUN)) \
	    $(if $(TABLES_RELEASE_BANK_RUN),--release-bank-run $(TABLES_RELEASE_BANK_RUN)) \
	    $(if $(TABLES_RELEASE_FLAT_RUN),--release-flat-run $(TABLES_RELEASE_FLAT_RUN))
