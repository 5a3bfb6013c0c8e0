#!/usr/bin/env bash
# ============================================================================
# run_arith.sh : build and run the arithmetic unit tests
# ============================================================================
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/rtl_arith}
rtl=$root/rtl
unit=$root/tests/unit
threads=${THREADS:-4}

if ! command -v verilator >/dev/null 2>&1; then
  echo "run_arith: verilator not found"
  echo "0 passed, 1 failed"
  exit 1
fi
mkdir -p "$build"

# test name and its sources
declare -A sources
sources[compressor_4to2]="$rtl/compressor_4to2.sv"
sources[prefix_adder]="$rtl/prefix_adder.sv"
sources[booth_mult]="$rtl/booth_mult.sv $rtl/compressor_4to2.sv $rtl/prefix_adder.sv"
sources[booth_mult_add]="$rtl/booth_mult_add.sv $rtl/compressor_4to2.sv $rtl/prefix_adder.sv"
sources[divider]="$rtl/divider.sv $rtl/prefix_adder.sv"
sources[rebuild_unit]="$rtl/rebuild_unit.sv $rtl/divider.sv $rtl/booth_mult_add.sv $rtl/compressor_4to2.sv \
$rtl/prefix_adder.sv $unit/clock_gate_model.sv"

tests=${*:-"compressor_4to2 prefix_adder booth_mult booth_mult_add divider rebuild_unit rebuild_unit_four_state"}
passed=0
failed=0

for test in $tests; do
  # short four-state run of the rebuild testbench
  if [ "$test" = rebuild_unit_four_state ]; then
    log=$build/$test.log
    if ! command -v iverilog >/dev/null 2>&1; then
      echo "FAIL $test: iverilog not found"
      failed=$((failed + 1))
      continue
    fi
    if ! iverilog -g2012 -o "$build/$test.vvp" -s rebuild_unit_tb "$unit/rebuild_unit_tb.sv" \
         ${sources[rebuild_unit]} >"$build/$test.build.log" 2>&1; then
      echo "FAIL $test: build, see $build/$test.build.log"
      failed=$((failed + 1))
      continue
    fi
    timeout 1200 vvp -n "$build/$test.vvp" +rebuilds=10 >"$log" 2>&1
    status=$?
    grep -E "rebuild_unit_tb:|ERROR" "$log" | head -20
    if [ $status -eq 0 ] && grep -q "rebuild_unit_tb: .*1 passed, 0 failed" "$log"; then
      echo "PASS $test"
      passed=$((passed + 1))
    else
      echo "FAIL $test (exit $status), see $log"
      failed=$((failed + 1))
    fi
    continue
  fi

  log=$build/$test.log
  if ! verilator --binary --timing -Wno-fatal -j "$threads" --top-module "${test}_tb" \
       -Mdir "$build/obj_$test" -o sim "$unit/${test}_tb.sv" ${sources[$test]} >"$build/$test.build.log" 2>&1; then
    echo "FAIL $test: build, see $build/$test.build.log"
    failed=$((failed + 1))
    continue
  fi
  timeout 1200 "$build/obj_$test/sim" >"$log" 2>&1
  status=$?
  grep -v '^- ' "$log" | grep -E "${test}_tb:|ERROR" | head -20
  if [ $status -eq 0 ] && grep -q "${test}_tb: .*1 passed, 0 failed" "$log"; then
    echo "PASS $test"
    passed=$((passed + 1))
  else
    echo "FAIL $test (exit $status), see $log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
