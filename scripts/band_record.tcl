# ======================================================================
# band_record.tcl : worst setup slack of each pipeline stage
# ======================================================================

# Reads the placed design (PLACED_ODB) at the slow corner with the flow
# SDC and placement parasitics, and groups the functional data pins of
# the registers by the stage in their names (lane_s3_*, eq_s6_* and so
# on). Scan pins are left out.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PLACED_ODB)

set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  puts "$unplaced instances are not placed, so no slack can be estimated"
  exit 1
}
read_sdc $::env(TAC_SDC_FILE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set stages {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input"] {
  if {[get_property $pin is_clock] || [get_property $pin lib_pin_name] in {SE SI}} {
    continue
  }
  set name [get_full_name $pin]
  if {![regexp {(?:^|[.])([a-z]+_s[0-9]+)_} $name -> stage]} {
    continue
  }
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF"} {
    continue
  }
  if {![dict exists $stages $stage]} {
    dict set stages $stage [list $slack 0 0.0 0 $name]
  }
  lassign [dict get $stages $stage] worst failing total count worst_pin
  if {$slack < $worst} {
    set worst     $slack
    set worst_pin $name
  }
  if {$slack < 0} {
    incr failing
    set total [expr {$total + $slack}]
  }
  dict set stages $stage [list $worst $failing $total [incr count] $worst_pin]
}

proc by_stage {a b} {
  regexp {^([a-z]+)_s([0-9]+)$} $a -> unit_a step_a
  regexp {^([a-z]+)_s([0-9]+)$} $b -> unit_b step_b
  set order [string compare $unit_a $unit_b]
  return [expr {$order != 0 ? $order : $step_a - $step_b}]
}

puts [format "%-10s %9s %9s %9s %9s  %s" stage "WNS (ps)" endpoints failing "TNS (ps)" "worst endpoint"]
foreach stage [lsort -command by_stage [dict keys $stages]] {
  lassign [dict get $stages $stage] worst failing total count worst_pin
  puts [format "%-10s %9.1f %9d %9d %9.1f  %s" $stage $worst $count $failing $total $worst_pin]
}
if {![dict size $stages]} {
  puts "No stage registers found"
  exit 1
}
