# ======================================================================
# route_trial.tcl : one added buffer routed in one session
# ======================================================================

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "route_trial: $name is not set"
    exit 1
  }
  return $::env($name)
}

set input_odb  [setting TAC_TRIAL_INPUT]
set output_odb [setting TAC_TRIAL_OUTPUT]
set def_before [setting TAC_TRIAL_DEF_BEFORE]
set def_after  [setting TAC_TRIAL_DEF_AFTER]
set driver_pattern [setting TAC_TRIAL_DRIVER]
set threads    [setting NUM_CORES]

foreach lib [setting LIB_FILES] {
  read_liberty $lib
}
read_db $input_odb
set block [ord::get_db_block]
write_def $def_before

# ----------------------------------------------------------------------
# Net to buffer
# ----------------------------------------------------------------------

# The trial buffers the output net of one register, found by name.
set driver ""
foreach inst [$block getInsts] {
  if {[string match $driver_pattern [$inst getName]]} {
    set driver $inst
    break
  }
}
if {$driver eq ""} {
  puts "route_trial: no instance matches $driver_pattern"
  exit 1
}
set net ""
foreach iterm [$driver getITerms] {
  if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
    set net [$iterm getNet]
  }
}
if {$net eq ""} {
  puts "route_trial: [$driver getName] drives no net"
  exit 1
}
set net_name [$net getName]
set location [$driver getLocation]
puts "route_trial: buffering $net_name of [$driver getName]"

# ----------------------------------------------------------------------
# Edit, place and route in one session
# ----------------------------------------------------------------------

set started [clock seconds]
set_thread_count $threads
remove_fillers
global_route -start_incremental

set site_x [lindex $location 0]
set site_y [lindex $location 1]
# insert_buffer appends a number to the names it is given.
set buffer [sta::sta_to_db_inst [insert_buffer -net $net_name -buffer_cell BUFx2_ASAP7_75t_R \
  -buffer_name trial_buffer -net_name trial_net \
  -location [list [ord::dbu_to_microns $site_x] [ord::dbu_to_microns $site_y]]]]

# Every placed cell but the new buffer is locked for legalisation.
set status {}
foreach inst [$block getInsts] {
  if {$inst eq $buffer} {
    continue
  }
  dict set status [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name placement} $status {
  [$block findInst $name] setPlacementStatus $placement
}

set touched {}
foreach iterm [$buffer getITerms] {
  set pin_net [$iterm getNet]
  if {$pin_net ne "NULL" && [$pin_net getSigType] eq "SIGNAL"} {
    lappend touched $pin_net
  }
}
foreach touched_net $touched {
  if {[$touched_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$touched_net getWire]
  }
}
puts "route_trial: [llength $touched] nets lose their wires: [lmap n $touched {$n getName}]"
global_route -end_incremental
set global_seconds [expr {[clock seconds] - $started}]
puts "route_trial: incremental global route done after $global_seconds s"

detailed_route -verbose 1
set route_seconds [expr {[clock seconds] - $started}]
puts "route_trial: detailed route done after $route_seconds s"

filler_placement [setting FILL_CELLS]
write_db $output_odb
write_def $def_after
puts "route_trial: written [file tail $output_odb] in [expr {[clock seconds] - $started}] s"
