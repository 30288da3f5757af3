# ======================================================================
# check_global_place.tcl : constraints, macros and supplies after placement
# ======================================================================

# Runs as the flow's hook after global placement, or alone on a placed
# database (PLACED_ODB, with SLOW_LIB_FILES and TAC_SDC_FILE set).
if {[[ord::get_db] getChip] eq "NULL"} {
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
  }
  read_db $::env(PLACED_ODB)
}

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set failures {}

# ----------------------------------------------------------------------
# SDC objects
# ----------------------------------------------------------------------

# Every pattern of every object query in the committed SDC must match
# something, so the queries are wrapped while it is read again.
set ::unmatched_queries {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename ::$query ::unchecked_$query
  proc ::$query {args} [format {
    set patterns [lindex $args end]
    if {[llength $args] == 1 || [lindex $args end-1] in {-hierarchical -hier}} {
      foreach pattern $patterns {
        if {![llength [::unchecked_%1$s -quiet {*}[lrange $args 0 end-1] $pattern]]} {
          lappend ::unmatched_queries "%1$s $pattern"
        }
      }
    }
    return [::unchecked_%1$s {*}$args]
  } $query]
}
set read_error [catch {source $::env(TAC_SDC_FILE)} message]
foreach query $queries {
  rename ::$query {}
  rename ::unchecked_$query ::$query
}
if {$read_error} {
  lappend failures "SDC does not read: $message"
}
foreach query $::unmatched_queries {
  lappend failures "SDC query matches nothing: $query"
}

# ----------------------------------------------------------------------
# Constrained endpoints
# ----------------------------------------------------------------------

# The two resets are asynchronous and carry a maximum delay in place of
# an input delay, so they alone may lack one.
foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  set objects [lrange $error 1 end]
  if {[string match "*missing set_input_delay*" [lindex $error 0]]} {
    set objects [lsearch -all -inline -not -exact $objects rst_n]
    set objects [lsearch -all -inline -not -exact $objects csr_rst_n]
  }
  if {[llength $objects]} {
    lappend failures "check_setup: [lindex $error 0] [lrange $objects 0 4]"
  }
}

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box  [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "Macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "Macro $name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "Macro $name has orientation [$inst getOrient]"
  }
  # pins on the M4 tracks (48 nm pitch, pin centres 12 nm above a track origin)
  if {[$box yMin] % 48 != 0} {
    lappend failures "Macro $name is off the M4 track grid"
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set a [[lindex $macros $first] getBBox]
    set b [[lindex $macros $second] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "Macros [[lindex $macros $first] getName] and [[lindex $macros $second] getName] overlap"
    }
  }
}

# ----------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {[incr open_supplies] <= 10} {
        lappend failures "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_supplies > 10} {
  lappend failures "... $open_supplies supply pins in all are unconnected"
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

foreach failure $failures {
  puts "CHECK FAIL: $failure"
}
if {[llength $failures]} {
  utl::error FLW 931 "Global placement check failed with [llength $failures] findings"
}
puts "CHECK PASS: SDC objects, endpoints, [llength $macros] macros and supply pins"
