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
