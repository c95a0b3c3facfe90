# ECO 1 of the routed bank

# The ECO's stages run the release's recipes with BUILD set to the ECO's
# folder and the bank's design description set to the patched copy. Both are
# private, so that the released bank, a prerequisite here, is never built into
# the ECO's folder.
ECO1_BANK := $(ECO1)/dir_bank
ECO1_DESIGN := $(ECO1_SOURCE)/designs/dir_bank.json

.PHONY: eco1-synth-dir_bank eco1-dir_bank eco1-views-dir_bank eco1-eqcheck-dir_bank eco1-compare-views-dir_bank \
        compare-views-cases eco1-stage-cases eco1-stage-case-start eco1-stage-case-run

# Synthesis of the patched bank
eco1-synth-dir_bank: $(ECO1_BANK)/synth.v

$(ECO1_BANK)/synth.inputs $(ECO1_BANK)/synth.v: private BUILD := $(ECO1)
$(ECO1_BANK)/synth.inputs $(ECO1_BANK)/synth.v: private DESIGN_dir_bank := $(ECO1_DESIGN)

$(ECO1_BANK)/synth.inputs: $(ECO1)/source.done FORCE
	$(call update_stamp,$@,$(ECO1_DESIGN) $(call design_files,dir_bank) $(SDC_dir_bank) $(SYNTH_SCRIPT) \
	    flow/common/platform.tcl tools/tools.mk,$(VTS) $(MACROS_dir_bank) $(THREADS))

$(ECO1_BANK)/synth.v: $(ECO1_BANK)/synth.inputs
	$(call run_synth,dir_bank)

# ECO stage on the routed released bank
eco1-dir_bank: $(ECO1_BANK)/final.gds

$(ECO1_BANK)/eco.inputs: $(BANK)/final.def FORCE
	$(call update_stamp,$@,$(BANK)/final.odb $(BANK)/final.spef flow/dir_bank/eco.tcl $(BANK_FLOW),$(VTS) \
	    $(MACROS_dir_bank) $(THREADS))

$(ECO1_BANK)/final.def: private BUILD := $(ECO1)
$(ECO1_BANK)/final.def: private export ECO_START := $(BANK)/final.odb
$(ECO1_BANK)/final.def: private export ECO_START_SPEF := $(BANK)/final.spef
$(ECO1_BANK)/final.def: $(ECO1_BANK)/eco.inputs
	$(call run_pnr,dir_bank,eco)
	@grep -E '^eco: (start|end|no router|router|antennas|[0-9]+ )' $(ECO1_BANK)/eco.log

