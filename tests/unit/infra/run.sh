#!/bin/bash
# Build and run the infrastructure unit tests
set -u
cd "$(dirname "$0")/../../.."
build=${BUILD:-build/unit_infra}
mkdir -p "$build"

rtl="rtl/canopus_pkg.sv rtl/sync_cell.sv rtl/reset_sync.sv rtl/clock_gate.sv rtl/sram_256x64.sv rtl/sram_64x64.sv
  rtl/sram_128x64.sv rtl/sram_256x128.sv rtl/mem_bist.sv rtl/cfg_ring.sv rtl/canopus_ats.sv"
models="macros/fakeram_256x64.v macros/fakeram_256x128.v macros/fakeram7_128x64.v macros/fakeregfile_64x64.v
  macros/ICGx2_ASAP7_75t_L.v"

# use the real units once both exist, unless STUBS=1
if [ -f rtl/dispatch_path.sv ] && [ -f rtl/merge_path.sv ] && [ "${STUBS:-0}" != 1 ]; then
  units=$(ls rtl/*.sv | grep -v -x -F -f <(echo "$rtl" | tr ' ' '\n' | grep .) | tr '\n' ' ')
  echo "units: $units"
else
  units="tests/unit/infra/stub_dispatch_path.sv tests/unit/infra/stub_merge_path.sv"
  echo "units: stubs"
fi

# build a bench
build_bench() {
  local top=$1
  shift
  echo "build $top"
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --x-initial unique --x-assign unique -Irtl \
    --Mdir "$build/$top" --top-module "$top" -o "$top" "$@" > "$build/$top.build.log" 2>&1 \
    || { echo "FAIL build $top (see $build/$top.build.log)"; tail -20 "$build/$top.build.log"; exit 1; }
}

build_bench infra_tb $rtl $models $units tests/unit/infra/infra_tb.sv
build_bench gate_tb rtl/clock_gate.sv rtl/sync_cell.sv rtl/reset_sync.sv macros/ICGx2_ASAP7_75t_L.v tests/unit/infra/gate_tb.sv

failures=0

# run one configuration; expect is pass or fail
run() {
  local name=$1
  local expect=$2
  local bench=$3
  shift 3
  local log="$build/run.$name.log"
  "$build/$bench/$bench" +verilator+rand+reset+2 +verilator+seed+${SEED:-1} "$@" > "$log" 2>&1
  local last
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)
  local result=fail
  if [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    result=pass
  fi
  grep -E '^  |FIGURE' "$log" | sed "s/^/  [$name] /"
  if [ "$result" = "$expect" ]; then
    echo "ok   $name ($result as expected)"
  else
    echo "FAIL $name ($result, expected $expect; see $log)"
    grep -E 'ERROR|Error|Assertion|BENCH' "$log" | head -10
    failures=$((failures + 1))
  fi
}

run gate pass gate_tb
run frames pass infra_tb +test=frames
run apply pass infra_tb +test=apply
run idle_read pass infra_tb +test=idle_read
run ring_reset pass infra_tb +test=ring_reset
run core_reset pass infra_tb +test=core_reset
run bist pass infra_tb +test=bist
run refused pass infra_tb +test=refused
run fault_queue pass infra_tb +test=bist +sram_fault=fakeram_256x64 +expect_fail=003
run fault_tile pass infra_tb +test=bist +sram_fault=fakeregfile_64x64 +expect_fail=004
run fault_slot pass infra_tb +test=bist +sram_fault=fakeram7_128x64 +expect_fail=008
run fault_rows pass infra_tb +test=bist +sram_fault=fakeram_256x128 +expect_fail=ff0
run fault_unexpected fail infra_tb +test=bist +sram_fault=fakeram_256x128
run break_idle fail infra_tb +test=break_idle
SEED=7 run all_seed7 pass infra_tb +test=all

if [ $failures -eq 0 ]; then
  echo "infra tests: all passed"
else
  echo "infra tests: $failures failed"
  exit 1
fi
