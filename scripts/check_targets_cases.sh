#!/bin/sh
# Bad inputs of the target check

cases=tests/cases/targets_bad
log=build/targets/check_targets_bad.log
mkdir -p build/targets

echo "check_targets_cases: expecting failures on $cases"
if python3 scripts/check_targets.py --top $cases/top --bank $cases/bank --flat $cases/flat > $log 2>&1; then
    cat $log
    echo "check_targets_cases: the bad inputs passed"
    exit 1
fi
cat $log

# Find each planted fault in its item's line
missed=0
while IFS='|' read -r item text; do
    if grep "^FAIL $item: " $log | grep -qF -- "$text"; then
        echo "check_targets_cases: found '$item' ($text)"
    else
        echo "check_targets_cases: no failure of '$item' with '$text'"
        missed=$((missed + 1))
    fi
done < $cases/expected.txt

# Every item must fail on these inputs
passed=$(grep -c '^PASS ' $log)
if [ "$passed" -ne 0 ]; then
    echo "check_targets_cases: $passed items passed on bad inputs"
    missed=$((missed + 1))
fi
if [ $missed -ne 0 ]; then
    echo "check_targets_cases: $missed expectations missed"
    exit 1
fi
echo "check_targets_cases: every planted fault was found"
