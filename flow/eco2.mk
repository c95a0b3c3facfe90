# ECO 2 at 800 MHz

# ECO 2 changes the transaction table, which stands in the top. The top is
# laid out again from synthesis in a folder of its own around the ECO 1 bank,
# with the release's constraints, grid and bumps and the pins and outline of
# the release's routed top, so that it drops into the same place. make
# eco2-TARGET runs any layout target of this Makefile there, such as
# eco2-place-fisher_dir.
ECO2_VARIABLES := BUILD=$(ECO2) DESIGN_fisher_dir=$(ECO2_SOURCE)/design.json BANK_VIEWS=$(ECO1_BANK)/views \
    RELEASE_TOP_DEF=$(TOP)/final.def HANDOFF_TOP_BANK=$(ECO1_BANK)
ECO2_TOP := $(ECO2)/fisher_dir
ECO2_SIGNOFF_TOP := $(ECO2)/signoff-top
ECO2_FLAT := $(ECO2)/targets/flat
ECO2_XCHECK := $(ECO2)/xcheck

.PHONY: signoff-eco2 eco2-signoff-fisher_dir eco2-flat-timing eco2-check-targets eco2-check-bumps eco2-eqcheck \
        handoff-eco2 eco2-view-corners eco2-image eco2-bench-cases eco2-scan-en-hold

eco2-%: $(ECO2)/source.done $(ECO1_BANK)/views/dir_bank_ss.lib $(TOP)/final.def FORCE
	@$(MAKE) --no-print-directory $(ECO2_VARIABLES) $*

# Sign-off of the top, which reads the ECO 1 bank's run through its [[macro]] report
eco2-signoff-fisher_dir: $(ECO2)/source.done $(ECO1_BANK)/views/dir_bank_ss.lib $(TOP)/final.def
	@$(MAKE) --no-print-directory $(ECO2_VARIABLES) final-fisher_dir
	signoff run signoff/fisher_dir_eco2.toml --out $(ECO2_SIGNOFF_TOP) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Flat timing over the four bank copies and the own targets
eco2-flat-timing:
	$(MAKE) --no-print-directory flat-timing FLAT=$(ECO2_FLAT) FLAT_TOP=$(ECO2_SIGNOFF_TOP) FLAT_BANK=$(ECO1_SIGNOFF_BANK)

eco2-check-targets:
	python3 scripts/check_targets.py --top $(ECO2_SIGNOFF_TOP) --bank $(ECO1_SIGNOFF_BANK) --flat $(ECO2_FLAT) \
	    --config signoff/fisher_dir_eco2.toml --limits signoff/fisher_dir.limits.toml

# The supply bumps, their M9 straps and feed points are the release's
eco2-check-bumps:
	python3 scripts/check_bumps.py --reference $(TOP)/final.def --candidate $(ECO2_TOP)/final.def

# Equivalence of the routed top with ECO 2's RTL, scan taken off, the bank
# and the sensor as boxes, with its bad case
eco2-eqcheck: $(ECO2)/source.done $(ECO1_BANK)/views/dir_bank_ss.lib $(TOP)/final.def
	@$(MAKE) --no-print-directory $(ECO2_VARIABLES) eqcheck-fisher_dir eqcheck-fisher_dir-cases

# Hold of scan_en into the APB-domain registers, and its failing case
eco2-scan-en-hold: $(ECO2)/source.done $(ECO1_BANK)/views/dir_bank_ss.lib $(TOP)/final.def
	@$(MAKE) --no-print-directory $(ECO2_VARIABLES) SCAN_EN_SIGNOFF=$(ECO2_SIGNOFF_TOP) scan-en-hold-fisher_dir \
	    scan-en-hold-fisher_dir-case

# The top's views beside the others, in the hand-off's folder eco2
handoff-eco2: $(ECO2)/source.done $(ECO1_BANK)/views/dir_bank_ss.lib $(TOP)/final.def
	@$(MAKE) --no-print-directory $(ECO2_VARIABLES) HANDOFF_DIR=$(BUILD)/handoff/eco2 \
	    HANDOFF_NOTES="--note 'view of ECO 2: the top laid out again around the ECO 1 bank, taking finished transactions in turn'" \
	    handoff-fisher_dir
	python3 scripts/handoff_check.py --folder fisher_dir $(BUILD)/handoff/eco2

eco2-view-corners:
	$(call view_corners,$(ECO2_TOP)/views/fisher_dir)

# Picture of the routed top for the documents
eco2-image: $(ECO2)/source.done $(ECO1_BANK)/views/dir_bank_ss.lib $(TOP)/final.def
	@$(MAKE) --no-print-directory $(ECO2_VARIABLES) IMAGE_SUFFIX=_eco2 image-fisher_dir

# ECO 2 from synthesis to sign-off, then the own checks and hand-off views
# Every step runs even when one before it fails, and the target fails at the
# end if any did.
signoff-eco2:
	@failed=""; \
	run() { echo "signoff-eco2: $$*"; "$$@" || failed="$$failed\n  $$*"; }; \
	run $(MAKE) --no-print-directory eco2-source; \
	run $(MAKE) --no-print-directory eco2-bench-cases; \
	run $(MAKE) --no-print-directory eco2-signoff-fisher_dir; \
	run $(MAKE) --no-print-directory eco2-scan-en-hold; \
	run $(MAKE) --no-print-directory eco2-flat-timing; \
	run $(MAKE) --no-print-directory eco2-check-targets; \
	run $(MAKE) --no-print-directory eco2-check-bumps; \
	run $(MAKE) --no-print-directory eco2-eqcheck; \
	run env BANK_VIEWS=$(ECO1_BANK)/views BANK_DEF=$(BANK)/place.def \
	    python3 scripts/check_floorplan.py fisher_dir --def $(ECO2_TOP)/place.def; \
	run python3 scripts/xcheck.py fisher_dir --netlist $(ECO2_TOP)/final.v --netlist $(ECO1_BANK)/final.v \
	    --out $(ECO2_XCHECK)/fisher_dir_gates; \
	run python3 scripts/scan_shift_check.py --top fisher_dir --netlist $(ECO2_TOP)/final.v --netlist $(ECO1_BANK)/final.v \
	    --report fisher_dir=$(ECO2_TOP)/place.log --report dir_bank=$(BANK)/place.log --out $(ECO2_XCHECK)/scan_fisher_dir; \
	run $(MAKE) --no-print-directory handoff-eco2; \
	run $(MAKE) --no-print-directory eco2-view-corners; \
	run $(MAKE) --no-print-directory integration-tables-eco2 TABLES_TOP_RUN=$(SIGNOFF_RUN) TABLES_BANK_RUN=$(SIGNOFF_RUN) \
	    TABLES_FLAT_RUN=$(SIGNOFF_RUN) TABLES_RELEASE_TOP_RUN=$(SIGNOFF_RUN) TABLES_RELEASE_BANK_RUN=$(SIGNOFF_RUN) \
	    TABLES_RELEASE_FLAT_RUN=$(SIGNOFF_RUN); \
	if [ -n "$$failed" ]; then printf "signoff-eco2: failed:$$failed\n"; exit 1; fi; echo "signoff-eco2: every step passed"
