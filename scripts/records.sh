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
failed=()

record() {
  local name=$1
  shift
  echo "== $name"
  if "$@" > "$out/$name.log" 2>&1; then
    tail -n 1 "$out/$name.log"
  else
    tail -n 3 "$out/$name.log"
    failed+=("$name")
  fi
}

for file in "$final_odb" "$final_netlist" "$results/2_floorplan.odb"; do
  if [[ ! -f $file ]]; then
    echo "records: missing $file"
    exit 1
  fi
done

# Timing records on the flow's extracted parasitics beside the database.
# The band is timed as sign-off times mode func, on the extraction of the
# last sign-off run.
export RECORD_ODB=$final_odb
export FLOORPLAN_ODB=$results/2_floorplan.odb
export PLACED_ODB=$results/3_place.odb
signoff_spef=${SIGNOFF_DIR:-build/signoff/hawkbit_tac}/parasitics/SS.spef
if [[ ! -s $signoff_spef ]]; then
  echo "records: missing $signoff_spef, run the sign-off command first"
  exit 1
fi
record band        env SPEF_SLOW="$signoff_spef" openroad -threads 2 -no_init -exit scripts/band_record.tcl
record fanout      openroad -threads 2 -no_init -exit scripts/fanout_record.tcl
record clock       openroad -threads 2 -no_init -exit scripts/clock_record.tcl
record vt          openroad -threads 2 -no_init -exit scripts/vt_record.tcl
record utilization openroad -threads 2 -no_init -exit scripts/utilization_record.tcl
record floorplan   openroad -threads 2 -no_init -exit scripts/check_floorplan.tcl
record hold        openroad -threads 2 -no_init -exit scripts/hold_record.tcl
record area_start  env RECORD_ODB="$FLOORPLAN_ODB" openroad -threads 2 -no_init -exit scripts/area_record.tcl
record area_place  env RECORD_ODB="$PLACED_ODB" RECORD_SLACK=1 openroad -threads 2 -no_init -exit scripts/area_record.tcl
record area        env RECORD_SKEW=1 SPEF_SLOW="$signoff_spef" openroad -threads 2 -no_init -exit scripts/area_record.tcl

# Gate-level simulations of the final netlist. The SDF shift reads the
# parasitics of the last sign-off run (SIGNOFF_DIR, by default its own
# folder), so it fails when no sign-off has run.
record chains      scripts/scan_flush.sh "$out/chains" "$final_netlist"
record scan_sdf    scripts/scan_sdf.sh "$out/scan_sdf" "$final_netlist"
record xprop       scripts/xprop.sh "$out/xprop" "$final_netlist"

if (( ${#failed[@]} )); then
  echo "records: failed: ${failed[*]}"
  exit 1
fi
echo "records: all passed"
