# ======================================================================
# band_trace.tcl : stage slack and clock arrival, one database
# ======================================================================

# TRACE_ODB is read at the slow corner in mode func with propagated
# clocks, and at FF as well for hold when FAST_LIB_FILES is given. TRACE_PARASITICS is placement, global_route or a SPEF path.
# TRACE_SPEF_OUT, when set, receives the estimated parasitics.
source [file join [file dirname [info script]] band_stages.tcl]

proc stop {message} {
  puts "TRACE FAIL: $message"
  exit 1
}

foreach name {TRACE_ODB TRACE_PARASITICS SLOW_LIB_FILES FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
# With FAST_LIB_FILES the FF corner is loaded beside SS, for the hold
# column.
set fast [expr {[info exists ::env(FAST_LIB_FILES)] && $::env(FAST_LIB_FILES) ne ""}]
if {$fast} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
  }
}
set odb $::env(TRACE_ODB)
if {![file readable $odb]} {
  stop "cannot read $odb"
}
read_db $odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5

set parasitics $::env(TRACE_PARASITICS)
proc load_parasitics {} {
  global parasitics
  switch -- $parasitics {
    placement {
      estimate_parasitics -placement
    }
    global_route {
      if {![grt::have_routes]} {
        stop "[file tail $::odb] holds no global routes"
      }
      estimate_parasitics -global_routing
    }
    default {
      if {![file readable $parasitics]} {
        stop "cannot read $parasitics"
      }
      utl::redirectStringBegin
      if {$::fast} {
        read_spef -corner slow $parasitics
        read_spef -corner fast $parasitics
      } else {
        read_spef $parasitics
      }
      set messages [utl::redirectStringEnd]
      if {[regexp -line {^\[WARNING.*$} $messages first]} {
        stop "warnings reading [file tail $parasitics], first: $first"
      }
    }
  }
}

load_parasitics
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(BAND_SDC)] ? $::env(BAND_SDC) : "constraints/func.sdc"}]
set_propagated_clock [all_clocks]
load_parasitics
puts "[file tail $odb], parasitics [file tail $parasitics], propagated clocks"

if {[info exists ::env(TRACE_SPEF_OUT)] && $::env(TRACE_SPEF_OUT) ne ""} {
  write_spef $::env(TRACE_SPEF_OUT)
}

# ----------------------------------------------------------------------
# Clock arrival at every register
# ----------------------------------------------------------------------

# Rising-edge arrival at a clock pin, midway between early and late, in
# ps from the clock edge.
proc pin_latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> scene clock mark]} continue
      if {$clock ne "clk" || $mark ne "^" || ($::fast && $scene ne "slow")} continue
      lappend times [expr {[$path arrival] * 1e12}]
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

proc median {values} {
  set sorted [lsort -real $values]
  set count  [llength $sorted]
  if {$count % 2} {
    return [lindex $sorted [expr {$count / 2}]]
  }
  return [expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}

sta::worst_slack_cmd max
set latency     {}
set stage_pins  {}
set stage_clock {}
set unit_clock  {}
foreach register [all_registers -edge_triggered -rise_clock clk] {
  set instance [get_full_name $register]
  set clock_pin [get_pins -of_objects $register -filter "is_clock == 1"]
  set time [pin_latency [lindex $clock_pin 0]]
  if {$time eq ""} {
    continue
  }
  dict set latency [get_full_name [lindex $clock_pin 0]] $time
  if {[regexp {^(u_equalizer|u_slicer|u_erasure|u_baseline|u_residual)\.} $instance -> unit]} {
    dict lappend unit_clock $unit $time
  }
  lassign [band_stage_of $instance] stage unit local mapped
  if {$stage ni [concat $band_arithmetic $band_copy]} {
    continue
  }
  dict lappend stage_clock $stage $time
  foreach pin [get_pins -of_objects $register -filter "direction == input"] {
    if {[get_property $pin is_clock] || [get_property $pin lib_pin_name] in {SE SI}} {
      continue
    }
    dict lappend stage_pins $stage $pin
  }
}
if {![dict size $stage_pins]} {
  stop "no stage registers found"
}

# ----------------------------------------------------------------------
# Worst path of each stage
# ----------------------------------------------------------------------

# Clock pin of the register that owns a path end, or "" at a port
proc clock_pin_of {pin} {
  set cells [get_cells -quiet -of_objects $pin]
  if {$cells eq ""} {
    return ""
  }
  set clock_pin [get_pins -quiet -of_objects $cells -filter "is_clock == 1"]
  return [expr {$clock_pin eq "" ? "" : [get_full_name [lindex $clock_pin 0]]}]
}

# Launch and capture are the clock arrivals of the worst path's two
# registers. Slack less skew is the path's slack with both clocks at the
# same arrival.
puts ""
puts [format "%-8s %8s %8s %8s %8s %8s %8s %8s  %s" stage slack launch capture skew "no skew" "median" "hold" "worst path"]
foreach stage [concat $band_arithmetic $band_copy] {
  if {![dict exists $stage_pins $stage]} {
    stop "stage $stage has no register"
  }
  set paths [find_timing_paths -to [dict get $stage_pins $stage] -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    stop "stage $stage has no timed path"
  }
  set path  [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]
  set start_clock [clock_pin_of [get_property $path startpoint]]
  set end_clock   [clock_pin_of [get_property $path endpoint]]
  set launch  [expr {[dict exists $latency $start_clock] ? [dict get $latency $start_clock] : ""}]
  set capture [expr {[dict exists $latency $end_clock] ? [dict get $latency $end_clock] : ""}]
  if {$launch ne "" && $capture ne ""} {
    set skew [format %+.1f [expr {$capture - $launch}]]
    set flat [format %.1f [expr {$slack - $capture + $launch}]]
    set launch  [format %.1f $launch]
    set capture [format %.1f $capture]
  } else {
    lassign {- - port} launch capture skew
    set flat -
  }
  set hold -
  if {$fast} {
    set hold 1e30
    foreach pin [dict get $stage_pins $stage] {
      set value [get_property $pin slack_min]
      if {$value ne "" && $value ne "INF" && $value < $hold} {
        set hold $value
      }
    }
    set hold [format %.1f $hold]
  }
  puts [format "%-8s %8.1f %8s %8s %8s %8s %8.1f %8s  %s -> %s" $stage $slack $launch $capture $skew $flat \
    [median [dict get $stage_clock $stage]] $hold $start $end]
}

# ----------------------------------------------------------------------
# Clock arrival by unit
# ----------------------------------------------------------------------

puts ""
puts [format "%-12s %6s %8s %8s %8s" unit registers min median max]
foreach unit [lsort [dict keys $unit_clock]] {
  set times [dict get $unit_clock $unit]
  puts [format "%-12s %6d %8.1f %8.1f %8.1f" $unit [llength $times] \
    [tcl::mathfunc::min {*}$times] [median $times] [tcl::mathfunc::max {*}$times]]
}
puts "TRACE DONE: [dict size $latency] register clock pins"
