# Simulator runs of the slice testbench outside the sign-off command

# Show that the model's state limit fails a run: $(call run_model_limit,DIR)
# DIR holds sources.txt and libraries.txt. The recall run must pass at the model's own limit
# and print the most states it kept for one set. Run again with the limit one below that
# count, it must end in BENCH FAIL with the model's limit message.
define run_model_limit
dir=$(1); { sed 's/^/-v /' $$dir/libraries.txt; cat $$dir/sources.txt; } > $$dir/sim.f || exit 1; \
for name in released lowered; do \
    extra=""; if [ $$name = lowered ]; then extra="+model_state_limit=$$limit"; fi; \
    echo "model-limit-cases: recall run, $$name limit $$extra"; status=0; \
    timeout 300 $(SIM) sim -f $$dir/sim.f --top fisher_dir_tb --timescale 1ns/1ps --threads 4 --build-threads 4 \
        --cache $$dir/cache +test=recall +period_ns=1.25 $$extra < /dev/null > $$dir/$$name.log 2> $$dir/$$name.err \
        || status=$$?; \
    if [ $$status -ne 0 ]; then echo "model-limit-cases: the simulator exited $$status"; tail -n 3 $$dir/$$name.err; exit 1; fi; \
    grep -E 'recall: at most [0-9]+ possible states' $$dir/$$name.log || \
        { echo "model-limit-cases: no state count in $$dir/$$name.log"; exit 1; }; \
    if [ $$name = released ]; then \
        [ "$$(tail -n 1 $$dir/$$name.log)" = "BENCH PASS" ] || \
            { echo "model-limit-cases: the recall run fails at the released limit"; grep -m 3 '^ERROR' $$dir/$$name.log; exit 1; }; \
        limit=$$(( $$(sed -n 's/.*recall: at most \([0-9]*\) possible states.*/\1/p' $$dir/$$name.log) - 1 )); \
        [ $$limit -ge 1 ] || { echo "model-limit-cases: the run kept one state, so no lower limit fails it"; exit 1; }; \
    else \
        grep -m 1 '^ERROR .*possible states, more than the model keeps' $$dir/$$name.log && \
        [ "$$(tail -n 1 $$dir/$$name.log | cut -d' ' -f1-2)" = "BENCH FAIL" ] || \
            { echo "model-limit-cases: the run passed with the limit at $$limit"; tail -n 3 $$dir/$$name.log; exit 1; }; \
    fi; \
done; \
echo "model-limit-cases: the recall run passes at the released limit and fails one below its count"
endef

# Recall runs over a range of seeds: $(call run_model_states,DIR,WAYS,FIRST,LAST,PERIODS)
# Each run draws its own lines through the simulator's seed and +seed. A run counts only when
# it ends in BENCH PASS and prints its state count, and the recipe fails on any other run.
define run_model_states
dir=$(1); { sed 's/^/-v /' $$dir/libraries.txt; cat $$dir/sources.txt; } > $$dir/sim.f || exit 1; \
timeout 300 $(SIM) sim -f $$dir/sim.f --top fisher_dir_tb --top bank_ways -G WAYS=$(2) --timescale 1ns/1ps \
    --threads 1 --build-threads 4 --cache $$dir/cache +test=latency < /dev/null > $$dir/build.log 2>&1 || \
    { echo "model-states: the bench does not build at $(2) ways"; tail -n 3 $$dir/build.log; exit 1; }; \
for period in $(5); do for seed in $$(seq $(3) $(4)); do echo "$$period $$seed"; done; done | \
    xargs -P $(THREADS) -n 2 sh -c 'log=$$0/recall-$$1-$$2.log; \
        timeout 300 $(SIM) sim -f $$0/sim.f --top fisher_dir_tb --top bank_ways -G WAYS=$(2) --timescale 1ns/1ps \
        --threads 1 --cache $$0/cache --seed $$2 +test=recall +seed=$$2 +period_ns=$$1 < /dev/null > $$log 2> $$log.err; \
        echo "$$1 $$2 $$? $$(tail -n 1 $$log | cut -d" " -f1-2) $$(sed -n "s/.*recall: at most \([0-9]*\) possible states.*/\1/p" $$log)"' \
    $$dir > $$dir/results.txt || exit 1; \
python3 scripts/model_states.py --ways $(2) $$dir/results.txt
endef

# One run of the slice testbench: $(call run_bench_once,DIR,LOG,PLUSARGS)
# DIR holds sim.f and the simulator's cache. The bench prints to LOG and the simulator to
# LOG.err, and the status is the simulator's, so a bench that fails its checks exits 0.
run_bench_once = timeout 300 $(SIM) sim -f $(1)/sim.f --top fisher_dir_tb --timescale 1ns/1ps --threads 4 \
    --build-threads 4 --cache $(1)/cache $(3) < /dev/null > $(2) 2> $(2).err
