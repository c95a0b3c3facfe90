# Fisher-DIR build

BUILD := build
THREADS := 4
VTS := LVT RVT SLVT

.DELETE_ON_ERROR:
.PHONY: FORCE all model test synth-dir_bank synth-fisher_dir floorplan-dir_bank place-dir_bank clock-dir_bank \
        route-dir_bank final-dir_bank views-dir_bank handoff-dir_bank power-sources-dir_bank image-dir_bank \
        signoff-dir_bank eqcheck-dir_bank eqcheck-dir_bank-final check-floorplan-dir_bank check-floorplan-cases \
        early-dir_bank

all: place-dir_bank

# Levels
DESIGN_dir_bank := designs/dir_bank.json
DESIGN_fisher_dir := design.json
MACROS_dir_bank := fakeram_256x64 fakeram7_256x32
MACROS_fisher_dir := fakeregfile_128x64
BLACKBOXES_dir_bank :=
BLACKBOXES_fisher_dir := dir_bank
# Clocks of each level
CLOCKS_dir_bank := clk
CLOCKS_fisher_dir := clk pclk
# Slow views of hardened blocks and black boxes that a level instantiates
BLOCK_LIBS_dir_bank :=
BLOCK_LIBS_fisher_dir ?=
# Speed grade: empty for the release, 1ghz for the 1.0 GHz grade (flow/grade.mk)
# A grade has constraints of its own in constraints/GRADE, and each level's
# flow/LEVEL/settings_GRADE.tcl is read after the release's settings.
GRADE ?=
export GRADE
SDC_DIR := $(if $(GRADE),constraints/$(GRADE),constraints)
grade_settings = $(if $(GRADE),flow/$(1)/settings_$(GRADE).tcl)
# Spare base: SPARES=1 adds spare groups to each level (flow/spares.mk)
SPARES ?=
export SPARES
spares_flow = $(if $(SPARES),flow/spares/spares.tcl flow/spares/ties.tcl flow/$(1)/settings_spares.tcl)
SDC_dir_bank := $(SDC_DIR)/dir_bank_func.sdc
SDC_fisher_dir ?= $(SDC_DIR)/fisher_dir_func.sdc

# Checks that make test runs, in order
TEST_TARGETS := check-floorplan-cases test-check-floorplan-fisher_dir xcheck xcheck-cases scan-check-cases \
    check-targets-cases handoff-check-cases compare-views-cases place-dir_bank eqcheck-dir_bank check-floorplan-dir_bank \
    early-dir_bank early-synth-fisher_dir bench-ways model-limit-cases view-corners-cases merge-gds-cases check-bumps-cases

include tools/tools.mk
include tools/bench.mk
-include flow/fisher_dir/top.mk

# Read a list from a level's design description
json_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]] or []))' \
    $(DESIGN_$(1)) $(2) 2>/dev/null)
design_files = $(call json_list,$(1),files)
design_includes = $(call json_list,$(1),inc)

# Slow-corner Liberty of the kit and of a level's macros
kit_libs = $(shell printf '%s\n' 'source flow/common/platform.tcl' 'puts [corner_libs SS {$(VTS)}]' \
    'foreach name {$(MACROS_$(1))} { puts [macro_lib $$name] }' | tclsh)

# Kit files for the GDS merge
kit_value = $(shell printf '%s\n' 'source flow/common/platform.tcl' 'puts $$$(1)' | tclsh)
kit_lefs = $(shell printf '%s\n' 'source flow/common/platform.tcl' 'puts $$tech_lef' 'puts [join [cell_lefs {$(VTS)}]]' \
    'foreach name {$(MACROS_$(1))} { puts [macro_lef $$name] }' | tclsh)
kit_cell_gds = $(shell printf '%s\n' 'source flow/common/platform.tcl' 'puts [join [cell_gds {$(VTS)}]]' | tclsh)
empty :=
space := $(empty) $(empty)
comma := ,

# Rewrite a stamp only when the content of its inputs changes
# A stage depends on its stamp, never on the inputs' dates.
# $(call update_stamp,STAMP,FILES,WORDS)
define update_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) && echo '$(3)'; } > $(1).new || { rm -f $(1).new; exit 1; }
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs of $(notdir $(1)) changed"; fi
endef

