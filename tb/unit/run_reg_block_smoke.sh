#!/bin/sh
# Register block smoke test, run in Verilator as the sign-off bench is
set -eu

cd "$(dirname "$0")/../.."
out=build/apb/reg_block_smoke
cells="${FLOW_HOME:?FLOW_HOME must point at the flow scripts}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
mkdir -p "$out"

# Lint the owned RTL, not the kit cell model
echo "lint: RTL"
printf '`verilator_config\nlint_off -file "%s"\n' "$cells" > "$out/kit_cells.vlt"
for top in reg_block sensor_if passthrough reset_sync sync_2ff thermal_droop_sensor; do
  verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ps/1ps --top-module "$top" \
    rtl/sync_2ff.sv rtl/reset_sync.sv rtl/clock_gate.sv rtl/apb_slave.sv rtl/apb_core_port.sv \
    rtl/dir_registers.sv rtl/reg_block.sv rtl/sensor_if.sv rtl/passthrough.sv rtl/thermal_droop_sensor.sv \
    "$out/kit_cells.vlt" -v "$cells" > "$out/lint_$top.log" 2>&1 || { cat "$out/lint_$top.log"; echo "FAIL lint $top"; exit 1; }
  echo "  $top clean"
done

# Build the testbench with the kit clock gate model
echo "build: testbench"
verilator --binary --timing -j 4 --x-assign unique --x-initial unique --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module reg_block_smoke_tb -Mdir "$out/obj" -o reg_block_smoke \
  -f tb/unit/reg_block_smoke.f -v "$cells" > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; echo "FAIL build"; exit 1; }

# Run from zeros, then from random flop contents, and require the pass line each time
for start in zeros random; do
  echo "run: testbench from $start"
  case "$start" in
    zeros) plusargs="+verilator+rand+reset+0" ;;
    random) plusargs="+verilator+rand+reset+2 +verilator+seed+7" ;;
  esac
  status=0
  "$out/obj/reg_block_smoke" $plusargs > "$out/run_$start.log" 2>&1 || status=$?
  grep -v "^- " "$out/run_$start.log"
  if [ "$status" -ne 0 ] || ! grep -q "^PASS reg_block smoke test" "$out/run_$start.log"; then
    echo "FAIL reg_block smoke test from $start (exit $status)"
    exit 1
  fi
done
echo "PASS run_reg_block_smoke"
