#!/usr/bin/env bash
# ======================================================================
# csr_run.sh : build and run the register file unit tests
# ======================================================================
# usage: tests/unit/csr_run.sh BUILD_DIR
set -uo pipefail
build=${1:?build folder required}
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$root/rtl
unit=$root/tests/unit
mkdir -p "$build"
failures=0

# passes only on the testbench's own PASSED line
run_check() {
  local name=$1
  local log=$2
  shift 2
  if "$@" > "$log" 2>&1 && grep -q "TEST PASSED" "$log"; then
    echo "PASS  $name"
  else
    echo "FAIL  $name (see $log)"
    failures=$((failures + 1))
  fi
}

# register file, Icarus
for lanes in 4 6 8; do
  out=$build/icarus_lanes$lanes
  mkdir -p "$out"
  if iverilog -g2005 -Wall -o "$out/sim" -P tac_csr_tb.LANES=$lanes \
      "$unit/tac_csr_tb.v" "$rtl/tac_csr.v" "$rtl/tac_reset_sync.v" > "$out/build.log" 2>&1; then
    run_check "tac_csr icarus LANES=$lanes" "$out/run.log" vvp -n "$out/sim"
  else
    echo "FAIL  tac_csr icarus LANES=$lanes build (see $out/build.log)"
    failures=$((failures + 1))
  fi
done

# register file, Verilator
for lanes in 4 6 8; do
  out=$build/verilator_lanes$lanes
  if verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style \
      --top-module tac_csr_tb -GLANES=$lanes -GSEED=$((lanes * 7)) --Mdir "$out" \
      "$unit/tac_csr_tb.v" "$rtl/tac_csr.v" "$rtl/tac_reset_sync.v" > "$build/verilator_build$lanes.log" 2>&1; then
    run_check "tac_csr verilator LANES=$lanes" "$out/run.log" "$out/Vtac_csr_tb"
  else
    echo "FAIL  tac_csr verilator LANES=$lanes build (see $build/verilator_build$lanes.log)"
    failures=$((failures + 1))
  fi
done

# wrappers, against run-time copies of the platform models
# Icarus cannot parse the specify blocks, and the ICG model drives its
# delayed_* nets only from them, so the copies drop the blocks and tie
# the delayed nets to the pins.
platform=$FLOW_HOME/platforms/asap7/verilog
sed '/^[[:space:]]*specify/,/endspecify/d' "$platform/fakeram_256x64.v" > "$build/fakeram_256x64.v"
awk '
  /^primitive altos_latch \(/ && !latch_done { keep = 1 }
  /^module ICGx1_ASAP7_75t_R / { keep = 1 }
  /^[[:space:]]*specify/ { skip = 1 }
  keep && !skip { print }
  keep && /wire delayed_ENA, delayed_SE, delayed_CLK;/ {
    print "\tassign delayed_ENA = ENA;"
    print "\tassign delayed_SE = SE;"
    print "\tassign delayed_CLK = CLK;"
  }
  /endspecify/ { skip = 0 }
  /^endprimitive/ && keep { keep = 0; latch_done = 1 }
  /^endmodule/ { keep = 0 }
' "$platform/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$build/icgx1_model.v"
if iverilog -g2012 -o "$build/wrappers_sim" "$unit/csr_wrappers_tb.v" \
    "$rtl/tac_clock_gate.v" "$rtl/tac_sram_256x64.v" \
    "$build/fakeram_256x64.v" "$build/icgx1_model.v" > "$build/wrappers_build.log" 2>&1; then
  run_check "tac_clock_gate and tac_sram_256x64" "$build/wrappers_run.log" vvp -n "$build/wrappers_sim"
else
  echo "FAIL  wrappers build (see $build/wrappers_build.log)"
  failures=$((failures + 1))
fi

echo "$failures failed"
[ "$failures" -eq 0 ]
