#!/usr/bin/env bash
# ======================================================================
# reset_run.sh : fit lane across minimum core resets, gate closed
# ======================================================================
# usage: tests/unit/reset_run.sh BUILD_DIR
set -uo pipefail
build=${1:?build folder required}
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$root/rtl
unit=$root/tests/unit
mkdir -p "$build"
build=$(cd "$build" && pwd)

# Behavioural model of the ICG, so that the test needs no platform files.
# The latch is transparent while CLK is low, as in the library cell.
cat > "$build/icgx1_behavioural.v" <<'VERILOG'
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input  ENA, SE, CLK;
    reg    enable_latch;
    always @(CLK or ENA or SE)
        if (!CLK)
            enable_latch = ENA | SE;
    assign GCLK = CLK & enable_latch;
endmodule
VERILOG

# expected sums from the reference model
if ! python3 "$unit/lane_reset_vectors.py" "$build/lane_reset.txt" > "$build/vectors.log" 2>&1; then
  echo "FAIL  lane_reset vectors (see $build/vectors.log)"
  exit 1
fi

if ! iverilog -g2012 -o "$build/lane_reset_sim" -s lane_reset_tb "$unit/lane_reset_tb.v" \
    "$rtl/tac_fit_lane.v" "$rtl/tac_reset_copy.v" "$rtl/tac_reset_sync.v" "$rtl/tac_clock_gate.v" \
    "$build/icgx1_behavioural.v" > "$build/build.log" 2>&1; then
  echo "FAIL  lane_reset build (see $build/build.log)"
  exit 1
fi

# passes only on the testbench's own PASS line
vvp -n "$build/lane_reset_sim" +vectors="$build/lane_reset.txt" > "$build/run.log" 2>&1
grep -E "^(PASS|FAIL)" "$build/run.log"
if grep -q "^PASS lane_reset" "$build/run.log"; then
  echo "PASS  fit lane across minimum core resets"
else
  echo "FAIL  fit lane across minimum core resets (see $build/run.log)"
  exit 1
fi
