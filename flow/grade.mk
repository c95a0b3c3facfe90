# The 1.0 GHz grade

# The function of ECO 1 and ECO 2, built again from synthesis at a 1.0 ns
# core clock in a folder of its own. The bank takes the ECO 1 copy of the
# sources and the top the ECO 2 copy, which differ in the top alone. make
# grade-TARGET runs any target of this Makefile for the grade, such as
# grade-place-dir_bank; the grade's constraints and settings then follow
# from GRADE.
GRADE_BUILD := $(BUILD)/1ghz
# The bank views are named too, since the release's make exports its own.
# The top's floorplan takes its pass-through pins from the release's routed
# top, so the grade needs the release built first.
GRADE_VARIABLES := GRADE=1ghz BUILD=$(GRADE_BUILD) DESIGN_dir_bank=$(ECO1_SOURCE)/designs/dir_bank.json \
    DESIGN_fisher_dir=$(ECO2_SOURCE)/design.json BANK_VIEWS=$(GRADE_BUILD)/dir_bank/views \
    RELEASE_TOP_DEF=$(TOP)/final.def
GRADE_SIGNOFF_BANK := $(GRADE_BUILD)/flow/signoff-bank
GRADE_SIGNOFF_TOP := $(GRADE_BUILD)/top/signoff-top
GRADE_FLAT := $(GRADE_BUILD)/targets/flat
GRADE_XCHECK := $(GRADE_BUILD)/xcheck

.PHONY: signoff-1ghz grade-signoff-dir_bank grade-signoff-fisher_dir grade-flat-timing grade-check-targets \
        grade-eqcheck designs-1ghz grade-scan-en-hold

# The grade's own design descriptions
# They are the copies' descriptions with clk at the grade's period, which the bench and
# the power workload take, so that the ECOs' stay at 1.25 ns. Only the grade's
# sign-off configurations read them; the flow reads ECO 1's file lists.
GRADE_PERIOD_NS := 1.0
GRADE_SOURCE := $(GRADE_BUILD)/src
GRADE_DESIGNS := $(GRADE_SOURCE)/design.json $(GRADE_SOURCE)/designs/dir_bank.json

designs-1ghz: $(GRADE_DESIGNS)

$(GRADE_SOURCE)/design.json: $(ECO2)/source.done scripts/grade_designs.py flow/grade.mk
	python3 scripts/grade_designs.py --clock clk --period-ns $(GRADE_PERIOD_NS) $(ECO2_SOURCE)/design.json $@

$(GRADE_SOURCE)/designs/dir_bank.json: $(ECO1)/source.done scripts/grade_designs.py flow/grade.mk
	python3 scripts/grade_designs.py --clock clk --period-ns $(GRADE_PERIOD_NS) $(ECO1_SOURCE)/designs/dir_bank.json $@

grade-%: $(ECO1)/source.done $(ECO2)/source.done $(GRADE_DESIGNS) $(TOP)/final.def FORCE
	@$(MAKE) --no-print-directory $(GRADE_VARIABLES) $*

# Whole sign-off runs of the grade, bank first
# GRADE_SIGNOFF_FLAGS gives the grade's runs flags of their own, such as
# --record for a grade's first figures. The sign-off command refuses
# --record beside --release, so figures are recorded in a run of their own.
GRADE_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
grade-signoff-dir_bank: $(ECO1)/source.done $(ECO2)/source.done $(GRADE_DESIGNS) $(TOP)/final.def
	@$(MAKE) --no-print-directory $(GRADE_VARIABLES) views-dir_bank final-dir_bank
	signoff run signoff/dir_bank_1ghz.toml --out $(GRADE_SIGNOFF_BANK) -j $(SIGNOFF_JOBS) $(GRADE_SIGNOFF_FLAGS)

grade-signoff-fisher_dir: $(ECO1)/source.done $(ECO2)/source.done $(GRADE_DESIGNS) $(TOP)/final.def
	@$(MAKE) --no-print-directory $(GRADE_VARIABLES) final-fisher_dir
	signoff run signoff/fisher_dir_1ghz.toml --out $(GRADE_SIGNOFF_TOP) -j $(SIGNOFF_JOBS) $(GRADE_SIGNOFF_FLAGS)

# Flat timing and the own targets on the grade's sign-off output
grade-flat-timing:
	@$(MAKE) --no-print-directory $(GRADE_VARIABLES) flat-timing FLAT=$(GRADE_FLAT) FLAT_TOP=$(GRADE_SIGNOFF_TOP) \
	    FLAT_BANK=$(GRADE_SIGNOFF_BANK)

grade-check-targets:
	python3 scripts/check_targets.py --top $(GRADE_SIGNOFF_TOP) --bank $(GRADE_SIGNOFF_BANK) --flat $(GRADE_FLAT) \
	    --config signoff/fisher_dir_1ghz.toml --limits signoff/fisher_dir_1ghz.limits.toml

