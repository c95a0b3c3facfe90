# Fisher-DIR top layout stages

TOP := $(BUILD)/fisher_dir

# Bank views: the placed bank's, or those of its planned outline
# (make bank-outline-views, then BANK_VIEWS=$(BUILD)/bank_outline).
BANK_VIEWS ?= $(BUILD)/dir_bank/views
export BANK_VIEWS
BANK_VIEW_FILES = $(BANK_VIEWS)/dir_bank.lef $(BANK_VIEWS)/dir_bank_ss.lib

SENSOR_VIEWS := views/thermal_droop_sensor.lef views/thermal_droop_sensor_ss.lib \
    views/thermal_droop_sensor_tt.lib views/thermal_droop_sensor_ff.lib

# The sensor has views and no netlist. Synthesis takes it and the bank as
# cells of their slow views.
BLACKBOXES_fisher_dir := $(sort $(BLACKBOXES_fisher_dir) thermal_droop_sensor)
BLOCK_LIBS_fisher_dir := views/thermal_droop_sensor_ss.lib $(BANK_VIEWS)/dir_bank_ss.lib

TOP_FLOW := flow/fisher_dir/settings.tcl $(FLOW_COMMON) tools/tools.mk $(SDC_fisher_dir) $(SENSOR_VIEWS)

.PHONY: floorplan-fisher_dir place-fisher_dir check-floorplan-fisher_dir test-check-floorplan-fisher_dir \
        early-fisher_dir bank-outline-views sensor-views

# Views of the planned bank outline, for runs before the bank is placed
bank-outline-views:
	tclsh scripts/bank_outline_views.tcl $(BUILD)/bank_outline

# Sensor views, written by their generator
sensor-views:
	tclsh scripts/sensor_views.tcl

floorplan-fisher_dir: $(TOP)/floorplan.def

$(TOP)/floorplan.inputs: $(TOP)/synth.v FORCE
	@for view in $(BANK_VIEW_FILES); do \
	    test -f $$view || { echo "floorplan-fisher_dir: $$view is missing"; exit 1; }; done
	$(call update_stamp,$@,$(TOP)/synth.v $(BANK_VIEW_FILES) flow/fisher_dir/floorplan.tcl flow/fisher_dir/pdn.tcl \
	    $(TOP_FLOW),$(VTS) $(MACROS_fisher_dir) $(THREADS) $(BANK_VIEWS))

$(TOP)/floorplan.def: $(TOP)/floorplan.inputs
	$(call run_pnr,fisher_dir,floorplan)

place-fisher_dir: $(TOP)/place.def

$(TOP)/place.inputs: $(TOP)/floorplan.def FORCE
	$(call update_stamp,$@,$(TOP)/floorplan.def $(BANK_VIEW_FILES) flow/fisher_dir/place.tcl \
	    $(TOP_FLOW),$(VTS) $(MACROS_fisher_dir) $(THREADS) $(BANK_VIEWS))

$(TOP)/place.def: $(TOP)/place.inputs
	$(call run_pnr,fisher_dir,place)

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
	@for item in "aspect ratio" "bank orientation" "bank pins on top tracks" "sensor near the centre" \
	    "sensor halo" "pin sides"; do \
	    grep -q "^FAIL $$item" $(TOP)/check_floorplan_bad.log \
	        || { echo "test-check-floorplan-fisher_dir: no failure of '$$item'"; exit 1; }; done
	@echo "test-check-floorplan-fisher_dir: every planted fault was found"

# Constraints of the top at every mode and corner, before routing
early-fisher_dir: $(TOP)/place.def
	signoff run signoff/fisher_dir.toml --early $(TOP)/place.def --out $(TOP)/signoff-early