# Show that the ECO stage stops on start databases that it was not written for
# Each case is a copy of the routed release bank with one change
# (flow/dir_bank/eco_cases.tcl), and the ECO stage must fail on it with the
# message given here.
ECO1_CASES := $(ECO1)/cases
ECO1_STAGE_CASES := missing_register seven_ways shared_cone clock_net two_update_active no_fill open_pin blocked_pin
eco1_case_message.missing_register := eco: no instance stage2_write$$_DFF_P_
eco1_case_message.seven_ways := eco: the write-back OR is built for eight ways
eco1_case_message.shared_cone := reaches ^g_way\[0\].u_way_ram.u_macro/(we_in|ce_in|wd_in
eco1_case_message.clock_net := eco: the router changed the wiring of 1 clock nets
eco1_case_message.two_update_active := eco: 2 nets carry update_active
eco1_case_message.no_fill := eco: no free sites for eco1_
eco1_case_message.open_pin := eco: stage2_valid$$_SDFF_PP0_/QN is not connected
eco1_case_message.blocked_pin := eco: the routed ECO has router markers, see eco_drc.rpt

eco1-stage-case-start: private BUILD = $(ECO1_CASES)/$(CASE)
eco1-stage-case-start: private export ECO_CASE = $(CASE)
eco1-stage-case-start: private export ECO_CASE_SOURCE = $(BANK)/final.odb
eco1-stage-case-start:
	$(call run_pnr,dir_bank,eco_cases)

eco1-stage-case-run: private BUILD = $(ECO1_CASES)/$(CASE)
eco1-stage-case-run: private export ECO_START = $(ECO1_CASES)/$(CASE)/dir_bank/start.odb
eco1-stage-case-run: private export ECO_START_SPEF = $(BANK)/final.spef
eco1-stage-case-run:
	$(call run_pnr,dir_bank,eco)

eco1-stage-cases: $(BANK)/final.odb $(BANK)/final.spef
	@for case in $(ECO1_STAGE_CASES); do \
	    rm -rf $(ECO1_CASES)/$$case; mkdir -p $(ECO1_CASES)/$$case; \
	    $(MAKE) --no-print-directory eco1-stage-case-start CASE=$$case > $(ECO1_CASES)/$$case/start.out 2>&1 || \
	        { cat $(ECO1_CASES)/$$case/start.out; echo "eco1-stage-cases: $$case: the bad start was not written"; exit 1; }; \
	    if $(MAKE) --no-print-directory eco1-stage-case-run CASE=$$case > $(ECO1_CASES)/$$case/run.out 2>&1; then \
	        echo "eco1-stage-cases: $$case: the ECO stage passed on a bad start"; exit 1; fi; \
	done
	@$(foreach case,$(ECO1_STAGE_CASES),grep -qF '$(eco1_case_message.$(case))' $(ECO1_CASES)/$(case)/dir_bank/eco.log || \
	    { echo "eco1-stage-cases: $(case) failed without its message"; exit 1; };)
	@echo "eco1-stage-cases: the ECO stage stopped on each of $(words $(ECO1_STAGE_CASES)) bad starts with its message"

# Stream the ECO bank as the release's final stage does
$(ECO1_BANK)/final.gds: $(ECO1_BANK)/final.def scripts/merge_gds.py
	python3 scripts/merge_gds.py --def $< --top dir_bank --tech $(call kit_value,klayout_tech) \
	    $(addprefix --lef ,$(call kit_lefs,dir_bank)) $(addprefix --gds ,$(call kit_cell_gds)) \
	    --allow-empty 'fakeram.*' --out $@ > $(ECO1_BANK)/final_gds.log \
	    || { cat $(ECO1_BANK)/final_gds.log; exit 1; }
	@tail -3 $(ECO1_BANK)/final_gds.log

# Views of the ECO bank, one session a corner, by the release's scripts
eco1-views-dir_bank: $(ECO1_BANK)/views/dir_bank_ss.lib

$(ECO1_BANK)/views.inputs: $(ECO1_BANK)/final.def FORCE
	$(call update_stamp,$@,$(ECO1_BANK)/final.def flow/dir_bank/views.tcl flow/dir_bank/modes.tcl \
	    constraints/dir_bank_shift.sdc scripts/bank_supply_pins.py $(BANK_FLOW),$(VTS) $(MACROS_dir_bank) $(THREADS))

$(ECO1_BANK)/views/dir_bank_ss.lib: private BUILD := $(ECO1)
$(ECO1_BANK)/views/dir_bank_ss.lib: $(ECO1_BANK)/views.inputs
	$(call run_pnr,dir_bank,views,FF)
	$(call run_pnr,dir_bank,views,TT)
	$(call run_pnr,dir_bank,views,SS)
	python3 scripts/bank_supply_pins.py --lef $(ECO1_BANK)/views/dir_bank.lef
	$(call run_pnr,dir_bank,modes,,func)
	$(call run_pnr,dir_bank,modes,,shift)

# Equivalence of the ECO netlist, scan taken off, with the patched RTL
eco1-eqcheck-dir_bank: private BUILD := $(ECO1)
eco1-eqcheck-dir_bank: private DESIGN_dir_bank := $(ECO1_DESIGN)
eco1-eqcheck-dir_bank: $(ECO1_BANK)/final.def $(ECO1_BANK)/synth.v
	$(call run_eqcheck,dir_bank,final)

# ECO bank views against the release's
eco1-compare-views-dir_bank: $(ECO1_BANK)/views/dir_bank_ss.lib $(BANK)/views/dir_bank_ss.lib
	python3 scripts/compare_views.py --reference $(BANK)/views --candidate $(ECO1_BANK)/views

# Show that the comparison rejects a view with one arc changed
VIEWS_CASE := tests/cases/views_one_arc
compare-views-cases:
	@mkdir -p $(ECO1_BANK)
	@if python3 scripts/compare_views.py --reference $(VIEWS_CASE)/reference.lib --candidate $(VIEWS_CASE)/changed.lib \
	    > $(ECO1_BANK)/compare_views_case.log 2>&1; then cat $(ECO1_BANK)/compare_views_case.log; \
	    echo "compare-views-cases: the changed view passed"; exit 1; fi
	@if [ "$$(grep -c '^FAIL ' $(ECO1_BANK)/compare_views_case.log)" -ne 1 ] || \
	    ! grep -q '^FAIL file: op_valid hold (hold_rising, clk) rise_constraint differs by 3.00 ps' $(ECO1_BANK)/compare_views_case.log; then \
	    cat $(ECO1_BANK)/compare_views_case.log; echo "compare-views-cases: not the one failure expected"; exit 1; fi
	@python3 scripts/compare_views.py --reference $(VIEWS_CASE)/reference.lib --candidate $(VIEWS_CASE)/reference.lib \
	    > $(ECO1_BANK)/compare_views_same.log 2>&1 || { cat $(ECO1_BANK)/compare_views_same.log; \
	    echo "compare-views-cases: the reference failed against itself"; exit 1; }
	@echo "compare-views-cases: the changed arc fails and the reference passes against itself"
