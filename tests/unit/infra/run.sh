#!/bin/bash
# Build and run the infrastructure unit tests
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl_dir=${UNIT_RTL:-$root/rtl}
macros_dir=${UNIT_MACROS:-$root/macros}
build=${BUILD:-$root/build/unit_infra}
jobs=${JOBS:-4}
mkdir -p "$build"
echo "infra tests: RTL from $rtl_dir, building in $build"

# partial-row memories, eight 256x128 or with WIDE=1 four 256x256
if [ "${WIDE:-0}" = 1 ]; then
  row_wrapper=sram_256x256
  row_macro=fakeram7_256x256
  defines=-DCANOPUS_WIDE_MEMORY
  echo "memories: wide partial rows ($row_macro)"
else
  row_wrapper=sram_256x128
  row_macro=fakeram_256x128
  defines=""
fi

rtl=""
for name in canopus_pkg sync_cell reset_sync clock_gate sram_256x64 sram_64x64 sram_128x64 $row_wrapper mem_bist \
    cfg_ring canopus_ats; do
  rtl="$rtl $rtl_dir/$name.sv"
done

# With SKEW=1 the bench takes a synchronizer model that delays each change by a random extra edge.
bench_rtl=$rtl
if [ "${SKEW:-0}" = 1 ]; then
  bench_rtl=""
  for file in $rtl; do
    [ "$file" = "$rtl_dir/sync_cell.sv" ] && file="$here/sync_cell_skew.sv"
    bench_rtl="$bench_rtl $file"
  done
  echo "synchronizers: $here/sync_cell_skew.sv"
fi
models=""
for name in fakeram_256x64 $row_macro fakeram7_128x64 fakeregfile_64x64 ICGx2_ASAP7_75t_L; do
  models="$models $macros_dir/$name.v"
done

# the wrapper of the other organization is no unit
unused="$rtl_dir/sram_256x128.sv $rtl_dir/sram_256x256.sv"

# the real units, or with STUBS=1 stubs checked against the units' ports
stubs="$here/stub_dispatch_path.sv $here/stub_merge_path.sv"
if [ "${STUBS:-0}" = 1 ]; then
  python3 "$here/check_stub_ports.py" --rtl "$rtl_dir" --macros "$macros_dir" $stubs > "$build/stub_ports.log" 2>&1
  status=$?
  cat "$build/stub_ports.log"
  if [ $status -ne 0 ]; then
    echo "infra tests: FAIL stub ports"
    exit 1
  fi
  units=$stubs
  echo "units: stubs"
else
  units=""
  for file in "$rtl_dir"/*.sv; do
    case " $rtl $unused " in
      *" $file "*) ;;
      *) units="$units $file" ;;
    esac
  done
  echo "units:$units"
fi

# build a bench
build_bench() {
  local top=$1
  shift
  echo "build $top"
  verilator --binary --timing --assert -j "$jobs" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --x-initial unique --x-assign unique $defines -I"$rtl_dir" \
    --Mdir "$build/$top" --top-module "$top" -o "$top" "$@" > "$build/$top.build.log" 2>&1 \
    || { echo "FAIL build $top (see $build/$top.build.log)"; tail -20 "$build/$top.build.log"; exit 1; }
}

build_bench infra_tb $bench_rtl $models $units "$here/infra_tb.sv"
if [ "${SKEW:-0}" != 1 ]; then
  build_bench gate_tb "$rtl_dir/clock_gate.sv" "$rtl_dir/sync_cell.sv" "$rtl_dir/reset_sync.sv" \
    "$macros_dir/ICGx2_ASAP7_75t_L.v" "$here/gate_tb.sv"
fi

failures=0

# finish with the tally
finish() {
  if [ $failures -eq 0 ]; then
    echo "infra tests: all passed"
  else
    echo "infra tests: $failures failed"
    exit 1
  fi
  exit 0
}

# run one configuration; expect is pass or fail
run() {
  local name=$1
  local expect=$2
  local bench=$3
  shift 3
  local log="$build/run.$name.log"
  timeout 300 "$build/$bench/$bench" +verilator+rand+reset+2 +verilator+seed+${SEED:-1} "$@" > "$log" 2>&1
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

# The other runs count exact synchronizer delays, so the build with the random model runs the STATUS crossing alone.
if [ "${SKEW:-0}" = 1 ]; then
  run status_word pass infra_tb +test=status_word
  SEED=7 run status_word_seed7 pass infra_tb +test=status_word
  finish
fi

run gate pass gate_tb
run frames pass infra_tb +test=frames
run apply pass infra_tb +test=apply
run idle_read pass infra_tb +test=idle_read
run ring_reset pass infra_tb +test=ring_reset
run core_reset pass infra_tb +test=core_reset
run bist pass infra_tb +test=bist
run refused pass infra_tb +test=refused
run credit_error pass infra_tb +test=credit_error
run status_clear pass infra_tb +test=status_clear
run ring_window pass infra_tb +test=ring_window

# Run these on the real units only, because the stubs hold ITEM_ERROR and ROW_ERROR at 0 and give no tiles.
if [ "${STUBS:-0}" = 1 ]; then
  echo "stubs: status_clear_item, status_clear_row and bist_item run on the real units only"
else
  run status_clear_item pass infra_tb +test=status_clear_item
  run status_clear_row pass infra_tb +test=status_clear_row
  run bist_item pass infra_tb +test=bist_item
fi

run fault_queue pass infra_tb +test=bist +sram_fault=fakeram_256x64 +expect_fail=003
run fault_tile pass infra_tb +test=bist +sram_fault=fakeregfile_64x64 +expect_fail=004
run fault_slot pass infra_tb +test=bist +sram_fault=fakeram7_128x64 +expect_fail=008
run fault_rows pass infra_tb +test=bist +sram_fault=$row_macro +expect_fail=ff0
if [ "${WIDE:-0}" = 1 ]; then
  run fault_rows_low pass infra_tb +test=bist +sram_fault=$row_macro +sram_fault_half=low +expect_fail=550
  run fault_rows_high pass infra_tb +test=bist +sram_fault=$row_macro +sram_fault_half=high +expect_fail=aa0
fi
run fault_unexpected fail infra_tb +test=bist +sram_fault=$row_macro
run break_idle fail infra_tb +test=break_idle
SEED=7 run all_seed7 pass infra_tb +test=all
finish
