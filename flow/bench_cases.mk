# Testbench runs on the release's sources and on patched copies

# Each case of a folder's cases.txt runs the release's rtl/ and tb/, or a copy
# of them with the case's patch, and must pass or end in BENCH FAIL with the
# case's message. A patch named with a folder is taken from the checkout's
# root, any other from the cases' folder.
# $(call run_bench_cases,NAME,OUT,CASES)
define run_bench_cases
	@rm -rf $(2)
	@mkdir -p $(2)
	@test -n "$(FLOW_HOME)" || { echo "$(1): FLOW_HOME is not set, so the kit's cell models are missing"; exit 1; }
	@sed -e '/^#/d' -e '/^ *$$/d' -e 's/ *| */|/g' -e 's/ *$$//' $(3)/cases.txt > $(2)/cases.txt
	@failed=""; \
	while IFS='|' read -r name patch plusargs message; do \
	    copy=$$(echo $${patch%.patch} | tr / _); dir=$(2)/$${copy:-release}; \
	    case "$$patch" in */*) patch_file=$$patch ;; *) patch_file=$(3)/$$patch ;; esac; \
	    if [ ! -d $$dir ]; then \
	        mkdir -p $$dir && cp -r rtl tb $$dir || exit 1; \
	        if [ -n "$$patch" ]; then \
	            patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $$dir < $$patch_file || \
	                { echo "$(1): $$patch no longer applies"; exit 1; }; \
	        fi; \
	        { echo "-v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"; \
	          printf "$$dir/%s\n" $(filter-out rtl/thermal_droop_sensor.sv,$(call design_files,fisher_dir)) \
	            tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv tb/models/fakeregfile_128x64.sv \
	            tb/models/sensor_model_pkg.sv tb/models/thermal_droop_sensor_model.sv \
	            tb/ref_model_pkg.sv tb/fisher_dir_tb.sv; } > $$dir/sim.f; \
	    fi; \
	    log=$(2)/$$name.log; status=0; \
	    $(call run_bench_once,$$dir,$$log,$$plusargs) || status=$$?; \
	    last=$$(tail -n 1 $$log); \
	    if [ $$status -ne 0 ]; then \
	        echo "$(1): $$name: the simulator exited $$status"; tail -n 3 $$log.err; failed="$$failed $$name"; \
	    elif [ -z "$$message" ]; then \
	        if [ "$$last" = "BENCH PASS" ]; then echo "$(1): $$name: $$plusargs passes"; \
	        else echo "$(1): $$name: $$plusargs fails, expected to pass"; grep -m 3 '^ERROR' $$log; \
	            failed="$$failed $$name"; fi; \
	    elif [ "$${last%% *}" = BENCH ] && [ "$$last" != "BENCH PASS" ] && grep '^ERROR ' $$log | grep -m 1 -F "$$message"; then \
	        echo "$(1): $$name: $$plusargs fails as expected"; \
	    else \
	        echo "$(1): $$name: $$plusargs does not fail with '$$message'"; tail -n 3 $$log; \
	        failed="$$failed $$name"; \
	    fi; \
	done < $(2)/cases.txt; \
	if [ -n "$$failed" ]; then echo "$(1): wrong outcome in$$failed"; exit 1; fi; \
	echo "$(1): every case passed or failed as listed"
endef

# The bench's checks at the grade's period, on bad copies
.PHONY: bench-period-cases eco2-bench-cases
bench-period-cases:
	$(call run_bench_cases,bench-period-cases,$(BUILD)/bench-period,tests/cases/bench_period)

# The completion-bound test, failing on the release's sources and passing with ECO 2's mend
eco2-bench-cases:
	$(call run_bench_cases,eco2-bench-cases,$(BUILD)/eco2-bench-cases,tests/cases/completion_bound)

# The request rate with the banks in turn, in groups of four and at random
.PHONY: bank-spread
bank-spread:
	$(call run_bench_cases,bank-spread,$(BUILD)/bank-spread,tests/cases/bank_spread)
	@grep -h '^FIGURE spread_\|worst kilocycle' $(BUILD)/bank-spread/*.log
