# Supply bumps of the top against the release's

.PHONY: grade-check-bumps check-bumps-cases

# Compare the grade's routed top with the release's
# The DEFs are no prerequisites, so that this target never starts a layout
# run; a missing DEF fails the check.
grade-check-bumps:
	python3 scripts/check_bumps.py --reference $(BUILD)/fisher_dir/final.def --candidate $(BUILD)/1ghz/fisher_dir/final.def

# Show that the check rejects a bump column moved by 40 um
BUMPS_CASE := tests/cases/bumps_moved
check-bumps-cases:
	@mkdir -p $(BUILD)/ci
	@if python3 scripts/check_bumps.py --reference $(BUMPS_CASE)/reference.def --candidate $(BUMPS_CASE)/moved.def \
	    > $(BUILD)/ci/bumps_moved.log 2>&1; then cat $(BUILD)/ci/bumps_moved.log; \
	    echo "check-bumps-cases: the moved bumps passed"; exit 1; fi
	@for message in '^FAIL VDD M9 straps: .*only in the reference: 2.000 um STRIPE (21.000 3.700) (21.000 227.700)' \
	    '^FAIL VDD M9 straps: .*only in the candidate: 2.000 um STRIPE (61.000 3.700) (61.000 227.700)' \
	    '^FAIL VDD bumps: no M9 strap under the bump at 21.000 35.920 in the candidate' \
	    '^FAIL VDD bumps: .*feed points of the bump at 61.000 35.920 differ (15 in the reference, 30 in the candidate)' \
	    '^check_bumps: 3 passed, 2 failed$$'; do \
	    grep -q "$$message" $(BUILD)/ci/bumps_moved.log || \
	    { cat $(BUILD)/ci/bumps_moved.log; echo "check-bumps-cases: no line '$$message'"; exit 1; }; done
	@python3 scripts/check_bumps.py --reference $(BUMPS_CASE)/reference.def --candidate $(BUMPS_CASE)/reference.def \
	    > $(BUILD)/ci/bumps_same.log 2>&1 || { cat $(BUILD)/ci/bumps_same.log; \
	    echo "check-bumps-cases: the reference failed against itself"; exit 1; }
	@echo "check-bumps-cases: the moved VDD column fails its straps and bumps, and the reference passes against itself"