FLOW_COMMON := $(sort $(wildcard flow/common/*.tcl))

# Synthesis of each level
define synth_rules
synth-$(1): $(BUILD)/$(1)/synth.v

$(BUILD)/$(1)/synth.inputs: FORCE
	@test -f $(DESIGN_$(1)) || { echo "synth-$(1): $(DESIGN_$(1)) is missing"; exit 1; }
	@test -f $(SDC_$(1)) || { echo "synth-$(1): $(SDC_$(1)) is missing"; exit 1; }
	$$(call update_stamp,$$@,$(DESIGN_$(1)) $$(call design_files,$(1)) $(SDC_$(1)) $(SYNTH_SCRIPT) \
	    $(SYNTH_GRADE_SCRIPT) $(BLOCK_LIBS_$(1)) flow/common/platform.tcl tools/tools.mk,$(VTS) $(MACROS_$(1)) $(BLACKBOXES_$(1)) \
	    $(PARAMETERS_$(1)) $(THREADS))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.inputs
	$$(call run_synth,$(1))
endef
$(eval $(call synth_rules,dir_bank))
$(eval $(call synth_rules,fisher_dir))

# Bank layout stages
BANK := $(BUILD)/dir_bank
BANK_FLOW := flow/dir_bank/settings.tcl $(call grade_settings,dir_bank) $(call spares_flow,dir_bank) $(FLOW_COMMON) \
    tools/tools.mk $(SDC_dir_bank)

floorplan-dir_bank: $(BANK)/floorplan.def

$(BANK)/floorplan.inputs: $(BANK)/synth.v FORCE
	$(call update_stamp,$@,$(BANK)/synth.v flow/dir_bank/floorplan.tcl flow/dir_bank/pdn.tcl $(BANK_FLOW),$(VTS) $(MACROS_dir_bank) $(THREADS))

$(BANK)/floorplan.def: $(BANK)/floorplan.inputs
	$(call run_pnr,dir_bank,floorplan)

place-dir_bank: $(BANK)/place.def

$(BANK)/place.inputs: $(BANK)/floorplan.def FORCE
	$(call update_stamp,$@,$(BANK)/floorplan.def flow/dir_bank/place.tcl $(BANK_FLOW),$(VTS) $(MACROS_dir_bank) $(THREADS))

$(BANK)/place.def: $(BANK)/place.inputs
	$(call run_pnr,dir_bank,place)

clock-dir_bank: $(BANK)/clock.def

$(BANK)/clock.inputs: $(BANK)/place.def FORCE
	$(call update_stamp,$@,$(BANK)/place.def flow/dir_bank/clock.tcl $(BANK_FLOW),$(VTS) $(MACROS_dir_bank) $(THREADS))

$(BANK)/clock.def: $(BANK)/clock.inputs
	$(call run_pnr,dir_bank,clock)

route-dir_bank: $(BANK)/route.def

$(BANK)/route.inputs: $(BANK)/clock.def FORCE
	$(call update_stamp,$@,$(BANK)/clock.def flow/dir_bank/route.tcl $(BANK_FLOW),$(VTS) $(MACROS_dir_bank) $(THREADS))

$(BANK)/route.def: $(BANK)/route.inputs
	$(call run_pnr,dir_bank,route)

final-dir_bank: $(BANK)/final.gds

$(BANK)/final.inputs: $(BANK)/route.def FORCE
	$(call update_stamp,$@,$(BANK)/route.def flow/dir_bank/final.tcl $(BANK_FLOW),$(VTS) $(MACROS_dir_bank) $(THREADS))

$(BANK)/final.def: $(BANK)/final.inputs
	$(call run_pnr,dir_bank,final)

# Stream the routed bank with the kit's cell layouts
# The SRAMs have no layout in the kit, so their cells stay empty.
$(BANK)/final.gds: $(BANK)/final.def scripts/merge_gds.py
	python3 scripts/merge_gds.py --def $< --top dir_bank --tech $(call kit_value,klayout_tech) \
	    $(addprefix --lef ,$(call kit_lefs,dir_bank)) $(addprefix --gds ,$(call kit_cell_gds)) \
	    --allow-empty 'fakeram.*' --out $@ > $(BANK)/final_gds.log \
	    || { cat $(BANK)/final_gds.log; exit 1; }
	@tail -3 $(BANK)/final_gds.log

# Show that the merge rejects a block that is not placed, a block GDS
# without the block's cell (whose cell then also has no layout) and a cell
# without a layout, and passes the same layout once its SRAMs may stay empty
.PHONY: merge-gds-cases
merge_case = python3 scripts/merge_gds.py --def tests/cases/merge_bad.def --top merge_bad \
    --tech $(call kit_value,klayout_tech) $(addprefix --lef ,$(call kit_lefs,dir_bank)) \
    $(addprefix --gds ,$(call kit_cell_gds))
merge-gds-cases:
	@mkdir -p $(BUILD)/ci
	@if $(merge_case) --block dir_bank=$(firstword $(call kit_cell_gds)) \
	    --block fakeram_256x64=$(firstword $(call kit_cell_gds)) \
	    --out $(BUILD)/ci/merge_bad.gds > $(BUILD)/ci/merge_bad.log 2>&1; then \
	    cat $(BUILD)/ci/merge_bad.log; echo "merge-gds-cases: the bad layout passed"; exit 1; fi
	@for message in 'no instance of block dir_bank' 'has no cell fakeram_256x64' 'fakeram7_256x32 has no layout' \
	    'fakeram_256x64 has no layout'; do \
	    grep -q "ERROR.*$$message" $(BUILD)/ci/merge_bad.log || \
	    { cat $(BUILD)/ci/merge_bad.log; echo "merge-gds-cases: no error '$$message'"; exit 1; }; done
	@grep -q '^merge: 4 errors$$' $(BUILD)/ci/merge_bad.log || \
	    { cat $(BUILD)/ci/merge_bad.log; echo "merge-gds-cases: not the four errors expected"; exit 1; }
	@$(merge_case) --allow-empty 'fakeram.*' --out $(BUILD)/ci/merge_good.gds > $(BUILD)/ci/merge_good.log 2>&1 || \
	    { cat $(BUILD)/ci/merge_good.log; echo "merge-gds-cases: the layout with empty SRAMs failed"; exit 1; }
	@echo "merge-gds-cases: the three faults fail with their four errors, and the layout passes with its SRAMs left empty"

# Bank views for the top, one session a corner
views-dir_bank: $(BANK)/views/dir_bank_ss.lib

$(BANK)/views.inputs: $(BANK)/final.def FORCE
	$(call update_stamp,$@,$(BANK)/final.def flow/dir_bank/views.tcl flow/dir_bank/modes.tcl \
	    $(SDC_DIR)/dir_bank_shift.sdc scripts/bank_supply_pins.py scripts/bank_power_sources.py \
	    $(BANK_FLOW),$(VTS) $(MACROS_dir_bank) $(THREADS))

# The abstract's supply pins are cut down to where the top's M7 straps cross
# the bank's M6 straps.
$(BANK)/views/dir_bank_ss.lib: $(BANK)/views.inputs
	$(call run_pnr,dir_bank,views,FF)
	$(call run_pnr,dir_bank,views,TT)
	$(call run_pnr,dir_bank,views,SS)
	python3 scripts/bank_supply_pins.py --lef $(BANK)/views/dir_bank.lef
	$(call run_pnr,dir_bank,modes,,func)
	$(call run_pnr,dir_bank,modes,,shift)

# Picture of the routed bank for the documents
image-dir_bank: $(BANK)/final.gds
	@mkdir -p doc/images
	python3 scripts/layout_image.py --gds $< --top dir_bank --width 600 --out doc/images/dir_bank$(if $(GRADE),_$(GRADE))$(if $(SPARES),_spares).png

# Feed points of the bank's grid at the top's M7 straps, for the IR check
power-sources-dir_bank: $(BANK)/final.def
	python3 scripts/bank_power_sources.py --def $< --out signoff/dir_bank$(if $(GRADE),_$(GRADE)).power.toml

include flow/handoff.mk
include flow/eco.mk
include flow/eco_bank.mk
include flow/eco_top.mk
include flow/grade.mk
include flow/bench_cases.mk
include flow/eco2.mk
include flow/bumps.mk
include flow/spares.mk
include flow/spares_checks.mk

# Whole sign-off run of the routed bank
# SIGNOFF_FLAGS=--release runs it against the release bars. SIGNOFF_JOBS
# sets the sign-off command's parallel jobs alone; the layout keeps THREADS,
# so that its results stay those of its pinned thread count.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= $(THREADS)
signoff-dir_bank: views-dir_bank final-dir_bank
	signoff run signoff/dir_bank.toml --out $(BUILD)/flow/signoff-bank -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Equivalence of the placed bank with its RTL
eqcheck-dir_bank: $(BANK)/place.def
	$(call run_eqcheck,dir_bank,place)

# Equivalence of the routed bank with its RTL, scan outputs taken off
$(BANK)/final_noscan.v: $(BANK)/final.def flow/noscan.tcl
	$(call run_pnr_script,$(BANK)/noscan.log,flow/noscan.tcl,BUILD_DIR=$(BANK))
	@grep -A1 '^noscan:$$' $(BANK)/noscan.log

eqcheck-dir_bank-final: $(BANK)/final_noscan.v
	$(call run_eqcheck,dir_bank,final,eqcheck_final)

# Floorplan and scan targets of the placed bank
check-floorplan-dir_bank: $(BANK)/place.def
	python3 scripts/check_floorplan.py dir_bank --def $(BANK)/place.def

# Show that the check rejects a bad bank floorplan
BAD_BANK_FAILS := die width|pins on M5|way orientation|chain count
check-floorplan-cases:
	@mkdir -p $(BUILD)/flow
	@if python3 scripts/check_floorplan.py dir_bank --def tests/cases/floorplan_bad_bank.def \
	    > $(BUILD)/flow/floorplan_bad_bank.log; then \
	    cat $(BUILD)/flow/floorplan_bad_bank.log; echo "check-floorplan-cases: the bad bank floorplan passed"; exit 1; fi
	@found=$$(grep -cE '^FAIL ($(BAD_BANK_FAILS)):' $(BUILD)/flow/floorplan_bad_bank.log); \
	    if [ "$$found" -ne 4 ]; then cat $(BUILD)/flow/floorplan_bad_bank.log; \
	    echo "check-floorplan-cases: $$found of 4 expected failures"; exit 1; fi
	@echo "check-floorplan-cases: the bad bank floorplan fails as expected"

# Protocol models
model:
	$(MAKE) -C model

# Constraints and taps of the placed bank at every mode and corner
early-dir_bank: $(BANK)/place.def
	signoff run signoff/dir_bank.toml --early $(BANK)/place.def --out $(BUILD)/flow/signoff-early-bank

# Function checks of each level: testbench, coverage and mutants
FUNCTION_CHECKS := lock,design,bench,coverage,mutants
.PHONY: function-dir_bank function-fisher_dir function-dir_bank_eco1 function-fisher_dir_eco1 function-fisher_dir_eco2 \
        check-targets-cases \
        model-faults
function-dir_bank function-fisher_dir function-dir_bank_eco1 function-fisher_dir_eco1 function-fisher_dir_eco2: function-%:
	signoff run signoff/$*.toml -j $(THREADS) --only $(FUNCTION_CHECKS) --out $(BUILD)/ci/function-$*

# Show that the target check rejects planted faults
check-targets-cases:
	sh scripts/check_targets_cases.sh

# Show that the protocol models see their seeded faults
model-faults:
	$(MAKE) -C model model-faults

# Run every check, and go on past a failure
# The function checks of both levels run beside the layout checks.
test:
	@mkdir -p $(BUILD)/ci
	@$(MAKE) --no-print-directory eco1-source eco2-source > $(BUILD)/ci/eco-source.log 2>&1 \
	    || { cat $(BUILD)/ci/eco-source.log; echo "test: eco1-source or eco2-source failed"; exit 1; }
	@$(MAKE) --no-print-directory function-fisher_dir > $(BUILD)/ci/function-fisher_dir.log 2>&1 & top=$$!; \
	$(MAKE) --no-print-directory function-dir_bank > $(BUILD)/ci/function-dir_bank.log 2>&1 & bank=$$!; \
	$(MAKE) --no-print-directory function-fisher_dir_eco2 > $(BUILD)/ci/function-fisher_dir_eco2.log 2>&1 & top_eco=$$!; \
	$(MAKE) --no-print-directory function-dir_bank_eco1 > $(BUILD)/ci/function-dir_bank_eco1.log 2>&1 & bank_eco=$$!; \
	passed=0; failed=0; \
	for target in $(TEST_TARGETS); do \
	    echo "test: $$target"; \
	    if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "test: $$target failed"; fi; \
	done; \
	for job in "fisher_dir $$top" "dir_bank $$bank" "fisher_dir_eco2 $$top_eco" "dir_bank_eco1 $$bank_eco"; do \
	    set -- $$job; \
	    echo "test: function-$$1"; \
	    if wait $$2; then passed=$$((passed + 1)); tail -n 8 $(BUILD)/ci/function-$$1.log; \
	    else failed=$$((failed + 1)); cat $(BUILD)/ci/function-$$1.log; echo "test: function-$$1 failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

FORCE:

# Four-state reset check of each level's RTL
.PHONY: xcheck xcheck-dir_bank xcheck-fisher_dir xcheck-cases scan-check-cases
xcheck: xcheck-dir_bank xcheck-fisher_dir
xcheck-dir_bank xcheck-fisher_dir: xcheck-%:
	python3 scripts/xcheck.py $*

# Show that the reset check rejects a lost reset
xcheck-cases:
	sh tb/xcheck/run_lost_reset.sh

# Show that the scan check rejects a broken chain
scan-check-cases:
	sh scripts/scan_shift_cases.sh

# Timing views ordered by corner
# Each corner's view of a level is written in a session of its own. With
# several corners loaded, the fast view would take the slow delays and hide
# hold misses at the next level; this shows that every delay arc of each set
# is faster at TT than at SS and at FF than at TT.
.PHONY: view-corners view-corners-eco1 view-corners-cases
view_corners = python3 scripts/view_corners.py --ss $(1)_ss.lib --tt $(1)_tt.lib --ff $(1)_ff.lib
view-corners: $(BANK)/views/dir_bank_ss.lib $(TOP)/views/fisher_dir_ss.lib
	$(call view_corners,$(BANK)/views/dir_bank)
	$(call view_corners,$(TOP)/views/fisher_dir)
	$(call view_corners,views/thermal_droop_sensor)

view-corners-eco1: $(ECO1_BANK)/views/dir_bank_ss.lib
	$(call view_corners,$(ECO1_BANK)/views/dir_bank)

# Show that the check rejects a fast view that equals the slow one, and
# passes the sensor's committed views
view-corners-cases:
	@mkdir -p $(BUILD)/ci
	@if python3 scripts/view_corners.py --ss views/thermal_droop_sensor_ss.lib --tt views/thermal_droop_sensor_tt.lib \
	    --ff views/thermal_droop_sensor_ss.lib > $(BUILD)/ci/view_corners_case.log 2>&1; then \
	    cat $(BUILD)/ci/view_corners_case.log; echo "view-corners-cases: a fast view equal to the slow one passed"; exit 1; fi
	@grep -q '^FAIL valid from clk (rising_edge) cell_rise' $(BUILD)/ci/view_corners_case.log || \
	    { cat $(BUILD)/ci/view_corners_case.log; echo "view-corners-cases: not the failure expected"; exit 1; }
	@$(call view_corners,views/thermal_droop_sensor) > $(BUILD)/ci/view_corners_sensor.log 2>&1 || \
	    { cat $(BUILD)/ci/view_corners_sensor.log; echo "view-corners-cases: the sensor's views failed"; exit 1; }
	@echo "view-corners-cases: the slow view as the fast one fails, and the sensor's views pass"

# Slice testbench at six and seven ways on the simulator, outside the sign-off command
# The simulator's parameter override reaches only the tops, so it sets the
# width of tb/bank_ways.sv, which passes it on to the banks. The reference
# model and the testbench run as copies under $(BUILD)/ways, patched by
# tb/ways.patch and with the model's number of ways changed. MODEL_WAYS=N
# runs the model copy at N ways whatever the banks have, to show that the
# runs catch it.
.PHONY: bench-ways
bench-ways:
	@mkdir -p $(BUILD)/ways
	@python3 -c 'import json; design = json.load(open("design.json")); period = design["clocks"][0]["period_ns"]; \
	    [print(run.lstrip("+").replace(" +", ",") + "|" + run + " +period_ns=" + str(period)) \
	    for run in design["bench"]["plusargs"] or []]' > $(BUILD)/ways/runs.txt
	@test -s $(BUILD)/ways/runs.txt || { echo "bench-ways: design.json lists no bench runs"; exit 1; }
	@test -n "$(FLOW_HOME)" || { echo "bench-ways: FLOW_HOME is not set, so the kit's cell models are missing"; exit 1; }
	@echo "bench-ways: $$(wc -l < $(BUILD)/ways/runs.txt) runs of design.json at 6 and 7 ways"
	@for ways in 6 7; do \
	    dir=$(BUILD)/ways/$$ways; model=$(if $(MODEL_WAYS),$(MODEL_WAYS),$$ways); \
	    rm -rf $$dir; mkdir -p $$dir/tb; \
	    cp tb/ref_model_pkg.sv tb/fisher_dir_tb.sv $$dir/tb/ || exit 1; \
	    patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $$dir < tb/ways.patch || \
	        { echo "bench-ways: tb/ways.patch no longer applies to the testbench"; exit 1; }; \
	    line='  localparam int WAYS = 8;'; \
	    if [ "$$(grep -cxF "$$line" $$dir/tb/ref_model_pkg.sv)" -ne 1 ]; then \
	        echo "bench-ways: tb/ref_model_pkg.sv no longer holds '$$line' once"; exit 1; fi; \
	    sed -i "s/^  localparam int WAYS = 8;$$/  localparam int WAYS = $$model;/" $$dir/tb/ref_model_pkg.sv || exit 1; \
	    echo "bench-ways: $$ways ways in the banks, $$model in the model copy $$dir/tb/ref_model_pkg.sv"; \
	    printf '%s\n' $(filter-out rtl/thermal_droop_sensor.sv,$(call design_files,fisher_dir)) \
	        tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv tb/models/fakeregfile_128x64.sv \
	        tb/models/sensor_model_pkg.sv tb/models/thermal_droop_sensor_model.sv \
	        $$dir/tb/ref_model_pkg.sv $$dir/tb/fisher_dir_tb.sv tb/bank_ways.sv > $$dir/sources.txt; \
	    echo $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v > $$dir/libraries.txt; \
	done
	@( $(call run_bench_ways,6) ) & six=$$!; ( $(call run_bench_ways,7) ) & seven=$$!; \
	    failed=""; wait $$six || failed="$$failed 6"; wait $$seven || failed="$$failed 7"; \
	    if [ -n "$$failed" ]; then echo "bench-ways: runs failed at$$failed ways"; exit 1; fi; \
	    echo "bench-ways: every run passed at 6 and 7 ways"

# Show that the model's state limit fails a run
# The slice testbench runs at eight ways in the simulator, outside the sign-off command.
.PHONY: model-limit-cases
model-limit-cases:
	@rm -rf $(BUILD)/model-limit
	@mkdir -p $(BUILD)/model-limit
	@test -n "$(FLOW_HOME)" || { echo "model-limit-cases: FLOW_HOME is not set, so the kit's cell models are missing"; exit 1; }
	@printf '%s\n' $(filter-out rtl/thermal_droop_sensor.sv,$(call design_files,fisher_dir)) \
	    tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv tb/models/fakeregfile_128x64.sv \
	    tb/models/sensor_model_pkg.sv tb/models/thermal_droop_sensor_model.sv \
	    tb/ref_model_pkg.sv tb/fisher_dir_tb.sv > $(BUILD)/model-limit/sources.txt
	@echo $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v > $(BUILD)/model-limit/libraries.txt
	@$(call run_model_limit,$(BUILD)/model-limit)

# Most states the model keeps for one set in the recall run, over a range of seeds
# STATES_WAYS sets the banks and the model (6 and 7 take the patched copy, as bench-ways does).
STATES_WAYS ?= 8
STATES_SEEDS ?= 1 100
STATES_PERIODS ?= 1.25 1.0
.PHONY: model-states
model-states:
	@rm -rf $(BUILD)/model-states/$(STATES_WAYS)
	@mkdir -p $(BUILD)/model-states/$(STATES_WAYS)/tb
	@test -n "$(FLOW_HOME)" || { echo "model-states: FLOW_HOME is not set, so the kit's cell models are missing"; exit 1; }
	@dir=$(BUILD)/model-states/$(STATES_WAYS); cp tb/ref_model_pkg.sv tb/fisher_dir_tb.sv $$dir/tb/ || exit 1; \
	if [ $(STATES_WAYS) -ne 8 ]; then \
	    patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $$dir < tb/ways.patch || exit 1; \
	    sed -i "s/^  localparam int WAYS = 8;$$/  localparam int WAYS = $(STATES_WAYS);/" $$dir/tb/ref_model_pkg.sv || exit 1; \
	    grep -qxF '  localparam int WAYS = $(STATES_WAYS);' $$dir/tb/ref_model_pkg.sv || \
	        { echo "model-states: the model copy does not take $(STATES_WAYS) ways"; exit 1; }; \
	fi; \
	printf '%s\n' $(filter-out rtl/thermal_droop_sensor.sv,$(call design_files,fisher_dir)) \
	    tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv tb/models/fakeregfile_128x64.sv \
	    tb/models/sensor_model_pkg.sv tb/models/thermal_droop_sensor_model.sv \
	    $$dir/tb/ref_model_pkg.sv $$dir/tb/fisher_dir_tb.sv tb/bank_ways.sv > $$dir/sources.txt; \
	echo $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v > $$dir/libraries.txt
	@$(call run_model_states,$(BUILD)/model-states/$(STATES_WAYS),$(STATES_WAYS),$(word 1,$(STATES_SEEDS)),$(word 2,$(STATES_SEEDS)),$(STATES_PERIODS))

# Flat timing of the top with its four bank copies, from each level's sign-off output
.PHONY: flat-timing check-targets
FLAT := $(BUILD)/targets/flat
FLAT_TOP ?= $(BUILD)/signoff/fisher_dir
FLAT_BANK ?= $(BUILD)/signoff/dir_bank
FLAT_RUNS := func_SS func_FF shift_SS shift_FF
flat_variables = FLAT_MODE=$(word 1,$(subst _, ,$(1))) FLAT_CORNER=$(word 2,$(subst _, ,$(1))) \
    FLAT_TOP=$(FLAT_TOP) FLAT_BANK=$(FLAT_BANK) FLAT_OUT=$(FLAT) MACROS='$(MACROS_dir_bank) $(MACROS_fisher_dir)'

flat-timing: $(addprefix $(FLAT)/,$(addsuffix .summary,$(FLAT_RUNS)))
	@cat $^ > $(FLAT)/summary.rpt
	@grep -E '^(run|parasitics|clocks|worst)' $(FLAT)/summary.rpt

$(FLAT)/%.summary: FORCE
	@echo "flat timing: $*"
	$(call run_pnr_script,$(FLAT)/$*.log,flow/flat/flat_timing.tcl,$(call flat_variables,$*))

# Targets that sign-off does not measure, on both levels' sign-off output
check-targets:
	python3 scripts/check_targets.py --top $(FLAT_TOP) --bank $(FLAT_BANK) --flat $(FLAT)

# Every level from its RTL to GDS, signed off, then the project's own checks,
# the hand-off views and the integration tables, then ECO 1 on the released
# bank in its own folder, signed off with the same checks, then ECO 2's top
# laid out again around the ECO 1 bank (make signoff-eco2 runs it alone),
# and then the 1.0 GHz grade in its own folder (make signoff-1ghz runs it
# alone). ECO 1's top, the released top with the ECO 1 bank merged
# (make eco1-signoff-fisher_dir and the checks of flow/eco_top.mk), is
# superseded by ECO 2's and no longer runs here.
# Every step runs even when one before it fails, and the target fails at the
# end if any did.
# The top's sign-off reads the bank's run through its [[macro]] report. With
# SIGNOFF_FLAGS=--release both levels are run against the release bars.
.PHONY: signoff handoff
SIGNOFF_RUN ?= signoff
signoff:
	@failed=""; \
	run() { echo "signoff: $$*"; "$$@" || failed="$$failed\n  $$*"; }; \
	run $(MAKE) --no-print-directory signoff-dir_bank; \
	run $(MAKE) --no-print-directory eqcheck-dir_bank-final; \
	run $(MAKE) --no-print-directory final-fisher_dir; \
	run signoff run signoff/fisher_dir.toml --out $(BUILD)/top/signoff-top -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); \
	run $(MAKE) --no-print-directory eqcheck-fisher_dir; \
	run $(MAKE) --no-print-directory eqcheck-fisher_dir-cases; \
	run $(MAKE) --no-print-directory scan-en-hold-fisher_dir scan-en-hold-fisher_dir-case; \
	run $(MAKE) --no-print-directory flat-timing FLAT_TOP=$(BUILD)/top/signoff-top FLAT_BANK=$(BUILD)/flow/signoff-bank; \
	run $(MAKE) --no-print-directory check-targets FLAT_TOP=$(BUILD)/top/signoff-top FLAT_BANK=$(BUILD)/flow/signoff-bank; \
	run python3 scripts/check_floorplan.py dir_bank --def $(BANK)/place.def; \
	run python3 scripts/check_floorplan.py fisher_dir --def $(TOP)/place.def; \
	run python3 scripts/xcheck.py dir_bank --netlist $(BANK)/final.v; \
	run python3 scripts/scan_shift_check.py --top dir_bank --netlist $(BANK)/final.v --report dir_bank=$(BANK)/place.log \
	    --out $(BUILD)/xcheck/scan_dir_bank; \
	run python3 scripts/xcheck.py fisher_dir --netlist $(TOP)/final.v --netlist $(BANK)/final.v; \
	run python3 scripts/scan_shift_check.py --top fisher_dir --netlist $(TOP)/final.v --netlist $(BANK)/final.v \
	    --report fisher_dir=$(TOP)/place.log --report dir_bank=$(BANK)/place.log --out $(BUILD)/xcheck/scan_fisher_dir; \
	run $(MAKE) --no-print-directory bench-ways; \
	run $(MAKE) --no-print-directory handoff-release; \
	run $(MAKE) --no-print-directory view-corners; \
	run $(MAKE) --no-print-directory integration-tables TABLES_TOP=$(BUILD)/top/signoff-top \
	    TABLES_BANK=$(BUILD)/flow/signoff-bank TABLES_FLAT=$(FLAT) TABLES_TOP_RUN=$(SIGNOFF_RUN) \
	    TABLES_BANK_RUN=$(SIGNOFF_RUN) TABLES_FLAT_RUN=$(SIGNOFF_RUN); \
	run $(MAKE) --no-print-directory eco1-source; \
	run $(MAKE) --no-print-directory eco1-signoff-dir_bank; \
	run $(MAKE) --no-print-directory eco1-eqcheck-dir_bank; \
	run $(MAKE) --no-print-directory eco1-stage-cases; \
	run $(MAKE) --no-print-directory eco1-compare-views-dir_bank; \
	run python3 scripts/xcheck.py dir_bank --netlist $(ECO1_BANK)/final.v --out $(ECO1_XCHECK)/dir_bank_gates; \
	run python3 scripts/scan_shift_check.py --top dir_bank --netlist $(ECO1_BANK)/final.v --report dir_bank=$(BANK)/place.log \
	    --out $(ECO1_XCHECK)/scan_dir_bank; \
	run $(MAKE) --no-print-directory handoff-eco1; \
	run $(MAKE) --no-print-directory view-corners-eco1; \
	run $(MAKE) --no-print-directory signoff-eco2 SIGNOFF_RUN=$(SIGNOFF_RUN); \
	run $(MAKE) --no-print-directory signoff-1ghz SIGNOFF_RUN=$(SIGNOFF_RUN); \
	if [ -n "$$failed" ]; then printf "signoff: failed:$$failed\n"; exit 1; fi; echo "signoff: every step passed"

# Constraints of the top on its synthesized netlist, for CI
# CI places no bank, so synthesis and the early run take the bank's outline
# views, with the same port budgets in a view for each corner and a 10%
# derate on the banks in the SDC.
.PHONY: early-synth-fisher_dir
OUTLINE := $(BUILD)/ci/outline
early-synth-fisher_dir: queue-abstract
	@mkdir -p $(OUTLINE)
	tclsh scripts/bank_outline_views.tcl $(OUTLINE)/bank_outline
	$(MAKE) --no-print-directory BUILD=$(OUTLINE) BANK_VIEWS=$(OUTLINE)/bank_outline synth-fisher_dir
	signoff run signoff/fisher_dir.toml --early $(OUTLINE)/fisher_dir/synth.v -D bank_views=$(OUTLINE)/bank_outline \
	    -D bank_outline_views=1 --out $(OUTLINE)/signoff-early
