#!/usr/bin/env bash
# ============================================================================
# run_host.sh : build and run the unit testbenches with Verilator
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit}
threads=${THREADS:-4}
mkdir -p "$build"

rtl=$root/rtl
unit=$root/tests/unit
status=0

# Each bench must print its PASS line and exit cleanly. A build failure,
# a crash, a time-out or a missing line counts as a failure.
run_bench() {
  local top=$1
  shift
  local obj=$build/$top
  local log=$build/$top.log
  echo "== $top"
  if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
       --top-module "$top" --Mdir "$obj" -o "$top" "$@" > "$build/$top.build.log" 2>&1; then
    echo "FAIL $top: build, see $build/$top.build.log"
    status=1
    return
  fi
  if ! timeout 600 "$obj/$top" > "$log" 2>&1; then
    tail -n 20 "$log"
    echo "FAIL $top: run ended abnormally, see $log"
    status=1
    return
  fi
  grep -E "^(ERROR|FIGURE|COVER)" "$log" || true
  if grep -q "^PASS $top" "$log" && ! grep -q "^ERROR" "$log"; then
    echo "PASS $top"
  else
    tail -n 5 "$log"
    echo "FAIL $top"
    status=1
  fi
}

run_bench axi_regs_tb \
  "$rtl/reset_sync.sv" "$rtl/axi_regs_core.sv" "$rtl/axi_regs.sv" "$rtl/sram_256x64.sv" \
  "$unit/RM_IHPSG13_1P_256x64_c2_bm_bist.sv" "$unit/axi_regs_tb.sv"

run_bench wrappers_tb \
  "$rtl/sram_256x64.sv" "$rtl/clock_gate.sv" \
  "$unit/RM_IHPSG13_1P_256x64_c2_bm_bist.sv" "$unit/sg13g2_slgcp_1.sv" "$unit/wrappers_tb.sv"

run_bench step_sequencer_tb --assert \
  "$rtl/xfmr_pkg.sv" "$rtl/clock_gate.sv" "$rtl/step_sequencer.sv" "$rtl/core_regs.sv" \
  "$unit/sg13g2_slgcp_1.sv" "$unit/step_sequencer_tb.sv"

run_bench output_stage_tb --assert \
  "$rtl/xfmr_pkg.sv" "$rtl/clock_gate.sv" "$rtl/output_stage.sv" \
  "$unit/sg13g2_slgcp_1.sv" "$unit/output_stage_tb.sv"

exit $status
