# ======================================================================
# eco_check.tcl : endpoint floors of the ECO in one mode
# ======================================================================

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "eco_check: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc stop {message} {
  puts "eco_check: STOP $message"
  exit 1
}

set odb   [setting TAC_CHECK_ODB]
set spef  [setting TAC_CHECK_SPEF]
set sdc   [setting TAC_CHECK_SDC]
set table [setting TAC_CHECK_TABLE]
foreach file [list $odb $spef $sdc] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}

# ----------------------------------------------------------------------
# Design at SS and FF
# ----------------------------------------------------------------------

define_corners slow fast
suppress_message STA 1212
foreach lib [setting SLOW_LIB_FILES] {
  read_liberty -corner slow $lib
}
foreach lib [setting FAST_LIB_FILES] {
  read_liberty -corner fast $lib
}
read_db $odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# ----------------------------------------------------------------------
# Endpoint slack
# ----------------------------------------------------------------------

set endpoints {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input"] {
  if {![get_property $pin is_clock]} {
    lappend endpoints $pin
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {![get_property $pin is_clock]} {
        lappend endpoints $pin
      }
    }
  }
}
lappend endpoints {*}[all_outputs]

proc slack_of {pin side} {
  set slack [get_property $pin slack_$side]
  if {$slack eq "" || $slack eq "INF" || $slack > 1e20} {
    return -
  }
  return [format %.2f $slack]
}

set slacks {}
foreach pin $endpoints {
  dict set slacks [get_full_name $pin] [list [slack_of $pin max] [slack_of $pin min]]
}

# Without a table of the database before the ECO, this run writes one.
# With it, every endpoint is held to the lower of its slack before and
# the floor, for setup and hold alike.
if {![info exists ::env(TAC_CHECK_BEFORE)] || $::env(TAC_CHECK_BEFORE) eq ""} {
  set channel [open $table w]
  dict for {name pair} $slacks {
    puts $channel "$name\t[join $pair \t]"
  }
  close $channel
  puts "eco_check: [dict size $slacks] endpoints of [file tail $odb] written to [file tail $table] ([file tail $sdc])"
  exit 0
}

set setup_floor [setting TAC_ECO_FLOOR]
set hold_floor  [setting TAC_ECO_HOLD_FLOOR]
set channel [open $::env(TAC_CHECK_BEFORE)]
set before {}
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 3} {
    stop "unparsed line in $::env(TAC_CHECK_BEFORE): $line"
  }
  dict set before [lindex $fields 0] [lrange $fields 1 2]
}
close $channel
if {![dict size $before]} {
  stop "$::env(TAC_CHECK_BEFORE) holds no endpoint"
}

set misses {}
set compared 0
dict for {name pair} $before {
  if {![dict exists $slacks $name]} {
    stop "endpoint $name of the database before the ECO is missing"
  }
  foreach old $pair new [dict get $slacks $name] side {setup hold} limit [list $setup_floor $hold_floor] {
    if {$old eq "-"} {
      continue
    }
    incr compared
    if {$new eq "-" || $new < min($old, $limit) - 0.05} {
      lappend misses [format "%s %s %s ps, floor %.2f ps" $name $side $new [expr {min($old, $limit)}]]
    }
  }
}
set channel [open $table w]
dict for {name pair} $slacks {
  puts $channel "$name\t[join $pair \t]"
}
close $channel
if {[llength $misses]} {
  puts "eco_check: [llength $misses] endpoints below their floor ([file tail $sdc]), first [lindex $misses 0]"
  exit 1
}
puts "eco_check: PASS, $compared checks of [dict size $before] endpoints keep their floors ([file tail $sdc], SS and FF)"
