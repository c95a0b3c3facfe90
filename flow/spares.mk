# Spare base

# Release 1.0.1's function and constraints built again in a folder of its
# own, with spare groups at both levels (flow/spares). make spares-TARGET
# runs any target of this Makefile for the spare base, such as
# spares-place-dir_bank. The top keeps the release's pass-through pins, so
# the spare base needs the release's top first.
SPARES_BUILD := $(BUILD)/spares
SPARES_VARIABLES := SPARES=1 BUILD=$(SPARES_BUILD) BANK_VIEWS=$(SPARES_BUILD)/dir_bank/views RELEASE_TOP_DEF=$(TOP)/final.def

spares-%: $(TOP)/final.def FORCE
	@$(MAKE) --no-print-directory $(SPARES_VARIABLES) $*

SPARES_SIGNOFF_BANK := $(SPARES_BUILD)/signoff-bank
SPARES_SIGNOFF_TOP := $(SPARES_BUILD)/signoff-top
SPARES_FLAT := $(SPARES_BUILD)/targets/flat
SPARES_XCHECK := $(SPARES_BUILD)/xcheck

.PHONY: signoff-spares spares-signoff-dir_bank spares-signoff-fisher_dir spares-flat-timing spares-check-targets \
        spares-check-bumps spares-eqcheck spares-check-spread handoff-spares spares-view-corners spares-images

# Whole sign-off runs of the spare base, bank first
# The top's configuration reads the bank's run through its [[macro]] report.
spares-signoff-dir_bank: $(TOP)/final.def
	@$(MAKE) --no-print-directory $(SPARES_VARIABLES) views-dir_bank final-dir_bank
	signoff run signoff/dir_bank_spares.toml --out $(SPARES_SIGNOFF_BANK) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

spares-signoff-fisher_dir: $(TOP)/final.def
	@$(MAKE) --no-print-directory $(SPARES_VARIABLES) final-fisher_dir
	signoff run signoff/fisher_dir_spares.toml --out $(SPARES_SIGNOFF_TOP) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# Flat timing over the four bank copies and the own targets, on the spare
# base's sign-off output
spares-flat-timing:
	@$(MAKE) --no-print-directory $(SPARES_VARIABLES) flat-timing FLAT=$(SPARES_FLAT) FLAT_TOP=$(SPARES_SIGNOFF_TOP) \
	    FLAT_BANK=$(SPARES_SIGNOFF_BANK)

spares-check-targets:
	python3 scripts/check_targets.py --top $(SPARES_SIGNOFF_TOP) --bank $(SPARES_SIGNOFF_BANK) --flat $(SPARES_FLAT) \
	    --config signoff/fisher_dir_spares.toml --limits signoff/fisher_dir.limits.toml

# The supply bumps, their M9 straps and feed points are the release's
spares-check-bumps:
	python3 scripts/check_bumps.py --reference $(TOP)/final.def --candidate $(SPARES_BUILD)/fisher_dir/final.def

# Equivalence with the release's RTL, scan taken off: the routed bank, and
# the routed top with the bank and the sensor as boxes
spares-eqcheck: $(TOP)/final.def
	@$(MAKE) --no-print-directory $(SPARES_VARIABLES) eqcheck-dir_bank-final eqcheck-fisher_dir

# Spread of the spares on both base layouts, and its cases on the bank
spares-check-spread: $(TOP)/final.def
	@$(MAKE) --no-print-directory $(SPARES_VARIABLES) SPREAD_LEVEL=dir_bank check-spares check-spares-cases
	@$(MAKE) --no-print-directory $(SPARES_VARIABLES) SPREAD_LEVEL=fisher_dir check-spares

# The spare base's views beside the release's, in the hand-off's folder spares
handoff-spares: $(TOP)/final.def
	@$(MAKE) --no-print-directory $(SPARES_VARIABLES) HANDOFF_DIR=$(BUILD)/handoff/spares handoff-dir_bank handoff-fisher_dir
	python3 scripts/handoff_check.py --folder dir_bank --folder fisher_dir $(BUILD)/handoff/spares

spares-view-corners: $(TOP)/final.def
	@$(MAKE) --no-print-directory $(SPARES_VARIABLES) view-corners

# Pictures of the routed spare bank and top for the documents
spares-images: $(TOP)/final.def
	@$(MAKE) --no-print-directory $(SPARES_VARIABLES) image-dir_bank image-fisher_dir

# The spare base from synthesis to sign-off, then the own checks and hand-off
# views. Every step runs even when one before it fails, and the target fails
# at the end if any did.
signoff-spares:
	@failed=""; \
	run() { echo "signoff-spares: $$*"; "$$@" || failed="$$failed\n  $$*"; }; \
	run $(MAKE) --no-print-directory spares-signoff-dir_bank; \
	run $(MAKE) --no-print-directory spares-signoff-fisher_dir; \
	run $(MAKE) --no-print-directory spares-flat-timing; \
	run $(MAKE) --no-print-directory spares-check-targets; \
	run $(MAKE) --no-print-directory spares-check-bumps; \
	run $(MAKE) --no-print-directory spares-eqcheck; \
	run python3 scripts/check_floorplan.py dir_bank --def $(SPARES_BUILD)/dir_bank/place.def; \
	run env BANK_VIEWS=$(SPARES_BUILD)/dir_bank/views BANK_DEF=$(SPARES_BUILD)/dir_bank/place.def \
	    python3 scripts/check_floorplan.py fisher_dir --def $(SPARES_BUILD)/fisher_dir/place.def; \
	run python3 scripts/xcheck.py dir_bank --netlist $(SPARES_BUILD)/dir_bank/final.v --out $(SPARES_XCHECK)/dir_bank_gates; \
	run python3 scripts/scan_shift_check.py --top dir_bank --netlist $(SPARES_BUILD)/dir_bank/final.v \
	    --report dir_bank=$(SPARES_BUILD)/dir_bank/place.log --out $(SPARES_XCHECK)/scan_dir_bank; \
	run python3 scripts/xcheck.py fisher_dir --netlist $(SPARES_BUILD)/fisher_dir/final.v \
	    --netlist $(SPARES_BUILD)/dir_bank/final.v --out $(SPARES_XCHECK)/fisher_dir_gates; \
	run python3 scripts/scan_shift_check.py --top fisher_dir --netlist $(SPARES_BUILD)/fisher_dir/final.v \
	    --netlist $(SPARES_BUILD)/dir_bank/final.v --report fisher_dir=$(SPARES_BUILD)/fisher_dir/place.log \
	    --report dir_bank=$(SPARES_BUILD)/dir_bank/place.log --out $(SPARES_XCHECK)/scan_fisher_dir; \
	run $(MAKE) --no-print-directory spares-check-spread; \
	run $(MAKE) --no-print-directory handoff-spares; \
	run $(MAKE) --no-print-directory spares-view-corners; \
	if [ -n "$$failed" ]; then printf "signoff-spares: failed:$$failed\n"; exit 1; fi; echo "signoff-spares: every step passed"
