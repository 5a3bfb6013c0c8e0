#!/usr/bin/env bash
# ============================================================================
# run_core.sh : build and run the engine smoke test with Verilator
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/rtl_core}
threads=${THREADS:-4}
top=xfmr_engine_smoke_tb
obj=$build/$top
mkdir -p "$build"
cd "$root"

# Package first, then every other RTL file, then the unit stand-ins
rtl=(rtl/xfmr_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/xfmr_pkg.sv ] || rtl+=("$file")
done

if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
     --assert --timescale 1ns/1ps --top-module "$top" --Mdir "$obj" -o "$top" \
     "${rtl[@]}" tests/unit/sg13g2_slgcp_1.sv tests/unit/RM_IHPSG13_1P_256x64_c2_bm_bist.sv \
     "tests/unit/$top.sv" > "$build/$top.build.log" 2>&1; then
  echo "FAIL $top: build, see $build/$top.build.log"
  exit 1
fi

# Each run must print its PASS line; a crash, a time-out or an ERROR fails it
status=0
run() {
  local name=$1
  shift
  local log=$build/$top.$name.log
  if ! timeout 900 "$obj/$top" "$@" > "$log" 2>&1; then
    tail -n 20 "$log"
    echo "FAIL $name: run ended abnormally, see $log"
    status=1
    return
  fi
  grep -E "^(ERROR|FIGURE)" "$log" | head -20 || true
  if grep -q "^PASS $top" "$log" && ! grep -q "^ERROR" "$log"; then
    echo "PASS $name"
  else
    tail -n 3 "$log"
    echo "FAIL $name"
    status=1
  fi
}

if [ $# -gt 0 ]; then
  run custom "$@"
  exit $status
fi

run smoke                    +case=smoke
run limits                   +case=limits
run deferral                 +case=deferral
run workload                 +case=workload
run traffic_stall            +case=traffic +backpressure=30 +gaps=20 +seed=7
run sequence_error           +case=limits +bad_beat=13
run core_reset               +case=traffic +reset_beat=100 +backpressure=20
run core_reset_minimum_early +case=traffic +reset_beat=100 +backpressure=20 +reset_ns=14.1 +reset_phase_ns=0.3
run core_reset_minimum_late  +case=traffic +reset_beat=121 +backpressure=20 +gaps=60 +seed=3 +reset_ns=14.1 +reset_phase_ns=6.9

# Deferral counters after 1,100 steps, past bit 14 of DEFER_COUNT
deferral=xfmr_engine_deferral_tb
log=$build/$deferral.log
if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
     --assert --timescale 1ns/1ps --top-module "$deferral" --Mdir "$build/$deferral" -o "$deferral" \
     "${rtl[@]}" tests/unit/sg13g2_slgcp_1.sv tests/unit/RM_IHPSG13_1P_256x64_c2_bm_bist.sv \
     "tests/unit/$deferral.sv" > "$build/$deferral.build.log" 2>&1; then
  echo "FAIL $deferral: build, see $build/$deferral.build.log"
  status=1
elif ! timeout 900 "$build/$deferral/$deferral" +steps=1100 > "$log" 2>&1; then
  tail -n 20 "$log"
  echo "FAIL deferral_1100: run ended abnormally, see $log"
  status=1
elif grep -q "^BENCH PASS" "$log" && ! grep -q "^ERROR" "$log"; then
  grep "^INFO DEFER_COUNT" "$log" || true
  echo "PASS deferral_1100"
else
  grep -E "^ERROR" "$log" | head -20 || true
  echo "FAIL deferral_1100"
  status=1
fi

# Writes that the access rules refuse (read-only registers, segment fields
# above 4, window commands other than 1 and 2), and core reset pulses at
# and under the minimum width with the engine enabled
for bench in register_access_tb reset_restart_tb; do
  log=$build/$bench.log
  if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
       --assert --timescale 1ns/1ps --top-module "$bench" --Mdir "$build/$bench" -o "$bench" \
       "${rtl[@]}" tests/unit/sg13g2_slgcp_1.sv tests/unit/RM_IHPSG13_1P_256x64_c2_bm_bist.sv \
       "tests/unit/$bench.sv" > "$build/$bench.build.log" 2>&1; then
    echo "FAIL $bench: build, see $build/$bench.build.log"
    status=1
  elif ! timeout 900 "$build/$bench/$bench" > "$log" 2>&1; then
    tail -n 20 "$log"
    echo "FAIL $bench: run ended abnormally, see $log"
    status=1
  elif grep -q "^PASS $bench" "$log" && ! grep -q "^ERROR" "$log"; then
    echo "PASS $bench"
  else
    grep -E "^ERROR" "$log" | head -20 || true
    echo "FAIL $bench"
    status=1
  fi
done

exit $status
