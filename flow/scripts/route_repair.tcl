# ======================================================================
# route_repair.tcl : cells at the router's last violations mirrored
# ======================================================================

# Detailed routing can stop with a violation that its iterations no
# longer move. In release-1.5 one M1 spacing at the west edge of a
# NAND5xp2 came back when only its two nets were routed again, since it
# lies in the cell's pin access. The cell on both nets of a violation is
# therefore mirrored in its site, which turns its pins away from its
# neighbour, and each of its nets is routed again in one incremental
# session, on the ECO database before the fill.
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design 5_3_eco.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Returns a list of violations, each a list of net names.
proc violations {report} {
  set found {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      set nets {}
      foreach source [split [string trim $sources]] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          lappend nets $name
        }
      }
      lappend found [lsort -unique $nets]
    }
  }
  close $file
  return $found
}

set report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file readable $report]} {
  error "route_repair: no router report $report"
}
set found [violations $report]
puts "route_repair: [llength $found] violations in the router's report: $found"

if {[llength $found]} {
  global_route -start_incremental

  # cells on every net of a violation
  set moved {}
  foreach nets $found {
    set counts {}
    foreach name $nets {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "route_repair: no net $name"
      }
      foreach iterm [$net getITerms] {
        dict incr counts [[$iterm getInst] getName]
      }
    }
    dict for {name count} $counts {
      if {$count == [llength $nets]} {
        dict set moved $name 1
      }
    }
  }
  if {![dict size $moved]} {
    error "route_repair: no cell lies on every net of a violation"
  }

  # mirrored in place, which keeps its site and turns its pins away
  foreach name [dict keys $moved] {
    set inst [$block findInst $name]
    set orient [dict get {R0 MY MY R0 MX R180 R180 MX} [$inst getOrient]]
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    $inst setOrient $orient
    $inst setLocation $x $y
    puts "route_repair: $name mirrored to $orient in place"
  }
  check_placement

  set nets {}
  foreach name [dict keys $moved] {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "route_repair: [dict size $nets] nets routed again: [dict keys $nets]"
  global_route -end_incremental

  set repaired $::env(REPORTS_DIR)/5_3_route_repair_drc.rpt
  detailed_route -output_drc $repaired -output_maze $::env(RESULTS_DIR)/maze_repair.log -verbose 1
  set left [violations $repaired]
  if {[llength $left]} {
    error "route_repair: [llength $left] violations left: $left"
  }
  puts "route_repair: no violation left"
}

orfs_write_db $::env(RESULTS_DIR)/5_3_eco_repair.odb
