# Hand-off views of ECO 1

HANDOFF_ECO1 := $(HANDOFF_DIR)/eco1
HANDOFF_ECO1_BANK := $(HANDOFF_ECO1)/dir_bank
HANDOFF_ECO1_TOP := $(HANDOFF_ECO1)/fisher_dir
HANDOFF_ECO1_TRACE := $(HANDOFF_ECO1)/traced

ECO1_NOTE := --note 'ECO 1 view of the routed bank of release 1.0.1, which writes every corrected way back on every lookup' \
    --note 'ports, pins, LEF and clock tree as in release 1.0.1'
ECO1_TOP_NOTE := --note 'ECO 1 view of the top, the database of release 1.0.1 with the ECO 1 bank merged into its four copies'

.PHONY: handoff-eco1 handoff-eco1-dir_bank handoff-eco1-fisher_dir

# The ECO bank's folder, then the check of the ECO set
# The release's set (make handoff-release) does not run this, so that a
# release build never builds the ECO. ECO 1's top, superseded by ECO 2's,
# has its own target (handoff-eco1-fisher_dir) outside make handoff.
handoff-eco1: handoff-eco1-dir_bank
	python3 scripts/handoff_check.py --folder eco1/dir_bank $(HANDOFF_DIR)

# ECO bank set
# The LEF and SDC are the release's and are not written again. The chains are
# traced into the hand-off's own folder to leave the ECO's build as its stages
# wrote it.
handoff-eco1-dir_bank: $(ECO1_BANK)/views/dir_bank_ss.lib $(ECO1_BANK)/final.gds scripts/scan_chains.py
	@rm -rf $(HANDOFF_ECO1_BANK) $(HANDOFF_ECO1_TRACE)/dir_bank_scan.csv
	@mkdir -p $(HANDOFF_ECO1_BANK) $(HANDOFF_ECO1_TRACE)
	@$(STAMP) --title 'GDS of dir_bank after ECO 1, SRAM cells left empty' --source $(ECO1_BANK)/final.gds \
	    --out $(HANDOFF_ECO1_BANK)/dir_bank.gds
	@$(STAMP) --title 'final netlist of dir_bank after ECO 1 with its scan chains stitched' \
	    --source $(ECO1_BANK)/final.v $(ECO1_NOTE) --out $(HANDOFF_ECO1_BANK)/dir_bank.v
	python3 scripts/scan_chains.py --top dir_bank --netlist $(ECO1_BANK)/final.v --out $(HANDOFF_ECO1_TRACE)/dir_bank_scan.csv
	@$(STAMP) --title 'scan chains of dir_bank after ECO 1, traced from its final netlist' \
	    --source $(HANDOFF_ECO1_TRACE)/dir_bank_scan.csv --also $(ECO1_BANK)/final.v $(ECO1_NOTE) \
	    --out $(HANDOFF_ECO1_BANK)/dir_bank_scan.csv
	@for corner in $(HANDOFF_CORNERS); do \
	    name=$$(echo $$corner | tr a-z A-Z); \
	    $(STAMP) --title "Liberty of dir_bank after ECO 1 at $$name" --source $(ECO1_BANK)/views/dir_bank_$$corner.lib \
	        --also $(ECO1_BANK)/final.def --also constraints/dir_bank_func.sdc $(ECO1_NOTE) \
	        --note "written in a session of its own with the $$name libraries alone, from the functional SDC without its driving-cell lines" \
	        $(SRAM_NOTE) --out $(HANDOFF_ECO1_BANK)/dir_bank_$$corner.lib || exit 1; \
	    $(STAMP) --title "parasitics of dir_bank after ECO 1 at $$name, extracted from the routed database" \
	        --source $(ECO1_BANK)/views/dir_bank_$$corner.spef --also $(ECO1_BANK)/final.def $(ECO1_NOTE) $(RC_NOTE) \
	        --out $(HANDOFF_ECO1_BANK)/dir_bank_$$corner.spef || exit 1; \
	done
	@$(MANIFEST) --title 'dir_bank views after ECO 1' $(ECO1_NOTE) $(HANDOFF_ECO1_BANK)
	python3 scripts/handoff_check.py --folder eco1/dir_bank $(HANDOFF_DIR)

# ECO top set, the merged GDS alone
handoff-eco1-fisher_dir: $(ECO1_TOP)/final.gds
	@rm -rf $(HANDOFF_ECO1_TOP)
	@mkdir -p $(HANDOFF_ECO1_TOP)
	@$(STAMP) --title 'GDS of fisher_dir with the four ECO 1 dir_bank copies merged, SRAM and sensor cells left empty' \
	    --source $(ECO1_TOP)/final.gds --out $(HANDOFF_ECO1_TOP)/fisher_dir.gds
	@$(MANIFEST) --title 'fisher_dir views after ECO 1' $(ECO1_TOP_NOTE) $(HANDOFF_ECO1_TOP)
	python3 scripts/handoff_check.py --folder eco1/fisher_dir $(HANDOFF_DIR)
