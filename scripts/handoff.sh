#!/usr/bin/env bash
# ======================================================================
# handoff.sh : SoC views of the signed-off block
# ======================================================================
# usage: scripts/handoff.sh OUT_DIR   (environment as the Makefile sets it)
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
tools_root=$(cd "$here/.." && pwd)
out=${1:?usage: scripts/handoff.sh OUT_DIR}
results=${RESULTS_DIR:?RESULTS_DIR must name the flow results}
signoff=${SIGNOFF_DIR:?SIGNOFF_DIR must name the sign-off output folder}
# PROJECT_ROOT lets the views of a run built in another clone take that
# clone's constraints. The run is named by HANDOFF_RUN, and a Liberty
# miss is looked up in signoff/pending under HANDOFF_PENDING.
root=$(cd "${PROJECT_ROOT:-$tools_root}" && pwd)
run=${HANDOFF_RUN:-$results}
pending_key=${HANDOFF_PENDING:-liberty}
python=${PYTHON:-python3}
threads=${THREADS:-2}
: "${FLOW_HOME:?FLOW_HOME must name the ORFS flow directory}"

design=hawkbit_tac
corners=(SS TT FF)
modes=(func shift)
odb=$results/6_final.odb
gds=$results/6_final.gds

fail() {
  echo "handoff: $*" >&2
  exit 1
}

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

inputs=("$odb" "$gds" "$signoff/report.json" "$signoff/parasitics/SS.tcl"
        "$root/constraints/hawkbit_tac.sdc" "$tools_root/scripts/band_record.tcl")
for corner in "${corners[@]}"; do
  inputs+=("$signoff/parasitics/$corner.spef")
  for mode in "${modes[@]}"; do
    inputs+=("$root/constraints/$mode.sdc" "$signoff/timing/$mode/$corner/sta.tcl")
  done
done
for file in "${inputs[@]}"; do
  [[ -s $file ]] || fail "missing input $file"
done

# Liberty lists as sign-off loaded each mode and corner, with its own
# copies of the sequential libraries
liberty_list() {
  local script=$signoff/timing/$1/$2/sta.tcl list
  list=$(sed -n 's/^set ::so::libs \[list \(.*\)\]$/\1/p' "$script" | tr -d '"')
  [[ -n $list ]] || fail "no Liberty list in $script"
  for lib in $list; do
    [[ -s $lib ]] || fail "missing Liberty $lib (from $script)"
  done
  echo "$list"
}

# An earlier hand-off, whole or cut short, is replaced. Any other folder
# is left alone.
if [[ -e $out ]]; then
  [[ -f $out/MANIFEST || -d $out/work || -z $(ls -A "$out") ]] || fail "$out exists and holds no earlier hand-off"
  rm -rf "$out"
fi
work=$out/work
mkdir -p "$work"
out=$(cd "$out" && pwd)
work=$out/work

step() {
  local name=$1
  shift
  echo "== $name"
  if ! "$@" > "$work/$name.log" 2>&1; then
    grep -v 'STA-1212' "$work/$name.log" | tail -n 5 >&2
    fail "$name failed, see $work/$name.log"
  fi
  grep -E '^(handoff|arrival|worst|pins|abstract|netlists|hawkbit_tac|compare|derates)' "$work/$name.log" || true
}

export HANDOFF_ODB=$odb HANDOFF_OUT=$out HANDOFF_WORK=$work HANDOFF_ROOT=$root PYTHON=$python

# ----------------------------------------------------------------------
# Layout, abstract and netlists
# ----------------------------------------------------------------------

cp "$gds" "$out/$design.gds"
step physical openroad -threads "$threads" -no_init -exit "$here/handoff_physical.tcl"

# ----------------------------------------------------------------------
# Constraints and timing models, one openroad run per mode and corner
# ----------------------------------------------------------------------

