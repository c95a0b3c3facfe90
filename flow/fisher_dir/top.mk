# Fisher-DIR top layout stages

TOP := $(BUILD)/fisher_dir

# Bank views: the placed bank's, or those of its planned outline
# (make bank-outline-views, then BANK_VIEWS=$(BUILD)/bank_outline).
BANK_VIEWS ?= $(BUILD)/dir_bank/views
export BANK_VIEWS
# A grade's floorplan may keep the pins of the release's routed top
RELEASE_TOP_DEF ?=
export RELEASE_TOP_DEF
BANK_VIEW_FILES = $(BANK_VIEWS)/dir_bank.lef $(BANK_VIEWS)/dir_bank_ss.lib
BANK_CORNER_FILES = $(BANK_VIEWS)/dir_bank_ff.lib $(BANK_VIEWS)/dir_bank_ss.spef $(BANK_VIEWS)/dir_bank_ff.spef \
    $(dir $(BANK_VIEWS))final.odb

SENSOR_VIEWS := views/thermal_droop_sensor.lef views/thermal_droop_sensor_ss.lib \
    views/thermal_droop_sensor_tt.lib views/thermal_droop_sensor_ff.lib

# The sensor has views and no netlist. Synthesis takes it and the bank as
# cells of their slow views.
BLACKBOXES_fisher_dir := $(sort $(BLACKBOXES_fisher_dir) thermal_droop_sensor)
BLOCK_LIBS_fisher_dir := views/thermal_droop_sensor_ss.lib $(BANK_VIEWS)/dir_bank_ss.lib

TOP_FLOW := flow/fisher_dir/settings.tcl $(call grade_settings,fisher_dir) $(call spares_flow,fisher_dir) $(FLOW_COMMON) \
    tools/tools.mk $(SDC_fisher_dir) $(SENSOR_VIEWS)

.PHONY: floorplan-fisher_dir place-fisher_dir check-floorplan-fisher_dir test-check-floorplan-fisher_dir \
        early-fisher_dir bank-outline-views sensor-views clock-fisher_dir route-fisher_dir final-fisher_dir \
        handoff-fisher_dir image-fisher_dir power-sources-fisher_dir queue-abstract eqcheck-fisher_dir \
        eqcheck-fisher_dir-cases eqcheck-fisher_dir-case-run

# Views of the planned bank outline, for runs before the bank is placed
bank-outline-views:
	tclsh scripts/bank_outline_views.tcl $(BUILD)/bank_outline

# Sensor views, written by their generator
sensor-views:
	tclsh scripts/sensor_views.tcl

# Queue SRAM abstract with M4 obstructed up to the pin edge, read by every
# layout stage in place of the kit's
QUEUE_LEF := $(BUILD)/views/fakeregfile_128x64.lef
queue-abstract: $(QUEUE_LEF)

$(QUEUE_LEF): scripts/macro_abstract.py
	python3 scripts/macro_abstract.py --lef $(call kit_value,platform_lef_dir)/fakeregfile_128x64.lef --out $@

floorplan-fisher_dir: $(TOP)/floorplan.def

$(TOP)/floorplan.inputs: $(TOP)/synth.v $(QUEUE_LEF) FORCE
	@for view in $(BANK_VIEW_FILES); do \
	    test -f $$view || { echo "floorplan-fisher_dir: $$view is missing"; exit 1; }; done
	$(call update_stamp,$@,$(TOP)/synth.v $(QUEUE_LEF) $(BANK_VIEW_FILES) flow/fisher_dir/floorplan.tcl \
	    flow/fisher_dir/pdn.tcl $(RELEASE_TOP_DEF) $(TOP_FLOW),$(VTS) $(MACROS_fisher_dir) $(THREADS) $(BANK_VIEWS))

$(TOP)/floorplan.def: $(TOP)/floorplan.inputs
	$(call run_pnr,fisher_dir,floorplan)

