#!/usr/bin/env bash
# ======================================================================
# ctl_run.sh : control units and top-level smoke tests
# ======================================================================
# usage: tests/unit/ctl_run.sh BUILD_DIR [CASE ...]
set -uo pipefail
build=${1:?build folder required}
shift
cases=("$@")
[ ${#cases[@]} -eq 0 ] && cases=(win_1k work_a)
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$root/rtl
unit=$root/tests/unit
mkdir -p "$build"
build=$(cd "$build" && pwd)
failures=0

# passes only on the testbench's own PASS line
run_check() {
  local name=$1
  local log=$2
  local tag=$3
  shift 3
  if "$@" > "$log" 2>&1 && grep -q "^PASS $tag" "$log"; then
    echo "PASS  $name"
  else
    echo "FAIL  $name (see $log)"
    failures=$((failures + 1))
  fi
}

# ----------------------------------------------------------------------
# Run-time copies of the platform models
# ----------------------------------------------------------------------

# The SRAM model ORs a write into the old word, so the copy writes the
# word plainly. Icarus cannot parse the specify blocks, and the ICG model
# drives its delayed_* nets only from them, so the copies drop the blocks
# and tie the delayed nets to the pins.
platform=$FLOW_HOME/platforms/asap7/verilog
sed -e '/^[[:space:]]*specify/,/endspecify/d' \
    -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
    "$platform/fakeram_256x64.v" > "$build/fakeram_256x64.v"
if ! grep -q 'mem\[addr_in\] <= wd_in;' "$build/fakeram_256x64.v"; then
  echo "FAIL  SRAM model copy: write statement not found"
  exit 1
fi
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

# Verilator does not take the latch primitive, so it gets a behavioural
# latch of the same function.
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

units=("$rtl/tac_capture.v" "$rtl/tac_raw_buffer.v" "$rtl/tac_sequencer.v" "$rtl/tac_out_buffer.v"
       "$rtl/tac_reset_sync.v" "$rtl/tac_clock_gate.v" "$rtl/tac_sram_256x64.v" "$build/fakeram_256x64.v")
top=()
for name in $(python3 -c "import json; print(' '.join(json.load(open('$root/design.json'))['files']))"); do
  top+=("$root/$name")
done
top+=("$build/fakeram_256x64.v")

# ----------------------------------------------------------------------
# Control units with stub datapath
# ----------------------------------------------------------------------

if iverilog -g2012 -o "$build/units_icarus" -s ctl_units_tb "$unit/ctl_units_tb.v" \
    "${units[@]}" "$build/icgx1_model.v" > "$build/units_icarus_build.log" 2>&1; then
  run_check "control units, Icarus" "$build/units_icarus.log" ctl_units_tb vvp -n "$build/units_icarus"
else
  echo "FAIL  control units, Icarus build (see $build/units_icarus_build.log)"
  failures=$((failures + 1))
fi

if verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module ctl_units_tb \
    --Mdir "$build/units_verilator" "$unit/ctl_units_tb.v" "${units[@]}" "$build/icgx1_behavioural.v" \
    > "$build/units_verilator_build.log" 2>&1; then
  run_check "control units, Verilator" "$build/units_verilator.log" ctl_units_tb \
    "$build/units_verilator/Vctl_units_tb"
else
  echo "FAIL  control units, Verilator build (see $build/units_verilator_build.log)"
  failures=$((failures + 1))
fi

# ----------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------

# lint of the synthesizable files alone, warnings listed but not fatal
if verilator --lint-only -Wall -Wno-fatal --top-module hawkbit_tac "${top[@]}" "$build/icgx1_behavioural.v" \
    > "$build/top_lint.log" 2>&1; then
  echo "PASS  hawkbit_tac lint ($(grep -c '^%Warning' "$build/top_lint.log") warnings, see $build/top_lint.log)"
else
  echo "FAIL  hawkbit_tac lint (see $build/top_lint.log)"
  failures=$((failures + 1))
fi

if iverilog -g2012 -o "$build/top_icarus" -s ctl_top_smoke_tb "$unit/ctl_top_smoke_tb.v" \
    "${top[@]}" "$build/icgx1_model.v" > "$build/top_icarus_build.log" 2>&1; then
  # Icarus takes minutes for a 1,024-sample window, so it runs the first case only.
  name=${cases[0]}
  run_check "hawkbit_tac $name, Icarus" "$build/top_icarus_$name.log" ctl_top_smoke_tb \
    vvp -n "$build/top_icarus" +case="$name" +cases="$root/tests/cases"
else
  echo "FAIL  hawkbit_tac, Icarus build (see $build/top_icarus_build.log)"
  failures=$((failures + 1))
fi

if verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module ctl_top_smoke_tb \
    --Mdir "$build/top_verilator" "$unit/ctl_top_smoke_tb.v" "${top[@]}" "$build/icgx1_behavioural.v" \
    > "$build/top_verilator_build.log" 2>&1; then
  for name in "${cases[@]}"; do
    run_check "hawkbit_tac $name, Verilator" "$build/top_verilator_$name.log" ctl_top_smoke_tb \
      "$build/top_verilator/Vctl_top_smoke_tb" +case="$name" +cases="$root/tests/cases"
  done
else
  echo "FAIL  hawkbit_tac, Verilator build (see $build/top_verilator_build.log)"
  failures=$((failures + 1))
fi

echo "$failures failed"
[ "$failures" -eq 0 ]
