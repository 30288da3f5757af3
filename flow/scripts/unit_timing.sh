#!/usr/bin/env bash
# ======================================================================
# unit_timing.sh : quick slow-corner depth estimate of one RTL unit
# ======================================================================
# usage: flow/scripts/unit_timing.sh TOP OUTDIR FILE.v [FILE.v ...]
# Maps TOP to ASAP7 RVT cells at SS with Yosys and ABC, then reports the
# worst register-to-register paths in OpenSTA with no wire load. The
# figures are estimates for cutting stages, not sign-off.
set -euo pipefail
top=$1
out=$2
shift 2
mkdir -p "$out"
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# unzipped SS views
libs=()
for group in AO_RVT_SS_nldm_211120 INVBUF_RVT_SS_nldm_220122 OA_RVT_SS_nldm_211120 SIMPLE_RVT_SS_nldm_211120; do
  zcat "$lib_dir/asap7sc7p5t_$group.lib.gz" > "$out/$group.lib"
  libs+=("$out/$group.lib")
done
cp "$lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" "$out/SEQ.lib"
libs+=("$out/SEQ.lib")

abc_libs=""
for lib in "${libs[@]}"; do
  abc_libs="$abc_libs -liberty $lib"
done

# synthesis
TMPDIR=/tmp yosys -q -l "$out/yosys.log" -p "
read_verilog -sv $*
hierarchy -top $top
synth -top $top -flatten -booth -extra-map $FLOW_HOME/platforms/common/lcu_kogge_stone.v
dfflibmap -liberty $out/SEQ.lib
abc -D 909 $abc_libs -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*
opt_clean
stat $abc_libs
write_verilog -noattr $out/netlist.v
" > /dev/null
grep -A3 'Chip area' "$out/yosys.log" | head -4 || true
grep -E 'cells$|Number of cells' "$out/yosys.log" | tail -1 || true

# timing
cat > "$out/sta.tcl" <<TCL
foreach lib {${libs[*]}} { read_liberty \$lib }
read_verilog $out/netlist.v
link_design $top
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty 30 [get_clocks clk]
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -group_path_count 3 -format end
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -fields {fanout}
report_worst_slack -max
exit
TCL
sta -no_init -exit "$out/sta.tcl" 2>&1 | tee "$out/sta.log" | tail -60