place-fisher_dir: $(TOP)/place.def

$(TOP)/place.inputs: $(TOP)/floorplan.def FORCE
	$(call update_stamp,$@,$(TOP)/floorplan.def $(BANK_VIEW_FILES) flow/fisher_dir/place.tcl \
	    $(TOP_FLOW),$(VTS) $(MACROS_fisher_dir) $(THREADS) $(BANK_VIEWS))

$(TOP)/place.def: $(TOP)/place.inputs
	$(call run_pnr,fisher_dir,place)

# Clock arrival at the bank's port registers, one session a corner
$(TOP)/bank_latency.inputs: FORCE
	$(call update_stamp,$@,$(BANK_VIEW_FILES) $(BANK_CORNER_FILES) flow/fisher_dir/bank_latency.tcl \
	    $(TOP_FLOW),$(VTS) $(THREADS) $(BANK_VIEWS))

$(TOP)/bank_latency_ss.tcl: $(TOP)/bank_latency.inputs
	$(call run_pnr,fisher_dir,bank_latency,FF)
	$(call run_pnr,fisher_dir,bank_latency,SS)

clock-fisher_dir: $(TOP)/clock.def

$(TOP)/clock.inputs: $(TOP)/place.def $(TOP)/bank_latency_ss.tcl FORCE
	$(call update_stamp,$@,$(TOP)/place.def $(TOP)/bank_latency_ss.tcl $(TOP)/bank_latency_ff.tcl \
	    $(BANK_VIEW_FILES) $(BANK_VIEWS)/dir_bank_ff.lib flow/fisher_dir/clock.tcl flow/fisher_dir/checks.tcl \
	    $(TOP_FLOW),$(VTS) $(MACROS_fisher_dir) $(THREADS) $(BANK_VIEWS))

$(TOP)/clock.def: $(TOP)/clock.inputs
	$(call run_pnr,fisher_dir,clock)

route-fisher_dir: $(TOP)/route.def

$(TOP)/route.inputs: $(TOP)/clock.def FORCE
	$(call update_stamp,$@,$(TOP)/clock.def $(BANK_VIEW_FILES) $(BANK_VIEWS)/dir_bank_ff.lib \
	    flow/fisher_dir/route.tcl flow/fisher_dir/checks.tcl $(TOP_FLOW),$(VTS) $(MACROS_fisher_dir) $(THREADS) \
	    $(BANK_VIEWS))

$(TOP)/route.def: $(TOP)/route.inputs
	$(call run_pnr,fisher_dir,route)

# Final database, netlist and parasitics, then the GDS with the cells' and
# the bank's layouts
# The queue SRAMs have no layout in the kit and the sensor is a black box,
# so both stay empty cells.
BANK_GDS ?= $(dir $(BANK_VIEWS))final.gds
final-fisher_dir: $(TOP)/final.gds

$(TOP)/final.inputs: $(TOP)/route.def FORCE
	$(call update_stamp,$@,$(TOP)/route.def $(BANK_VIEW_FILES) $(BANK_VIEWS)/dir_bank_ff.lib \
	    flow/fisher_dir/final.tcl flow/fisher_dir/checks.tcl $(TOP_FLOW),$(VTS) $(MACROS_fisher_dir) $(THREADS) \
	    $(BANK_VIEWS))

$(TOP)/final.def: $(TOP)/final.inputs
	$(call run_pnr,fisher_dir,final)

