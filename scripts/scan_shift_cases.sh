#!/bin/sh
# Scan shift check on the stitched test netlists
set -eu

cd "$(dirname "$0")/.."
work=build/xcheck/scan_cases
mkdir -p "$work"
reports="--report scan_case=tests/cases/scan_case_stitch.log --report scan_case_part=tests/cases/scan_case_part_stitch.log"

# Run the correct netlist, which must pass
echo "scan_cases: tests/cases/scan_chains_good.v must pass"
python3 scripts/scan_shift_check.py --top scan_case --netlist tests/cases/scan_chains_good.v $reports \
  --out "$work/good" > "$work/good.log" 2>&1 || {
  cat "$work/good.log"
  echo "scan_cases: FAIL the correct netlist failed"
  exit 1
}
tail -n 1 "$work/good.log"

# Run the faulty netlist, which must fail with each fault found
echo "scan_cases: tests/cases/scan_chains_bad.v must fail"
if python3 scripts/scan_shift_check.py --top scan_case --netlist tests/cases/scan_chains_bad.v $reports \
  --out "$work/bad" > "$work/bad.log" 2>&1; then
  cat "$work/bad.log"
  echo "scan_cases: FAIL the faulty netlist passed"
  exit 1
fi
missed=0
while IFS='|' read -r fault message; do
  if grep -qF "$message" "$work/bad.log"; then
    echo "  found $fault: $message"
  else
    echo "  MISSED $fault: $message"
    missed=$((missed + 1))
  fi
done <<'FAULTS'
falling-edge flop|scan: chain 0 FAIL
falling-edge flop|scan: chain 2 FAIL
missing chain|scan: FAIL chain 1: missing, no flops between its ports
missing chain|scan: FAIL chain 3: 0 flops in u_part1 chain 1, stitch report 2
broken link|scan: FAIL chain 4: broken link, u_top/t[1]$_DFF_P_ reaches no scan input
inverted link|scan: FAIL chain 5: inverted link after u_top/t[4]$_DFF_P_
length|scan: FAIL chain 6: 3 flops in scan_case, stitch report 2
length|scan: chain 6 FAIL
scan enable tied low|scan: FAIL chain 7: 1 of 2 flops with SE not on scan_en, first u_top/t[8]$_DFF_P_ on a constant
scan enable tied low|scan: chain 7 FAIL
loose flops|scan: FAIL 6 scan flops on no chain
FAULTS
if grep -qE '^scan: FAIL chain [02]:' "$work/bad.log"; then
  echo "scan_cases: FAIL the trace reports chain 0 or 2, whose fault only the simulation can see"
  exit 1
fi
if [ "$missed" -ne 0 ]; then
  echo "scan_cases: FAIL $missed faults not reported"
  exit 1
fi
echo "scan_cases: PASS the correct netlist passes and every fault of the faulty one is reported"
