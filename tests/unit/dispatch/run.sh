#!/bin/sh
# Build the dispatch path testbench and run every scenario.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl_dir=${UNIT_RTL:-$root/rtl}
macros_dir=${UNIT_MACROS:-$root/macros}
build=${BUILD:-$root/build/unit_dispatch}
jobs=${JOBS:-4}
mkdir -p "$build"
echo "dispatch tests: RTL from $rtl_dir, building in $build"

sources="$rtl_dir/work_queue.sv $rtl_dir/tile_balancer.sv $rtl_dir/causal_gen.sv $rtl_dir/dispatch_path.sv"
gate="$rtl_dir/clock_gate.sv $macros_dir/ICGx2_ASAP7_75t_L.v"

# lint, counting only warnings in the dispatch files
echo "lint"
verilator --lint-only -Wall --top-module dispatch_path $sources $gate > "$build/lint.log" 2>&1
if grep -E '^%(Warning|Error)' "$build/lint.log" | grep -v -E 'ICGx2_ASAP7_75t_L|^%Error: Exiting due to' | grep -q .; then
  grep -E '^%(Warning|Error)' "$build/lint.log" | grep -v ICGx2_ASAP7_75t_L | head -10
  echo "FAIL lint"
  exit 1
fi

# check that Yosys reads the design
echo "yosys read"
TMPDIR=/tmp yosys -p "read_slang $sources $gate; hierarchy -top dispatch_path; proc; check -assert" \
  > "$build/yosys.log" 2>&1
if [ $? -ne 0 ]; then
  grep -i -E 'error|problem' "$build/yosys.log" | head -10
  echo "FAIL yosys read"
  exit 1
fi

echo "build"
verilator --binary --timing --assert -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique \
  --top-module dispatch_tb -Mdir "$build/obj" -o dispatch_tb \
  $gate $sources "$here/dispatch_tb.sv" > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -30 "$build/build.log"
  echo "FAIL build"
  exit 1
fi

failed=0
passed=0
run() {
  name=$1
  shift
  log="$build/$name.log"
  timeout 600 "$build/obj/dispatch_tb" +verilator+rand+reset+2 +verilator+seed+7 "$@" > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q '^PASS' "$log"; then
    passed=$((passed + 1))
    echo "pass  $name"
  else
    failed=$((failed + 1))
    echo "FAIL  $name (exit $status, $log)"
    grep -E 'ERROR|FAIL' "$log" | head -5
  fi
  grep -E '^FIGURE|^long|^decodes|^LONG_SHARE|^pulse' "$log" | sed 's/^/      /'
}

# directed scenarios
run rate +test=rate
run long_full +test=long_full
run long_burst +test=long_burst
run long_credits +test=long_credits
run least_load +test=least_load
run share_4 +test=share +share=4
run share_0 +test=share +share=0
run share_2 +test=share +share=2
run credit_latency +test=credit_latency
run stray_credit +test=stray_credit
run credit_error +test=credit_error
run bad +test=bad
run reset +test=reset

# credit limits and mixed traffic over the credit settings, with stalls
for credits in 0 1 2 3 4 5 7; do
  run limits_$credits +test=limits +credits=$credits
done
for credits in 0 1 2 3 4 7; do
  run mixed_credits_$credits +test=mixed +credits=$credits +seed=$credits
done
for seed in 11 12 13 14 15 16; do
  run mixed_stall_$seed +test=mixed +seed=$seed +ready=60 +stall=12 +valid=70 +reserved=$((seed % 8)) \
    +share=$((seed % 5)) +credits=$((seed % 5))
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