# The bank's GDS is read as it stands and never rebuilt from here, since its
# own flow and sign-off own it. The LEF paths are absolute, because the DEF
# reader looks for relative ones beside the DEF.
$(TOP)/final.gds: $(TOP)/final.def scripts/merge_gds.py
	@test -f $(BANK_GDS) || { echo "final-fisher_dir: $(BANK_GDS) is missing"; exit 1; }
	python3 scripts/merge_gds.py --def $< --top fisher_dir --tech $(call kit_value,klayout_tech) \
	    $(addprefix --lef ,$(call kit_lefs,fisher_dir) $(abspath $(BANK_VIEWS)/dir_bank.lef views/thermal_droop_sensor.lef)) \
	    $(addprefix --gds ,$(call kit_cell_gds)) --block dir_bank=$(BANK_GDS) \
	    --allow-empty 'fakeram.*|fakeregfile.*|thermal_droop_sensor' --out $@ > $(TOP)/final_gds.log \
	    || { cat $(TOP)/final_gds.log; exit 1; }
	@tail -3 $(TOP)/final_gds.log

# Equivalence of the routed top with its RTL, scan outputs taken off and
# scan_en held at 0, the bank and the sensor compared at their pins
$(TOP)/final_noscan.v: $(TOP)/final.def flow/noscan.tcl
	$(call run_pnr_script,$(TOP)/noscan.log,flow/noscan.tcl,BUILD_DIR=$(TOP))
	@grep -A1 '^noscan:$$' $(TOP)/noscan.log

eqcheck-fisher_dir: $(TOP)/final_noscan.v
	$(call run_eqcheck,fisher_dir,final)

# Its bad case: the same netlist with two inputs of one bank copy swapped
# must be found not equivalent, with the checker's own verdict, so that a
# crash or no answer fails the case too.
EQCHECK_CASE := $(TOP)/eqcheck_case
eqcheck-fisher_dir-cases: $(TOP)/final_noscan.v scripts/netlist_swap_pins.py
	python3 scripts/netlist_swap_pins.py --netlist $(TOP)/final_noscan.v --instance u_bank0 --pins op_valid inj_arm \
	    --out $(TOP)/case_noscan.v
	@if $(MAKE) --no-print-directory eqcheck-fisher_dir-case-run > $(TOP)/eqcheck_case.log 2>&1; then \
	    echo "eqcheck-fisher_dir-cases: the swapped netlist passed"; exit 1; fi
	@grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(EQCHECK_CASE)/eqcheck.log \
	    || { echo "eqcheck-fisher_dir-cases: no verdict of not equivalent"; tail -5 $(TOP)/eqcheck_case.log; exit 1; }
	@echo "eqcheck-fisher_dir-cases: swapped bank inputs found not equivalent"

eqcheck-fisher_dir-case-run:
	$(call run_eqcheck,fisher_dir,case,eqcheck_case)

# Picture of the top for the documents
image-fisher_dir: $(TOP)/final.gds
	python3 scripts/layout_image.py --gds $< --top fisher_dir --out doc/images/fisher_dir$(if $(GRADE),_$(GRADE))$(if $(SPARES),_spares)$(IMAGE_SUFFIX).png

# Bump feed points for the IR analysis, from the routed grid
power-sources-fisher_dir: $(TOP)/final.def
	python3 scripts/power_sources.py --def $< --out signoff/fisher_dir_power.toml

# Floorplan targets of the placed top
check-floorplan-fisher_dir: $(TOP)/place.def
	python3 scripts/check_floorplan.py fisher_dir --def $(TOP)/place.def

# The check must fail on a floorplan with known faults
test-check-floorplan-fisher_dir:
	@echo "check_floorplan: expecting failures on tests/cases/floorplan_bad_top.def"
	@mkdir -p $(TOP)
	@BANK_VIEWS=tests/cases/floorplan_bad_top BANK_DEF= python3 scripts/check_floorplan.py fisher_dir \
	    --def tests/cases/floorplan_bad_top.def > $(TOP)/check_floorplan_bad.log; \
	    status=$$?; cat $(TOP)/check_floorplan_bad.log; \
	    test $$status -eq 1 || { echo "test-check-floorplan-fisher_dir: the check passed a bad floorplan"; exit 1; }
	@missing=0; for item in "aspect ratio" "bank orientation" "band height" "bank pins on top tracks" \
	    "spine width" "queues in the spine" "queue pin gap" "queue orientation" "queue pin edges face each other" \
	    "queue read data toward the band" "queues fixed" "queue pin clearance" "north gap" "bank M7 obstruction" \
	    "pins off the banks" "rows off the banks" "cells off the banks" "sensor near the centre" "sensor halo" \
	    "sensor routing keep-out" "region utilization" "spine slices hold cells" "spine stretch without cells" \
	    "units in their regions" "region groups" "pin sides"; do \
	    grep -q "^FAIL $$item:" $(TOP)/check_floorplan_bad.log \
	        || { echo "test-check-floorplan-fisher_dir: no failure of '$$item'"; missing=1; }; done; \
	    test $$missing -eq 0
	@echo "test-check-floorplan-fisher_dir: every planted fault was found"

