# ======================================================================
# clock_insertion.tcl : register clock arrival per clock, one corner
# ======================================================================

proc stop {message} {
  puts "INSERTION FAIL: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

set root [file normalize [file join [file dirname [info script]] ..]]

set odb [setting RECORD_ODB]
if {$odb eq "" && [setting RESULTS_DIR] ne ""} {
  set odb [setting RESULTS_DIR]/6_final.odb
}
set spef   [setting SPEF_FILE]
set libs   [setting LIB_FILES]
set sdc    [setting TAC_SDC_FILE $root/constraints/func.sdc]

if {$odb eq ""} {
  stop "neither RECORD_ODB nor RESULTS_DIR is set"
}
if {$spef eq ""} {
  stop "SPEF_FILE is not set"
}
if {![llength $libs]} {
  stop "LIB_FILES is not set"
}
foreach file [list $odb $spef $sdc {*}$libs] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}

# The kit's file names carry the corner. Libraries of two corners in one
# run would replace each other's cells without a word.
set tags [lsort -unique [lmap lib $libs {
  if {![regexp {_(SS|TT|FF)_} [file tail $lib] -> tag]} continue
  set tag
}]]
if {[llength $tags] > 1} {
  stop "LIB_FILES mixes the corners [join $tags {, }]"
}
set corner [setting CORNER [expr {[llength $tags] ? [lindex $tags 0] : "corner"}]]

set odb  [file normalize $odb]
set spef [file normalize $spef]
set sdc  [file normalize $sdc]

# ----------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------

suppress_message STA 1212

foreach lib $libs {
  utl::redirectStringBegin
  set failed [catch {read_liberty $lib} message]
  set messages [utl::redirectStringEnd]
  if {$failed} {
    regexp -line {^\[ERROR.*$} $messages message
    stop "cannot read [file tail $lib]: $message"
  }
}
if {[catch {read_db $odb} message]} {
  stop "cannot read [file tail $odb]: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "[file tail $odb] holds no block"
}

# A cell with logic but no timing view would leave its paths untimed.
set unviewed {}
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] ne "NULL"} {
    continue
  }
  set master [[sta::sta_to_db_inst $instance] getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} ||
      [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  dict incr unviewed [$master getName]
}
if {[dict size $unviewed]} {
  stop "[dict size $unviewed] masters have no Liberty view ([lrange [dict keys $unviewed] 0 4])"
}

# A SPEF of another netlist reads with warnings only, so any warning
# fails. The hierarchy divider is taken from the file's header.
proc read_parasitics {file} {
  set channel [open $file]
  set divider /
  while {[gets $channel line] >= 0 && ![regexp {^\*(NAME_MAP|PORTS|D_NET)} $line]} {
    regexp {^\*DIVIDER\s+(\S)} $line -> divider
  }
  close $channel
  sta::set_path_divider $divider
  utl::redirectStringBegin
  set failed [catch {read_spef $file} message]
  set messages [utl::redirectStringEnd]
  sta::set_path_divider /
  if {$failed} {
    regexp -line {^\[ERROR.*$} $messages message
    stop "cannot read [file tail $file]: $message"
  }
  set warnings [regexp -all -line {^\[(WARNING|ERROR)} $messages]
  if {$warnings} {
    regexp -line {^\[(WARNING|ERROR).*$} $messages first
    stop "$warnings warnings reading [file tail $file], first: $first"
  }
}

# Port budgets count from the mean register arrival, so the parasitics
# are read ahead of the SDC and again after its port loads, as sign-off
# does. The SDC sources its neighbours from the repository root.
read_parasitics $spef
set ::clock_tree_built 1
cd $root
if {[catch {read_sdc $sdc} message]} {
  stop "cannot read [file tail $sdc]: $message"
}
if {![llength [all_clocks]]} {
  stop "[file tail $sdc] defines no clock"
}
set_propagated_clock [all_clocks]
read_parasitics $spef

# ----------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------

# Arrival of one edge at a clock pin, per clock, midway between the early
# and the late path, in ps from the clock's own edge at the port.
proc pin_arrival {pin edge} {
  set vertex [lindex [$pin vertices] 0]
  set times  {}
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
        continue
      }
      set origin [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
      dict lappend times $clock [expr {([$path arrival] - $origin) * 1e12}]
    }
    $paths finish
  }
  set found {}
  dict for {clock values} $times {
    dict set found $clock [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
  }
  return $found
}

sta::worst_slack_cmd max

set arrivals  {}
set unclocked {}
foreach edge {rise fall} {
  foreach pin [all_registers -edge_triggered -clock_pins -${edge}_clock [all_clocks]] {
    set kind [expr {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] ? "SRAMs" : "registers"}]
    set found [pin_arrival $pin $edge]
    if {![dict size $found]} {
      lappend unclocked [get_full_name $pin]
    }
    dict for {clock time} $found {
      dict lappend arrivals [list $clock $kind] $time
    }
  }
}
# The pin's own net, from the driver that the SDC puts on the port to the
# root of the tree, shows how much of the arrival that driver model holds.
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $source]] -filter "direction == input"] {
      dict for {name time} [pin_arrival $pin rise] {
        dict lappend arrivals [list $name "port net"] $time
      }
    }
  }
}
if {[llength $unclocked]} {
  stop "[llength $unclocked] clock pins see no propagated clock, first [lindex $unclocked 0]"
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

puts "[file tail $odb], [file tail $spef], [file tail $sdc], corner $corner"
puts [format "%-8s %-6s %-9s %6s %9s %9s %9s" clock corner sinks count "min (ps)" "mean (ps)" "max (ps)"]

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
set missing {}
foreach clock $clocks {
  foreach kind {"port net" registers SRAMs} {
    set key [list $clock $kind]
    if {![dict exists $arrivals $key]} {
      if {$kind eq "registers"} {
        lappend missing $clock
      }
      continue
    }
    set values [dict get $arrivals $key]
    puts [format "%-8s %-6s %-9s %6d %9.1f %9.1f %9.1f" $clock $corner $kind [llength $values] \
            [tcl::mathfunc::min {*}$values] \
            [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
            [tcl::mathfunc::max {*}$values]]
  }
}
if {[llength $missing]} {
  stop "no registers timed on [join $missing {, }]"
}
puts "INSERTION PASS: every clock reaches its registers at $corner"
