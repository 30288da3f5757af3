# ======================================================================
# utilization_record.tcl : final utilization and pin edges
# ======================================================================

if {[info exists ::env(RECORD_ODB)] && $::env(RECORD_ODB) ne ""} {
  set odb $::env(RECORD_ODB)
} elseif {[info exists ::env(RESULTS_DIR)]} {
  set odb $::env(RESULTS_DIR)/6_final.odb
} else {
  puts "UTILIZATION FAIL: neither RECORD_ODB nor RESULTS_DIR is set"
  exit 1
}
set databases [list $odb]
if {[info exists ::env(FLOORPLAN_ODB)] && $::env(FLOORPLAN_ODB) ne ""} {
  lappend databases $::env(FLOORPLAN_ODB)
}
foreach file $databases {
  if {![file readable $file]} {
    puts "UTILIZATION FAIL: cannot read $file"
    exit 1
  }
}
read_db $odb

set block    [ord::get_db_block]
set core     [$block getCoreArea]
set die      [$block getDieArea]
set failures {}

# ----------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------

# Counted as at the floorplan: cells, taps and SRAMs over the core, with
# fill and decap left out.
proc used_area {block} {
  set areas {SRAMs 0.0 logic 0.0 taps 0.0 "fill and decap" 0.0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size   [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
      set kind SRAMs
    } elseif {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
      set kind "fill and decap"
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set kind taps
    } else {
      set kind logic
    }
    dict set areas $kind [expr {[dict get $areas $kind] + $size}]
  }
  return $areas
}

proc utilization {block areas} {
  set core [$block getCoreArea]
  set used [expr {[dict get $areas SRAMs] + [dict get $areas logic] + [dict get $areas taps]}]
  return [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
}

set dbu2  [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set areas [used_area $block]
set final [utilization $block $areas]

set start ""
if {[llength $databases] > 1} {
  set floorplan [odb::dbDatabase_create]
  odb::read_db $floorplan [lindex $databases 1]
  set start_block [[$floorplan getChip] getBlock]
  set start [utilization $start_block [used_area $start_block]]
}

puts "[file tail $odb]"
puts ""
puts [format "%-22s %12s" quantity "area (um2)"]
puts [format "%-22s %12.1f" core [expr {[$core dx] * double([$core dy]) / $dbu2}]]
foreach kind {SRAMs logic taps "fill and decap"} {
  puts [format "%-22s %12.1f" $kind [expr {[dict get $areas $kind] / $dbu2}]]
}
puts ""
if {$start ne ""} {
  puts [format "starting utilization %5.1f%%, final %5.1f%%, %+.1f points" $start $final [expr {$final - $start}]]
} else {
  puts [format "final utilization %5.1f%%" $final]
}

# ----------------------------------------------------------------------
# Pin edges
# ----------------------------------------------------------------------

proc wanted_edge {name} {
  if {[string match cap_* $name]} {
    return west
  }
  if {[string match det_* $name]} {
    return east
  }
  return north
}

set counts {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box  [$bterm getBBox]
  if {![llength [$bterm getBPins]] || [$box dx] == 0} {
    set edge none
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } else {
    set edge none
  }
  set group [expr {[regexp {^(cap|det)_} $name -> prefix] ? "${prefix}_" : "other"}]
  dict incr counts "$group $edge"
  if {$edge ne [wanted_edge $name]} {
    set where [expr {$edge eq "none" ? "on no edge" : "on the $edge edge"}]
    lappend failures "pin $name is $where, not the [wanted_edge $name]"
  }
}

puts ""
puts [format "%-7s %7s %7s %7s %7s %7s  %s" pins west east north south none wanted]
foreach group {cap_ det_ other} {
  set row {}
  foreach edge {west east north south none} {
    lappend row [expr {[dict exists $counts "$group $edge"] ? [dict get $counts "$group $edge"] : 0}]
  }
  puts [format "%-7s %7d %7d %7d %7d %7d  %s" $group {*}$row [dict get {cap_ west det_ east other north} $group]]
}
if {![dict size $counts]} {
  lappend failures "no signal pins found"
}

foreach failure [lrange $failures 0 19] {
  puts "UTILIZATION FAIL: $failure"
}
if {[llength $failures]} {
  puts "UTILIZATION FAIL: [llength $failures] findings"
  exit 1
}
puts [format "UTILIZATION PASS: final utilization %.1f%%, every pin on its edge" $final]
