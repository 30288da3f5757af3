#!/usr/bin/env bash
# ======================================================================
# records.sh : the project's own records on the final design
# ======================================================================
# usage: scripts/records.sh OUT_DIR   (environment as the Makefile sets it)
set -uo pipefail

out=$1
mkdir -p "$out"
results=${RESULTS_DIR:?RESULTS_DIR must name the flow results}
final_odb=$results/6_final.odb
final_netlist=$results/6_final.v
signoff_dir=${SIGNOFF_DIR:-build/signoff/hawkbit_tac}
failed=()

# A design made by an ECO on a signed-off database keeps that build's
# floorplan and placement (PLACEMENT_DIR), and the records that read
# them say so in their logs.
placement=${PLACEMENT_DIR:-$results}
declare -A notes=()
if [[ $(realpath -m "$placement") != $(realpath -m "$results") ]]; then
  for name in floorplan utilization area_start area_place; do
    notes[$name]="note: floorplan and placement of $placement, which the final design keeps"
  done
fi

record() {
  local name=$1
  shift
  echo "== $name"
  : > "$out/$name.log"
  if [[ -n ${notes[$name]:-} ]]; then
    echo "${notes[$name]}" | tee -a "$out/$name.log"
  fi
  if "$@" >> "$out/$name.log" 2>&1; then
    tail -n 1 "$out/$name.log"
  else
    tail -n 3 "$out/$name.log"
    failed+=("$name")
  fi
}

for file in "$final_odb" "$final_netlist" "$placement/2_floorplan.odb"; do
  if [[ ! -f $file ]]; then
    echo "records: missing $file"
    exit 1
  fi
done

# Timing records on the flow's extracted parasitics beside the database.
# The band is timed as sign-off times mode func, on the extraction of the
# last sign-off run.
export RECORD_ODB=$final_odb
export FLOORPLAN_ODB=$placement/2_floorplan.odb
export PLACED_ODB=$placement/3_place.odb
signoff_spef=$signoff_dir/parasitics/SS.spef
if [[ ! -s $signoff_spef ]]; then
  echo "records: missing $signoff_spef, run the sign-off command first"
  exit 1
fi

# A database written outside the flow has no extraction beside it, so
# the clock record reads both corners of the sign-off run instead.
clock_spef=()
if [[ ! -s $results/6_final.spef ]]; then
  clock_spef=(SPEF_SLOW="$signoff_spef" SPEF_FAST="$signoff_dir/parasitics/FF.spef")
  notes[clock]="note: no 6_final.spef beside the database, so the clock record reads SS.spef and FF.spef of $signoff_dir/parasitics"
fi

record band        env SPEF_SLOW="$signoff_spef" openroad -threads 2 -no_init -exit scripts/band_record.tcl
if [[ -n ${LATENCY_BASE:-} ]]; then
  record latency   python3 scripts/latency_record.py "$signoff_dir/report.json" "${DESIGN_JSON:-design.json}" "$LATENCY_BASE"
fi
record fanout      openroad -threads 2 -no_init -exit scripts/fanout_record.tcl
record clock       env "${clock_spef[@]}" openroad -threads 2 -no_init -exit scripts/clock_record.tcl
record vt          openroad -threads 2 -no_init -exit scripts/vt_record.tcl
record utilization openroad -threads 2 -no_init -exit scripts/utilization_record.tcl
record floorplan   env RESULTS_DIR="$placement" openroad -threads 2 -no_init -exit scripts/check_floorplan.tcl
record hold        openroad -threads 2 -no_init -exit scripts/hold_record.tcl
record area_start  env RECORD_ODB="$FLOORPLAN_ODB" openroad -threads 2 -no_init -exit scripts/area_record.tcl
record area_place  env RECORD_ODB="$PLACED_ODB" RECORD_SLACK=1 openroad -threads 2 -no_init -exit scripts/area_record.tcl
record area        env RECORD_SKEW=1 SPEF_SLOW="$signoff_spef" openroad -threads 2 -no_init -exit scripts/area_record.tcl

# Gate-level simulations of the final netlist. The chains are traced on
# the final database, since an ECO inserts flops into them after the
# flow has recorded them. The SDF shift reads the parasitics of the last
# sign-off run, so it fails when no sign-off has run.
chains=$out/scan_chains.tsv
rm -f "$chains"
record scan_trace  env SCAN_TRACE_OUT="$chains" openroad -threads 2 -no_init -exit scripts/scan_trace.tcl
record chains      scripts/scan_flush.sh "$out/chains" "$final_netlist" "$chains"
record scan_sdf    scripts/scan_sdf.sh "$out/scan_sdf" "$final_netlist" "$chains"
record xprop       scripts/xprop.sh "$out/xprop" "$final_netlist"

if (( ${#failed[@]} )); then
  echo "records: failed: ${failed[*]}"
  exit 1
fi
echo "records: all passed"
