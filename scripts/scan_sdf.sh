#!/usr/bin/env bash
# ======================================================================
# scan_sdf.sh : SDF-annotated shift of every scan chain
# ======================================================================
# usage: scripts/scan_sdf.sh BUILD_DIR [NETLIST [CHAINS_TSV]]
#        SCAN_CORNERS (SS FF) and SCAN_SDF_OVERRIDE (an SDF in place of
#        the one written here) serve runs on a bad input.
set -uo pipefail
build=${1:?build folder required}
root=$(cd "$(dirname "$0")/.." && pwd)
results=${RESULTS_DIR:-$root/build/hawkbit_tac/results/asap7/hawkbit_tac/base}
netlist=${2:-$results/6_final.v}
chains=${3:-}
for name in scan_chains_cts.tsv scan_chains.tsv; do
  [ -z "$chains" ] && [ -s "$(dirname "$netlist")/$name" ] && chains=$(dirname "$netlist")/$name
done
odb=${SCAN_ODB:-$results/6_final.odb}
parasitics=${SIGNOFF_DIR:-$root/build/signoff/hawkbit_tac}/parasitics
corners=${SCAN_CORNERS:-SS FF}
chain_count=16
time_limit=3600

fail() {
  echo "SCAN SDF FAILED  $*"
  exit 1
}

[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for tool in openroad iverilog vvp awk timeout python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "$chains" ] || fail "no chain record beside $netlist"
for file in "$netlist" "$chains" "$odb" "$root/tb/scan_flush_tb.v" "$root/tb/scan_sdf_tb.v" \
    "$root/constraints/shift.sdc"; do
  [ -s "$file" ] || fail "missing input $file"
done
mkdir -p "$build" || fail "cannot create $build"
build=$(cd "$build" && pwd)

plusargs=$("$root/scripts/scan_plusargs.sh" "$chains" $chain_count)
[ $? -eq 0 ] || fail "chain record $chains: $plusargs"

# ----------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------

