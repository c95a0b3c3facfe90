#!/bin/sh
# Four-state reset check on a bank that loses the reset of ready
set -eu

cd "$(dirname "$0")/../.."
work=build/xcheck/lost_reset
mkdir -p "$work"

# Drop the reset of the sweep's ready flop in a copy of its source
original=rtl/bank_sweep.sv
broken=$work/bank_sweep.sv
sed "/^ *ready <= 1'b0;$/d" "$original" > "$broken"
removed=$(( $(wc -l < "$original") - $(wc -l < "$broken") ))
if [ "$removed" -ne 1 ]; then
  echo "lost_reset: FAIL expected to remove one line of $original, removed $removed"
  exit 1
fi
echo "lost_reset: $broken has no reset of ready"

# Run both levels on the copy, which must fail on an unknown output
for level in dir_bank fisher_dir; do
  echo "lost_reset: running the $level check, which must fail"
  status=0
  python3 scripts/xcheck.py "$level" --replace "$original=$broken" --out "$work/$level" \
    > "$work/$level.log" 2>&1 || status=$?
  grep -E '^xcheck: (FAIL|[a-z_]+ unknown)' "$work/$level.log" | head -3
  if [ "$status" -eq 0 ]; then
    echo "lost_reset: FAIL the $level check passed on a bank without the reset of ready"
    exit 1
  fi
  if ! grep -qE '^xcheck: [a-z_]+ unknown' "$work/$level.log"; then
    echo "lost_reset: FAIL the $level check failed without reporting an unknown output"
    exit 1
  fi
done
echo "lost_reset: PASS both checks fail on the broken bank"