# Constraints of the top at every mode and corner, before routing
early-fisher_dir: $(TOP)/place.def
	signoff run signoff/fisher_dir.toml --early $(TOP)/place.def --out $(TOP)/signoff-early

# Hold of scan_en into the APB-domain registers, at FF in shift
# The script times it on the routed top with the FF parasitics of the top's
# sign-off run, and fails when a pclk scan flop or clock gate that scan_en
# reaches has no timed hold path from it. Its case takes the pclk input
# delays of scan_en out of the shift constraints, and must fail.
# SCAN_EN_MODE and SCAN_EN_SDC time another mode's constraints the same way.
SCAN_EN_SIGNOFF ?= $(BUILD)/top/signoff-top
SCAN_EN_MODE ?= shift
SCAN_EN_SDC ?= $(SDC_DIR)/fisher_dir_$(SCAN_EN_MODE).sdc
SCAN_EN_NAME ?= scan_en_hold
.PHONY: scan-en-hold-fisher_dir scan-en-hold-fisher_dir-case
scan-en-hold-fisher_dir:
	$(call run_pnr_script,$(TOP)/$(SCAN_EN_NAME).log,flow/fisher_dir/scan_en_hold.tcl,BLOCK=fisher_dir \
	    BUILD_DIR=$(TOP) MACROS='$(MACROS_fisher_dir)' SCAN_EN_MODE=$(SCAN_EN_MODE) SCAN_EN_SDC=$(SCAN_EN_SDC) \
	    SCAN_EN_SPEF=$(SCAN_EN_SIGNOFF)/parasitics/FF.spef SCAN_EN_OUT=$(TOP)/$(SCAN_EN_NAME).rpt)
	@grep -A1 '^scan_en_hold:$$' $(TOP)/$(SCAN_EN_NAME).log | tail -1

scan-en-hold-fisher_dir-case:
	@mkdir -p $(TOP)
	@grep -v -e '-add_delay \[get_ports scan_en\]' $(SCAN_EN_SDC) > $(TOP)/scan_en_hold_case.sdc
	@test $$(( $$(wc -l < $(SCAN_EN_SDC)) - $$(wc -l < $(TOP)/scan_en_hold_case.sdc) )) -eq 2 \
	    || { echo "scan-en-hold-fisher_dir-case: the case did not take out the two pclk delays of scan_en"; exit 1; }
	@if $(MAKE) --no-print-directory scan-en-hold-fisher_dir SCAN_EN_SDC=$(TOP)/scan_en_hold_case.sdc \
	    SCAN_EN_NAME=scan_en_hold_case > /dev/null 2>&1; then \
	    echo "scan-en-hold-fisher_dir-case: the check passed without the pclk delays of scan_en"; exit 1; fi
	@grep -E 'pclk pins have no timed hold path from scan_en' $(TOP)/scan_en_hold_case.log \
	    || { tail -20 $(TOP)/scan_en_hold_case.log; echo "scan-en-hold-fisher_dir-case: failed for another reason"; exit 1; }
	@echo "scan-en-hold-fisher_dir-case: the check fails without the pclk delays of scan_en"
