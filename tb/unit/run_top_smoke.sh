#!/bin/sh
# Slice top smoke test: lint, build and run in Verilator
set -eu

cd "$(dirname "$0")/../.."
out=build/top/top_smoke
cells="${FLOW_HOME:?FLOW_HOME must point at the flow scripts}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
mkdir -p "$out"

# List the RTL with the packages first
ls rtl/*_pkg.sv > "$out/rtl.f"
ls rtl/*.sv | grep -v '_pkg\.sv$' >> "$out/rtl.f"

# Simulate with the sensor model in place of its black box
grep -v 'rtl/thermal_droop_sensor\.sv$' "$out/rtl.f" > "$out/sim.f"
cat >> "$out/sim.f" <<'LIST'
tb/models/fakeregfile_128x64.sv
tb/models/fakeram_256x64.sv
tb/models/fakeram7_256x32.sv
tb/models/sensor_model_pkg.sv
tb/models/thermal_droop_sensor_model.sv
tb/unit/top_smoke_tb.sv
LIST

# Lint the slice top with every unit, not the kit cell model
# Shared package constants that no unit uses are waived in the package alone.
# A warning fails the test in the files listed here, and is only reported in other units.
echo "lint: fisher_dir"
top_files='fisher_dir message_pkg queue_ram queue_control req_ingress ack_buffer steering result_stage txn_table egress'
printf '`verilator_config\nlint_off -file "%s"\nlint_off -rule UNUSEDPARAM -file "*rtl/fisher_pkg.sv"\n' "$cells" > "$out/kit_cells.vlt"
verilator --lint-only -Wall -Wno-fatal -Wno-SPECIFYIGN --timescale 1ps/1ps --top-module fisher_dir \
  -f "$out/rtl.f" tb/models/fakeregfile_128x64.sv tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv \
  "$out/kit_cells.vlt" -v "$cells" > "$out/lint.log" 2>&1 || { cat "$out/lint.log"; echo "FAIL lint fisher_dir"; exit 1; }
own=0
other=0
for name in $top_files; do
  count=$(grep -c "^%Warning-[A-Z]*: rtl/$name\.sv:" "$out/lint.log" || true)
  own=$((own + count))
done
other=$(( $(grep -c '^%Warning' "$out/lint.log" || true) - own ))
if [ "$own" -ne 0 ]; then
  grep -A3 '^%Warning' "$out/lint.log"
  echo "FAIL lint fisher_dir: $own warnings in the top's own files"
  exit 1
fi
echo "  top files clean, $other warnings in other units (see $out/lint.log)"

# Build the testbench with the kit clock gate model
echo "build: testbench"
verilator --binary --timing -j 4 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module top_smoke_tb -Mdir "$out/obj" -o top_smoke \
  -f "$out/sim.f" -v "$cells" > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; echo "FAIL build"; exit 1; }

# Run and require the pass line
echo "run: testbench"
status=0
"$out/obj/top_smoke" > "$out/run.log" 2>&1 || status=$?
cat "$out/run.log"
if [ "$status" -ne 0 ] || ! grep -q "^PASS top smoke test" "$out/run.log"; then
  echo "FAIL top smoke test (exit $status)"
  exit 1
fi
