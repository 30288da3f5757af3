#!/usr/bin/env bash
# ======================================================================
# xprop.sh : four-state reset test of the gate netlist
# ======================================================================
# usage: scripts/xprop.sh BUILD_DIR [NETLIST [+reset_cycles=N]]
#        XPROP_BENCH names the testbench of a patched design.
set -uo pipefail
build=${1:?build folder required}
root=$(cd "$(dirname "$0")/.." && pwd)
results=${RESULTS_DIR:-$root/build/hawkbit_tac/results/asap7/hawkbit_tac/base}
netlist=${2:-$results/6_final.v}
bench=${XPROP_BENCH:-$root/tb/xprop_tb.v}
shift $(( $# < 2 ? $# : 2 ))
time_limit=600

fail() {
  echo "XPROP FAILED  $*"
  exit 1
}

[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for tool in iverilog vvp awk timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in "$netlist" "$bench"; do
  [ -s "$file" ] || fail "missing input $file"
done
mkdir -p "$build" || fail "cannot create $build"
build=$(cd "$build" && pwd)

# ----------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------

# Icarus cannot parse the specify blocks, and the sequential models drive
# their delayed_* nets only from them, so the run-time copies drop the
# timing sections and tie the delayed nets to the pins. Flop and latch
# outputs get 10 ps, because in zero delay a flop behind a deeper clock
# tree samples its neighbour's new Q. No model initialises a flop, so
# every flop and SRAM output starts at X.
platform=$FLOW_HOME/platforms/asap7/verilog
models=$build/models
mkdir -p "$models"
: > "$models/cells_r.v"
for library in "$platform"/stdcell/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_*.v; do
  [ -s "$library" ] || fail "missing cell models $library"
  awk '
    /^[[:space:]]*\/\/ Timing/ || /^[[:space:]]*specify/ { skip = 1 }
    skip { if (/endspecify/) skip = 0; next }
    /^[[:space:]]*buf \(QN?,/ { sub(/buf \(/, "buf #(0.01) (") }
    { print }
    /^[[:space:]]*wire delayed_/ {
      list = $0
      sub(/^[[:space:]]*wire[[:space:]]*/, "", list)
      sub(/;.*/, "", list)
      count = split(list, names, /[[:space:]]*,[[:space:]]*/)
      for (i = 1; i <= count; i++) {
        if (names[i] ~ /__bar$/) continue
        pin = names[i]
        sub(/^delayed_/, "", pin)
        printf "\tassign %s = %s;\n", names[i], pin
      }
    }
  ' "$library" >> "$models/cells_r.v"
done
cat "$platform/stdcell/empty.v" >> "$models/cells_r.v"

# The LVT and SLVT cells have the same functions as the RVT ones
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$models/cells_r.v" > "$models/cells_l.v"
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$models/cells_r.v" > "$models/cells_sl.v"

# The SRAM model ORs a write into the old word, so the copy writes the
# word plainly.
sed -e '/^[[:space:]]*specify/,/endspecify/d' \
    -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
    "$platform/fakeram_256x64.v" > "$models/fakeram_256x64.v"

# Stop if an edit of the models did not take
grep -q 'buf #(0.01) (QN, int_fwire_IQN);' "$models/cells_r.v"        || fail "flop output delay not applied"
grep -q 'assign delayed_CLK = CLK;'         "$models/cells_r.v"        || fail "delayed nets not tied"
grep -q 'specify'                           "$models/cells_r.v"        && fail "specify blocks left in the models"
grep -q 'mem\[addr_in\] <= wd_in;'          "$models/fakeram_256x64.v" || fail "SRAM write not replaced"

# ----------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------

echo "netlist  $netlist"
echo "bench    $bench"
if ! iverilog -g2012 -o "$build/xprop.vvp" -s xprop_tb \
    "$bench" "$netlist" "$models/cells_r.v" "$models/cells_l.v" "$models/cells_sl.v" \
    "$models/fakeram_256x64.v" > "$build/xprop_build.log" 2>&1; then
  tail -5 "$build/xprop_build.log"
  fail "Icarus build (see $build/xprop_build.log)"
fi

timeout $time_limit vvp -n "$build/xprop.vvp" "$@" > "$build/xprop.log" 2>&1
status=$?
grep -E '^(reset|output|ERROR|XPROP FAILED)' "$build/xprop.log"
[ $status -eq 124 ] && fail "time-out after $time_limit s"
[ $status -eq 0 ] || fail "simulator exit status $status (see $build/xprop.log)"
grep -q '^XPROP PASSED' "$build/xprop.log" || fail "see $build/xprop.log"
grep '^XPROP PASSED' "$build/xprop.log"
