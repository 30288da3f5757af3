# ======================================================================
# route_repair.tcl : nets of the router's last violations rerouted
# ======================================================================

# Detailed routing can stop with a violation that it no longer moves (one
# M1 spacing in release-1.5). The nets named in its report lose their
# wires and are routed again in one incremental session, on the ECO
# database, before the fill.
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design 5_3_eco.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc violation_nets {report} {
  set nets {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [split [string trim $sources]] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          dict set nets $name 1
        }
      }
    }
  }
  close $file
  dict keys $nets
}

set report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file readable $report]} {
  error "route_repair: no router report $report"
}
set names [violation_nets $report]
puts "route_repair: [llength $names] nets in the router's violations: $names"

if {[llength $names]} {
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "route_repair: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set repaired $::env(REPORTS_DIR)/5_3_route_repair_drc.rpt
  detailed_route -output_drc $repaired -output_maze $::env(RESULTS_DIR)/maze_repair.log -verbose 1
  set left [violation_nets $repaired]
  if {[llength $left]} {
    error "route_repair: violations left on [llength $left] nets: $left"
  }
  puts "route_repair: no violation left"
}

orfs_write_db $::env(RESULTS_DIR)/5_3_eco_repair.odb
