#!/usr/bin/env bash
# ======================================================================
# scan_flush.sh : shift test of every scan chain on the gate netlist
# ======================================================================
# usage: scripts/scan_flush.sh BUILD_DIR [NETLIST [CHAINS_TSV]]
set -uo pipefail
build=${1:?build folder required}
root=$(cd "$(dirname "$0")/.." && pwd)
results=$root/build/hawkbit_tac/results/asap7/hawkbit_tac/base
netlist=${2:-$results/6_final.v}
chains=${3:-$(dirname "$netlist")/scan_chains.tsv}
chain_count=16
time_limit=600

fail() {
  echo "SCAN FLUSH FAILED  $*"
  exit 1
}

[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for tool in iverilog vvp awk timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in "$netlist" "$chains" "$root/tb/scan_flush_tb.v"; do
  [ -s "$file" ] || fail "missing input $file"
done
mkdir -p "$build" || fail "cannot create $build"
build=$(cd "$build" && pwd)

# ----------------------------------------------------------------------
# Chain record
# ----------------------------------------------------------------------

# Every chain must be listed with positions 0 to length - 1 on one clock.
plusargs=$(awk -F '\t' -v count=$chain_count '
  function error(message) { print "ERROR " message; bad = 1; exit 1 }
  NR == 1 {
    if ($0 != "chain\tposition\tclock\tinstance") error("header " $0)
    next
  }
  NF != 4 || $1 !~ /^[0-9]+$/ || $2 !~ /^[0-9]+$/ { error("line " NR ": " $0) }
  {
    chain = $1 + 0
    if (chain >= count)                             error("chain " chain " out of range")
    if ($2 + 0 != length_of[chain])                 error("chain " chain " position " $2 " out of order")
    if ($3 != "clk" && $3 != "csr_clk")             error("chain " chain " on clock " $3)
    if (chain in clock_of && clock_of[chain] != $3) error("chain " chain " on two clocks")
    clock_of[chain] = $3
    length_of[chain]++
  }
  END {
    if (bad) exit 1
    mask = 0
    for (chain = 0; chain < count; chain++) {
      if (!(chain in clock_of)) error("chain " chain " not listed")
      printf "+length%d=%d ", chain, length_of[chain]
      if (clock_of[chain] == "csr_clk") mask += 2 ^ chain
    }
    printf "+csr_chains=%x\n", mask
  }
' "$chains")
[ $? -eq 0 ] || fail "chain record $chains: $plusargs"

# ----------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------

# Icarus cannot parse the specify blocks, and the sequential models drive
# their delayed_* nets only from them, so the run-time copies drop the
# timing sections and tie the delayed nets to the pins. Flop and latch
# outputs get 10 ps, because in zero delay a flop behind a deeper clock
# tree samples its neighbour's new Q and the chain loses a bit.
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

# The LVT cells have the same functions as the RVT ones
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$models/cells_r.v" > "$models/cells_l.v"
sed '/^[[:space:]]*specify/,/endspecify/d' "$platform/fakeram_256x64.v" > "$models/fakeram_256x64.v"

# Stop if an edit of the models did not take
grep -q 'buf #(0.01) (QN, int_fwire_IQN);' "$models/cells_r.v" || fail "flop output delay not applied"
grep -q 'assign delayed_CLK = CLK;'         "$models/cells_r.v" || fail "delayed nets not tied"
grep -q 'specify'                           "$models/cells_r.v" && fail "specify blocks left in the models"

# ----------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------

echo "netlist  $netlist"
echo "chains   $chains"
if ! iverilog -g2012 -o "$build/scan_flush.vvp" -s scan_flush_tb \
    "$root/tb/scan_flush_tb.v" "$netlist" "$models/cells_r.v" "$models/cells_l.v" \
    "$models/fakeram_256x64.v" > "$build/scan_flush_build.log" 2>&1; then
  tail -5 "$build/scan_flush_build.log"
  fail "Icarus build (see $build/scan_flush_build.log)"
fi

timeout $time_limit vvp -n "$build/scan_flush.vvp" $plusargs > "$build/scan_flush.log" 2>&1
status=$?
grep -E '^(chain|ERROR)' "$build/scan_flush.log"
[ $status -eq 124 ] && fail "time-out after $time_limit s"
[ $status -eq 0 ] || fail "simulator exit status $status (see $build/scan_flush.log)"

passed=$(grep -cE '^chain +[0-9]+ .* PASS$' "$build/scan_flush.log")
grep -q '^SCAN FLUSH PASSED' "$build/scan_flush.log" && [ "$passed" -eq $chain_count ] \
  || fail "$((chain_count - passed)) of $chain_count chains (see $build/scan_flush.log)"
grep '^SCAN FLUSH PASSED' "$build/scan_flush.log"