# Hold of scan_en into the top's APB-domain registers, and its failing case
grade-scan-en-hold: $(ECO1)/source.done $(ECO2)/source.done $(TOP)/final.def
	@$(MAKE) --no-print-directory $(GRADE_VARIABLES) scan-en-hold-fisher_dir scan-en-hold-fisher_dir-case

# Equivalence with the ECO sources, scan taken off: the placed and the
# routed grade bank, and the routed grade top with the bank and the sensor
# as boxes, with its bad case
grade-eqcheck: $(ECO1)/source.done $(ECO2)/source.done $(TOP)/final.def
	@$(MAKE) --no-print-directory $(GRADE_VARIABLES) eqcheck-dir_bank eqcheck-dir_bank-final eqcheck-fisher_dir \
	    eqcheck-fisher_dir-cases

# The grade from synthesis to sign-off, then the own checks and hand-off views
# Every step runs even when one before it fails, and the target fails at the
# end if any did.
signoff-1ghz: $(GRADE_DESIGNS)
	@failed=""; \
	run() { echo "signoff-1ghz: $$*"; "$$@" || failed="$$failed\n  $$*"; }; \
	run $(MAKE) --no-print-directory grade-signoff-dir_bank; \
	run $(MAKE) --no-print-directory grade-signoff-fisher_dir; \
	run $(MAKE) --no-print-directory grade-scan-en-hold; \
	run $(MAKE) --no-print-directory grade-flat-timing; \
	run $(MAKE) --no-print-directory grade-check-targets; \
	run $(MAKE) --no-print-directory grade-check-bumps; \
	run $(MAKE) --no-print-directory grade-eqcheck; \
	run python3 scripts/check_floorplan.py dir_bank --def $(GRADE_BUILD)/dir_bank/place.def; \
	run env BANK_VIEWS=$(GRADE_BUILD)/dir_bank/views BANK_DEF=$(GRADE_BUILD)/dir_bank/place.def \
	    python3 scripts/check_floorplan.py fisher_dir --def $(GRADE_BUILD)/fisher_dir/place.def; \
	run python3 scripts/xcheck.py dir_bank --netlist $(GRADE_BUILD)/dir_bank/final.v --out $(GRADE_XCHECK)/dir_bank_gates; \
	run python3 scripts/scan_shift_check.py --top dir_bank --netlist $(GRADE_BUILD)/dir_bank/final.v \
	    --report dir_bank=$(GRADE_BUILD)/dir_bank/place.log --out $(GRADE_XCHECK)/scan_dir_bank; \
	run python3 scripts/xcheck.py fisher_dir --netlist $(GRADE_BUILD)/fisher_dir/final.v \
	    --netlist $(GRADE_BUILD)/dir_bank/final.v --out $(GRADE_XCHECK)/fisher_dir_gates; \
	run python3 scripts/scan_shift_check.py --top fisher_dir --netlist $(GRADE_BUILD)/fisher_dir/final.v \
	    --netlist $(GRADE_BUILD)/dir_bank/final.v --report fisher_dir=$(GRADE_BUILD)/fisher_dir/place.log \
	    --report dir_bank=$(GRADE_BUILD)/dir_bank/place.log --out $(GRADE_XCHECK)/scan_fisher_dir; \
	run $(MAKE) --no-print-directory handoff-1ghz; \
	run $(MAKE) --no-print-directory grade-view-corners; \
	run $(MAKE) --no-print-directory integration-tables-1ghz TABLES_TOP_RUN=$(SIGNOFF_RUN) TABLES_BANK_RUN=$(SIGNOFF_RUN) \
	    TABLES_FLAT_RUN=$(SIGNOFF_RUN) TABLES_RELEASE_TOP_RUN=$(SIGNOFF_RUN) TABLES_RELEASE_BANK_RUN=$(SIGNOFF_RUN) \
	    TABLES_RELEASE_FLAT_RUN=$(SIGNOFF_RUN); \
	if [ -n "$$failed" ]; then printf "signoff-1ghz: failed:$$failed\n"; exit 1; fi; echo "signoff-1ghz: every step passed"

# The grade's views beside the release's, in the hand-off's folder 1ghz
.PHONY: handoff-1ghz
handoff-1ghz: $(ECO1)/source.done $(ECO2)/source.done $(TOP)/final.def
	@$(MAKE) --no-print-directory $(GRADE_VARIABLES) HANDOFF_DIR=$(BUILD)/handoff/1ghz handoff-dir_bank handoff-fisher_dir
	python3 scripts/handoff_check.py --folder dir_bank --folder fisher_dir $(BUILD)/handoff/1ghz
