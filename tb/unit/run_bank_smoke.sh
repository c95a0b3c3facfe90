#!/usr/bin/env bash
# Directory bank smoke test in Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BANK_SMOKE_BUILD:-$root/build/bank/smoke}
cells="${FLOW_HOME:?FLOW_HOME must point at the flow scripts}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

# Check inputs
if [ ! -f "$cells" ]; then
  echo "run_bank_smoke: no kit cell model at $cells" >&2
  exit 1
fi
cd "$root"
sources=$(cat tb/unit/bank_smoke.f)
for file in $sources; do
  if [ ! -f "$file" ]; then
    echo "run_bank_smoke: missing $file" >&2
    exit 1
  fi
done

# Lint the bank RTL at every way count
# The kit cell model is not linted, and the common package holds constants that the bank does not use.
mkdir -p "$build"
printf '`verilator_config\nlint_off -file "%s"\nlint_off -rule UNUSEDPARAM -file "*/fisher_pkg.sv"\n' "$cells" > "$build/waivers.vlt"
rtl=$(grep '^rtl/' tb/unit/bank_smoke.f)
models=$(grep '^tb/models/' tb/unit/bank_smoke.f)
for ways in 6 7 8; do
  echo "run_bank_smoke: lint with WAYS=$ways"
  verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ps/1ps --top-module dir_bank -GWAYS=$ways \
    "$build/waivers.vlt" $rtl $models -v "$cells" > "$build/lint_$ways.log" 2>&1 || {
    cat "$build/lint_$ways.log"
    echo "run_bank_smoke: lint failed" >&2
    exit 1
  }
done

# Build
echo "run_bank_smoke: building in $build"
verilator --binary --timing --assert --timescale 1ps/1ps -Wno-INITIALDLY -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  -j 4 --top-module dir_bank_smoke_tb --Mdir "$build/obj" -o dir_bank_smoke $sources -v "$cells" > "$build/build.log" 2>&1 || {
  tail -n 40 "$build/build.log"
  echo "run_bank_smoke: build failed" >&2
  exit 1
}

# Run the scenarios
echo "run_bank_smoke: running scenarios"
status=0
"$build/obj/dir_bank_smoke" > "$build/smoke.log" 2>&1 || status=$?
cat "$build/smoke.log"
if [ "$status" -ne 0 ] || ! grep -Eq '^[0-9]+ passed, 0 failed$' "$build/smoke.log"; then
  echo "run_bank_smoke: scenarios failed" >&2
  exit 1
fi

# Break the issue rule in three ways and preload one tag twice, which the checks must report
check_case() {
  local plusarg=$1
  shift
  echo "run_bank_smoke: running +$plusarg, which must be reported"
  "$build/obj/dir_bank_smoke" "+$plusarg" +verilator+error+limit+100 > "$build/$plusarg.log" 2>&1 || true
  grep -E 'Assertion failed' "$build/$plusarg.log" | sed 's/.*Assertion failed in [^:]*: //' | sort | uniq -c || true
  for message in "$@"; do
    if ! grep -q "$message" "$build/$plusarg.log"; then
      echo "run_bank_smoke: +$plusarg did not report '$message'" >&2
      exit 1
    fi
  done
}

check_case bad_gap 'dir_bank: operations three cycles apart' 'way_ram: read and write requested on one edge' \
  'lru_ram: read and write requested on one edge'
check_case back_to_back 'dir_bank: operations one cycle apart'
check_case early_op 'dir_bank: operation before ready'
check_case duplicate_tag 'dir_bank: tag matches in two ways'

echo "run_bank_smoke: passed"
