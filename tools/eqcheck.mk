# Equivalence check commands and options
# Kept apart from tools.mk, which the layout stages count among their inputs,
# so that a change here reruns no layout stage.

EQCHECK_JOB := tools/eqcheck_job.yaml

# Prove a layout netlist equal to the RTL: $(call run_eqcheck,BLOCK,STAGE[,FOLDER])
# The level's clocks are CLOCKS_BLOCK; with several, the checker's guard
# against pulses on clocks and resets is off.
# The reference leaves out the scan outputs, and scan_en is held at 0. The
# level's black boxes (the bank and the sensor at the top) are compared at
# their pins; their port lists are added to the copied synthesis stages,
# which guide the search only. FOLDER (eqcheck by default) lets a bad case
# run beside the real check.
# The checker refuses paths through links and inputs in its working folder,
# so it runs in the real folder of build/BLOCK/FOLDER with its inputs one
# level below.
eqcheck_dir = $(BUILD)/$(1)/$(if $(3),$(3),eqcheck)
define run_eqcheck
	@echo "eqcheck: $(1) $(2) against the RTL"
	@rm -rf $(call eqcheck_dir,$(1),$(2),$(3))
	@mkdir -p $(call eqcheck_dir,$(1),$(2),$(3))/ref $(call eqcheck_dir,$(1),$(2),$(3))/net
	@$(SYNTH) ref --top $(1) $(addprefix --lib ,$(call kit_libs,$(1))) $(addprefix --blackbox ,$(BLACKBOXES_$(1))) \
	    --remove-port scan_out -o $(call eqcheck_dir,$(1),$(2),$(3))/ref/ref.v \
	    --findings $(call eqcheck_dir,$(1),$(2),$(3))/ref/findings.txt \
	    $(call design_files,$(1)) > $(call eqcheck_dir,$(1),$(2),$(3))/ref.log 2>&1 \
	    || { tail -5 $(call eqcheck_dir,$(1),$(2),$(3))/ref.log; exit 1; }
	@cp $(BUILD)/$(1)/$(2)_noscan.v $(call eqcheck_dir,$(1),$(2),$(3))/net/net.v
	@cp -r $(BUILD)/$(1)/synth_stages $(call eqcheck_dir,$(1),$(2),$(3))/stages
	@if [ -n '$(BLACKBOXES_$(1))' ]; then for stage in $(call eqcheck_dir,$(1),$(2),$(3))/stages/*.v; do \
	    cat $(call eqcheck_dir,$(1),$(2),$(3))/ref/ref.v.boxes >> $$stage || exit 1; done; fi
	@sed -e 's|@TOP@|$(1)|g' \
	    -e "s|@LIBS@|$(subst $(space),$(comma) ,$(foreach lib,$(call kit_libs,$(1)),'$(lib)'))|" \
	    -e 's|@IGNORED@|$(patsubst %VT,TAPCELL_ASAP7_75t_%,$(firstword $(VTS)))|' \
	    -e "s|@CLOCKS@|$(subst $(space),$(comma) ,$(foreach clock,$(CLOCKS_$(1)),'$(clock)'))|" \
	    -e 's|@THREADS@|$(THREADS)|' \
	    $(if $(word 2,$(CLOCKS_$(1))),,-e '/^control_rule:/d') \
	    $(EQCHECK_JOB) > $(call eqcheck_dir,$(1),$(2),$(3))/job.yaml
	@cd $$(realpath $(call eqcheck_dir,$(1),$(2),$(3))) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 \
	    || { tail -5 $$(realpath $(call eqcheck_dir,$(1),$(2),$(3)))/eqcheck.log; exit 1; }
	@grep -o 'Verdict: [A-Z-]* (exit [0-9])' $(call eqcheck_dir,$(1),$(2),$(3))/eqcheck.log
endef
