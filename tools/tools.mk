# Tool commands and options

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQCHECK := eqcheck

SYNTH_SCRIPT := tools/synth.tcl
# A speed grade's own synthesis settings, read by tools/synth.tcl
SYNTH_GRADE_SCRIPT = $(if $(GRADE),tools/synth_$(GRADE).tcl)

# Run synthesis of one level: $(call run_synth,BLOCK)
# The settings reach tools/synth.tcl through the environment.
define run_synth
	@echo "synthesis: $(1)"
	@mkdir -p $(BUILD)/$(1)
	@env THREADS=$(THREADS) \
	    SYNTH_VTS='$(VTS)' \
	    SYNTH_MACROS='$(MACROS_$(1))' \
	    SYNTH_BLOCK_LIBS='$(BLOCK_LIBS_$(1))' \
	    SYNTH_INCLUDES='$(call design_includes,$(1))' \
	    SYNTH_BLACKBOXES='$(BLACKBOXES_$(1))' \
	    SYNTH_PARAMETERS='$(PARAMETERS_$(1))' \
	    SYNTH_FILES='$(call design_files,$(1))' \
	    SYNTH_SDC='$(SDC_$(1))' \
	    SYNTH_GRADE='$(GRADE)' \
	    $(SYNTH) --run-record $(BUILD)/$(1)/synth_record.json \
	    $(SYNTH_SCRIPT) $(1) $(BUILD)/$(1) > $(BUILD)/$(1)/synth.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(BUILD)/$(1)/synth_results.rpt
endef

# Warnings of a constraint that matches nothing
PNR_UNMATCHED := \[WARNING STA-[0-9]+\] .*(not found|does nothing)

# Run one layout script: $(call run_pnr,BLOCK,STAGE[,CORNER[,MODE]])
# Stage scripts read BLOCK, BUILD_DIR, CORNER and MODE from the environment.
run_pnr_log = $(BUILD)/$(1)/$(2)$(if $(3),_$(3))$(if $(4),_$(4)).log
define run_pnr
	@echo "layout: $(1) $(2) $(3) $(4)"
	@mkdir -p $(BUILD)/$(1)
	@env BLOCK=$(1) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) VTS='$(VTS)' MACROS='$(MACROS_$(1))' CORNER='$(3)' \
	    MODE='$(4)' $(PNR) -no_init -no_splash -exit -threads $(THREADS) \
	    -log $(call run_pnr_log,$(1),$(2),$(3),$(4)) flow/$(1)/$(2).tcl > /dev/null 2>&1 \
	    || { tail -30 $(call run_pnr_log,$(1),$(2),$(3),$(4)); exit 1; }
	@if grep -E '$(PNR_UNMATCHED)' $(call run_pnr_log,$(1),$(2),$(3),$(4)); then \
	    echo "$(2): a constraint matches nothing"; rm -f $(BUILD)/$(1)/$(2).def; exit 1; fi
	@grep -A8 '^$(2):$$' $(call run_pnr_log,$(1),$(2),$(3),$(4)) || true
endef

# Tool versions for the run records
tool_versions:
	@$(SYNTH) --version
	@$(PNR) --version
	@$(SIM) --version
	@$(EQCHECK) --version

.PHONY: tool_versions

# Run a layout-tool script outside the stage flow: $(call run_pnr_script,LOG,SCRIPT,VARIABLES)
define run_pnr_script
	@mkdir -p $(dir $(1))
	@env THREADS=$(THREADS) VTS='$(VTS)' $(3) \
	    $(PNR) -no_init -no_splash -exit -threads $(THREADS) -log $(1) $(2) > /dev/null 2>&1 \
	    || { tail -30 $(1); exit 1; }
endef

# Run the slice testbench at one number of ways: $(call run_bench_ways,WAYS)
# Reads sources.txt and libraries.txt from $(BUILD)/ways/WAYS and the runs from
# $(BUILD)/ways/runs.txt, one "name|plusargs" a line. WAYS goes to the second top,
# tb/bank_ways.sv, which sets the banks. A run passes only when the simulator exits
# 0 and the bench's last line is BENCH PASS, so a run that cannot start fails.
define run_bench_ways
dir=$(BUILD)/ways/$(1); passed=0; failed=0; \
{ sed 's/^/-v /' $$dir/libraries.txt; cat $$dir/sources.txt; } > $$dir/sim.f || exit 1; \
while IFS='|' read -r name args; do \
    log=$$dir/$$name.log; started=$$(date +%s); status=0; \
    timeout 300 $(SIM) sim -f $$dir/sim.f --top fisher_dir_tb --top bank_ways -G WAYS=$(1) \
        --timescale 1ns/1ps --threads 4 --build-threads 4 --cache $$dir/cache $$args \
        < /dev/null > $$log 2> $$dir/$$name.err || status=$$?; \
    seconds=$$(( $$(date +%s) - started )); \
    if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log; then \
        passed=$$((passed + 1)); echo "ways $(1): $$name PASS in $$seconds s"; \
    else \
        failed=$$((failed + 1)); \
        echo "ways $(1): $$name FAIL in $$seconds s (exit $$status, $$(grep -c '^ERROR' $$log) errors, log $$log)"; \
        { grep -m 3 '^ERROR' $$log || tail -n 3 $$dir/$$name.err; } | sed "s/^/ways $(1):   /"; \
    fi; \
done < $(BUILD)/ways/runs.txt; \
echo "ways $(1): $$passed passed, $$failed failed"; \
[ $$failed -eq 0 ] && [ $$passed -gt 0 ]
endef

include tools/eqcheck.mk