# The run-time copies keep the specify paths that SDF annotates, with
# four edits. The time precision goes from 10 ps to 1 ps. Icarus rejects
# an edge-sensitive ifnone path, which only the set and reset arcs of
# DFFASRHQN use, so those lines go, and it cannot parse the SRAM's
# edge-sensitive full path, which becomes a plain one. Icarus runs no
# timing checks, so every SDFH model checks its own SI window against the
# setup and hold times that scan_sdf_prepare.py takes from the SDF.
platform=$FLOW_HOME/platforms/asap7/verilog
models=$build/models
mkdir -p "$models"
: > "$models/cells_r.v"
for library in "$platform"/stdcell/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_*.v; do
  [ -s "$library" ] || fail "missing cell models $library"
  awk '
    /^`timescale 1ns\/10ps/ { print "`timescale 1ns/1ps"; next }
    /^[[:space:]]*ifnone[[:space:]]*\([[:space:]]*(pos|neg)edge/ { next }
    /^module SDFH/ { scan = 1 }
    /^endmodule/ && scan {
      print ""
      print "\t// SI window"
      print "\tparameter real si_setup = 0.0;"
      print "\tparameter real si_hold  = 0.0;"
      print "\treal si_changed, clk_rose, margin;"
      print "\tinitial begin si_changed = -1.0e6; clk_rose = -1.0e6; end"
      print "\talways @(SI) begin"
      print "\t\tif (SE === 1\x27b1 && clk_rose > 0.0) begin"
      print "\t\t\tmargin = ($realtime - clk_rose) * 1000.0 - si_hold;"
      print "\t\t\tscan_sdf_monitor.hold_checks = scan_sdf_monitor.hold_checks + 1;"
      print "\t\t\tif (margin < scan_sdf_monitor.worst_hold || margin < 0.0) scan_sdf_monitor.hold_seen(margin, $sformatf(\"%m\"));"
      print "\t\tend"
      print "\t\tsi_changed = $realtime;"
      print "\tend"
      print "\talways @(posedge CLK) begin"
      print "\t\tclk_rose = $realtime;"
      print "\t\tmargin = ($realtime - scan_sdf_monitor.clk_rise) * 1000.0;"
      print "\t\tscan_sdf_monitor.clock_edges = scan_sdf_monitor.clock_edges + 1;"
      print "\t\tif (margin < scan_sdf_monitor.earliest_clock || margin > scan_sdf_monitor.latest_clock) scan_sdf_monitor.clock_seen(margin, $sformatf(\"%m\"));"
      print "\t\tif (SE === 1\x27b1) begin"
      print "\t\t\tmargin = ($realtime - si_changed) * 1000.0 - si_setup;"
      print "\t\t\tscan_sdf_monitor.setup_checks = scan_sdf_monitor.setup_checks + 1;"
      print "\t\t\tif (margin < scan_sdf_monitor.worst_setup || margin < 0.0) scan_sdf_monitor.setup_seen(margin, $sformatf(\"%m\"));"
      print "\t\tend"
      print "\tend"
      scan = 0
    }
    { print }
  ' "$library" >> "$models/cells_r.v"
done
cat "$platform/stdcell/empty.v" >> "$models/cells_r.v"
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$models/cells_r.v" > "$models/cells_l.v"
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$models/cells_r.v" > "$models/cells_sl.v"
sed 's/(posedge clk \*> rd_out)/(clk *> rd_out)/' "$platform/fakeram_256x64.v" > "$models/fakeram_256x64.v"

# Stop if an edit of the models did not take
grep -q '^`timescale 1ns/10ps' "$models/cells_r.v"      && fail "cell models left at 10 ps precision"
grep -qE '^[[:space:]]*ifnone.*edge' "$models/cells_r.v" && fail "edge-sensitive ifnone left in the models"
[ "$(grep -c 'parameter real si_setup' "$models/cells_r.v")" -eq "$(grep -c '^module SDFH' "$models/cells_r.v")" ] \
  || fail "SI window not added to every SDFH model"
grep -q '(posedge CLK => (QN' "$models/cells_r.v" || fail "flop paths missing from the models"

# ----------------------------------------------------------------------
# One corner
# ----------------------------------------------------------------------

# SS is simulated with its late delays and FF with its early ones, so
# the slowest links meet setup and the fastest meet hold. Icarus takes
# about ten minutes to annotate the shift paths of one corner, so the two
# corners run side by side on one thread each.
run_corner() {
  local corner=$1 libraries column work sdf start seconds
  case $corner in
    SS) libraries=${SLOW_LIB_FILES:-}; column=max ;;
    FF) libraries=${FAST_LIB_FILES:-}; column=min ;;
    *)  fail "unknown corner $corner" ;;
  esac
  [ -n "$libraries" ] || fail "no Liberty files for $corner (SLOW_LIB_FILES, FAST_LIB_FILES)"
  [ -s "$parasitics/$corner.spef" ] || fail "missing sign-off parasitics $parasitics/$corner.spef"
  work=$build/$corner
  start=$(date +%s)

  # SDF from the routed database, one corner per OpenROAD run
  sdf=${SCAN_SDF_OVERRIDE:-$work/routed.sdf}
  if [ -z "${SCAN_SDF_OVERRIDE:-}" ]; then
    SCAN_CORNER=$corner SCAN_LIB_FILES="$libraries" SCAN_ODB=$odb SCAN_SPEF=$parasitics/$corner.spef \
      SCAN_SDC=$root/constraints/shift.sdc SCAN_SDF=$sdf \
      openroad -threads 1 -no_init -exit "$root/scripts/scan_sdf.tcl" > "$work/sdf.log" 2>&1
    [ $? -eq 0 ] && [ -s "$sdf" ] || { tail -5 "$work/sdf.log"; fail "$corner: SDF not written (see $work/sdf.log)"; }
    grep -E '^Found [0-9]+ (unannotated|partially)' "$work/sdf.log" | sed "s/^/$corner  spef   /"
  fi

  python3 "$root/scripts/scan_sdf_prepare.py" "$sdf" $column scan_flush_tb.dut "$netlist" "$work" \
    > "$work/prepare.log" 2>&1 || { cat "$work/prepare.log"; fail "$corner: SDF not prepared for Icarus"; }
  sed "s/^/$corner  /" "$work/prepare.log"
  cells=$(grep -c '^ (CELL$' "$work/shift.sdf")

  # Build and run
  if ! iverilog -g2012 -gspecify -o "$work/scan_sdf.vvp" \
      -s scan_flush_tb -s scan_sdf_monitor -s scan_sdf_windows "$root/tb/scan_flush_tb.v" "$root/tb/scan_sdf_tb.v" \
      "$work/windows.v" "$work/netlist.v" "$models/cells_r.v" "$models/cells_l.v" "$models/cells_sl.v" "$models/fakeram_256x64.v" \
      > "$work/build.log" 2>&1; then
    tail -5 "$work/build.log"
    fail "$corner: Icarus build (see $work/build.log)"
  fi
  timeout $time_limit vvp -n "$work/scan_sdf.vvp" -sdf-warn +sdf=$work/shift.sdf $plusargs > "$work/shift.log" 2>&1
  local status=$?
  seconds=$(( $(date +%s) - start ))
  [ $status -eq 124 ] && fail "$corner: time-out after $time_limit s"
  [ $status -eq 0 ] || { tail -5 "$work/shift.log"; fail "$corner: simulator exit status $status (see $work/shift.log)"; }

  # ------------------------------------------------------------------
  # Judgement
  # ------------------------------------------------------------------

  # The copy holds no COND entry, so any SDF message at all means that a
  # cell or pin was not annotated.
  grep -E '^(chain|VIOLATION|monitor)' "$work/shift.log" | sed "s/^/$corner  /"
  local messages
  messages=$(grep -cE 'SDF (ERROR|WARNING)' "$work/shift.log")
  echo "$corner  sdf    $cells cells annotated, $messages SDF errors or warnings"
  [ "$messages" -eq 0 ] || { grep -E 'SDF (ERROR|WARNING)' "$work/shift.log" | head -5
                             fail "$corner: $messages SDF errors or warnings (see $work/shift.log)"; }
  grep -q '^SDF DONE' "$work/shift.log" || fail "$corner: annotation did not finish"

  # A run where the delays did not reach the flops has no clock arrival.
  local earliest edges violations passed
  earliest=$(awk '/^monitor  clock arrival/ { print $4 }' "$work/shift.log")
  edges=$(awk '/^monitor  clock edges/ { print $4 }' "$work/shift.log")
  violations=$(awk '/^monitor  violations/ { print $3 }' "$work/shift.log")
  [ -n "$earliest" ] && [ -n "$edges" ] && [ -n "$violations" ] || fail "$corner: monitor report missing"
  awk -v t="$earliest" 'BEGIN { exit !(t >= 10.0) }' \
    || fail "$corner: earliest clock arrival $earliest ps, so the SDF delays did not take"
  [ "$edges" -gt 0 ] || fail "$corner: no scan flop clock edges seen"

  passed=$(grep -cE '^chain +[0-9]+ .* PASS$' "$work/shift.log")
  grep -q '^SCAN FLUSH PASSED' "$work/shift.log" && [ "$passed" -eq $chain_count ] \
    || fail "$corner: $((chain_count - passed)) of $chain_count chains (see $work/shift.log)"
  [ "$violations" -eq 0 ] || fail "$corner: $violations SI window violations (see $work/shift.log)"
  echo "$corner  PASSED  $passed chains in $seconds s"
}

# ----------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------

pending=()
for corner in $corners; do
  mkdir -p "$build/$corner"
  ( run_corner $corner ) > "$build/$corner/record.log" 2>&1 &
  pending+=("$corner:$!")
done

failed=()
summary=()
for job in "${pending[@]}"; do
  corner=${job%%:*}
  wait "${job#*:}" || failed+=("$corner")
  cat "$build/$corner/record.log"
  summary+=("$(sed -n "s/^$corner  PASSED  /$corner /p" "$build/$corner/record.log")")
done

(( ${#failed[@]} )) && fail "${failed[*]}"
echo "SCAN SDF PASSED  $(IFS=,; echo "${summary[*]}" | sed 's/,/, /g')"
