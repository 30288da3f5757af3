#!/usr/bin/env bash
# ======================================================================
# scan_flush.sh : shift test of every scan chain on the gate netlist
# ======================================================================
# usage: scripts/scan_flush.sh BUILD_DIR [NETLIST [CHAINS_TSV]]
set -uo pipefail
build=${1:?build folder required}
root=$(cd "$(dirname "$0")/.." && pwd)
results=${RESULTS_DIR:-$root/build/hawkbit_tac/results/asap7/hawkbit_tac/base}
netlist=${2:-$results/6_final.v}
# The clock tree stage relinks the chains by leaf and records the new
# order beside the placement record, so that one is used where it exists.
chains=${3:-}
for name in scan_chains_cts.tsv scan_chains.tsv; do
  [ -z "$chains" ] && [ -s "$(dirname "$netlist")/$name" ] && chains=$(dirname "$netlist")/$name
done
chain_count=16
time_limit=600

fail() {
  echo "SCAN FLUSH FAILED  $*"
  exit 1
}

[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for tool in iverilog vvp awk timeout python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "$chains" ] || fail "no chain record beside $netlist"
for file in "$netlist" "$chains" "$root/tb/scan_flush_tb.v"; do
  [ -s "$file" ] || fail "missing input $file"
done
mkdir -p "$build" || fail "cannot create $build"
build=$(cd "$build" && pwd)

# ----------------------------------------------------------------------
# Chain record
# ----------------------------------------------------------------------

plusargs=$("$root/scripts/scan_plusargs.sh" "$chains" $chain_count)
[ $? -eq 0 ] || fail "chain record $chains: $plusargs"

# ----------------------------------------------------------------------
# Chains against every register
# ----------------------------------------------------------------------

# Registers are told from logic by their Liberty function groups, so a
# flop of any kind in the netlist is counted, on a chain or not.
libraries=${SLOW_LIB_FILES:-}
[ -n "$libraries" ] || fail "SLOW_LIB_FILES is not set, so no register can be told from logic"
# The synthesis netlist beside it, if any, accounts for registers that
# later stages removed. A failed census is reported after the shift.
synthesis=$(dirname "$netlist")/1_2_yosys.v
[ -s "$synthesis" ] && compare="--synthesis $synthesis" || compare=""
python3 "$root/scripts/scan_census.py" $compare "$netlist" "$chains" $libraries \
  > "$build/scan_census.log" 2>&1
census=$?
cat "$build/scan_census.log"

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

# The LVT and SLVT cells have the same functions as the RVT ones
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$models/cells_r.v" > "$models/cells_l.v"
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$models/cells_r.v" > "$models/cells_sl.v"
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
    "$root/tb/scan_flush_tb.v" "$netlist" "$models/cells_r.v" "$models/cells_l.v" "$models/cells_sl.v" \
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
[ $census -eq 0 ] || fail "census: $(tail -n 1 "$build/scan_census.log")"
grep '^SCAN FLUSH PASSED' "$build/scan_flush.log"