# Each mode and corner is a chain of its own. Up to THREADS chains run
# at once with one thread each, and their steps are printed when all
# are done. A chain marks its end with a done file.
views() {
  local mode=$1 corner=$2 spef=$signoff/parasitics/$2.spef libs arrivals notes=()
  libs=$(liberty_list "$mode" "$corner")
  arrivals=$work/arrival.$mode.$corner
  HANDOFF_SPEF=$spef HANDOFF_LIBS=$libs HANDOFF_SDC=constraints/$mode.sdc HANDOFF_ARRIVALS=$arrivals \
  HANDOFF_PORT_SLACK=$work/ports.signoff.$mode.$corner \
    step "arrival.$mode.$corner" openroad -threads 1 -no_init -exit "$here/handoff_timing.tcl"

  [[ $corner == SS ]] && notes=(--exceptions "$work/exceptions.$mode")
  step "sdc.$mode.$corner" "$python" "$here/handoff_sdc.py" --root "$root" --sdc "$root/constraints/$mode.sdc" \
    --mode "$mode" --corner "$corner" --arrivals "$arrivals" --out "$out/$design.$mode.$corner.sdc" "${notes[@]}"
  # The hand-off SDC is timed again, so that its port slack can be set
  # beside sign-off's in the manifest.
  HANDOFF_SPEF=$spef HANDOFF_LIBS=$libs HANDOFF_SDC=$out/$design.$mode.$corner.sdc HANDOFF_ROOT=$out \
  HANDOFF_ARRIVALS= HANDOFF_PORT_SLACK=$work/ports.handoff.$mode.$corner \
    step "ports.$mode.$corner" openroad -threads 1 -no_init -exit "$here/handoff_timing.tcl"

  step "view_sdc.$mode.$corner" "$python" "$here/handoff_sdc.py" --root "$root" --sdc "$root/constraints/$mode.sdc" \
    --mode "$mode" --corner "$corner" --arrivals "$arrivals" --out "$work/view.$mode.$corner.sdc" --view

  # Latest view for read_liberty -max, earliest for -min, both with
  # sign-off's derates
  HANDOFF_SPEF=$spef HANDOFF_LIBS=$libs HANDOFF_SDC=$work/view.$mode.$corner.sdc \
  HANDOFF_LIBRARY=${design}_${mode}_$corner HANDOFF_LIBERTY=$out/$design.$mode.$corner.lib \
  HANDOFF_MIN_LIBRARY=${design}_${mode}_${corner}_min HANDOFF_MIN_LIBERTY=$out/$design.$mode.$corner.min.lib \
    step "liberty.$mode.$corner" openroad -threads 1 -no_init -exit "$here/handoff_liberty.tcl"
}

chain() {
  (views "$1" "$2") > "$work/views.$1.$2.out" 2>&1
  touch "$work/views.$1.$2.done"
}

for corner in "${corners[@]}"; do
  cp "$signoff/parasitics/$corner.spef" "$out/$design.$corner.spef"
  for mode in "${modes[@]}"; do
    chain "$mode" "$corner" &
    while (( $(jobs -rp | wc -l) >= threads )); do
      wait -n || true
    done
  done
done
wait

failed=()
for corner in "${corners[@]}"; do
  for mode in "${modes[@]}"; do
    cat "$work/views.$mode.$corner.out"
    [[ -f $work/views.$mode.$corner.done ]] || failed+=("$mode.$corner")
  done
done
(( ${#failed[@]} == 0 )) || fail "views of ${failed[*]} not written"

{
  echo "Timing exceptions of $design and the reason given for each"
  echo
  for mode in "${modes[@]}"; do
    cat "$work/exceptions.$mode"
  done
} > "$out/exceptions.txt"

# ----------------------------------------------------------------------
# Liberty views against the flat block
# ----------------------------------------------------------------------

# A difference over the tolerance is a finding about the views: the
# hand-off goes on, the manifest carries it, and the run fails at the
# end unless signoff/pending lists it. A missing summary stops here.
echo "== liberty_compare"
liberty_status=0
RESULTS_DIR=$results SIGNOFF_DIR=$signoff HANDOFF_DIR=$out FLOW_HOME=$FLOW_HOME THREADS=$threads \
COMPARE_OUT=$out/liberty_compare.txt COMPARE_WORK=$work \
  openroad -threads "$threads" -no_init -exit "$here/handoff_compare.tcl" > "$work/liberty_compare.log" 2>&1 \
  || liberty_status=$?
[[ -s $out/liberty_compare.txt ]] || fail "no Liberty comparison, see $work/liberty_compare.log"
tail -n 1 "$out/liberty_compare.txt"

# ----------------------------------------------------------------------
# Stage slack record
# ----------------------------------------------------------------------

# The record exits 1 when the band fails. That is a finding to report,
# not a failed step, so only a missing table stops the hand-off.
echo "== band"
band_status=0
(cd "$tools_root" && RECORD_ODB=$odb SPEF_SLOW=$signoff/parasitics/SS.spef \
  SLOW_LIB_FILES="$(liberty_list func SS)" TAC_SDC_FILE=$root/constraints/hawkbit_tac.sdc \
  openroad -threads "$threads" -no_init -exit scripts/band_record.tcl) > "$work/band.log" 2>&1 || band_status=$?
"$python" "$here/handoff_band.py" --record "$tools_root/scripts/band_record.tcl" --status "$band_status" \
  "$work/band.log" "$out/band.txt" || fail "no stage slack record, see $work/band.log"

# ----------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------

"$python" "$here/handoff_manifest.py" --out "$out" --run "$run" --design "$design" \
  --odb "$odb" --signoff "$signoff" --project "$root" --tools "$tools_root" \
  || fail "manifest not written"
echo "handoff: views in $out"
if (( liberty_status )); then
  if grep -q "^$pending_key " "$root/signoff/pending"; then
    echo "handoff: Liberty comparison open, listed in signoff/pending as $pending_key"
  else
    fail "the Liberty views differ from the flat block (liberty_compare.txt)"
  fi
fi
