# ======================================================================
# hold_record.tcl : hold buffers counted by the path they serve
# ======================================================================

proc stop {message} {
  puts "HOLD FAIL: $message"
  exit 1
}

if {[info exists ::env(RECORD_ODB)] && $::env(RECORD_ODB) ne ""} {
  set odb $::env(RECORD_ODB)
} elseif {[info exists ::env(RESULTS_DIR)]} {
  set odb $::env(RESULTS_DIR)/6_final.odb
} else {
  stop "neither RECORD_ODB nor RESULTS_DIR is set"
}
if {![info exists ::env(SLOW_LIB_FILES)] || $::env(SLOW_LIB_FILES) eq ""} {
  stop "SLOW_LIB_FILES is not set"
}

# Leakage is taken at TT, the power corner of sign-off. The kit names its
# views by corner, so the TT list follows from the SS one; the SRAM view
# is typical only and serves as it is.
set typical_libs [lmap file $::env(SLOW_LIB_FILES) { string map {_SS_ _TT_} $file }]
foreach file [list $odb {*}$typical_libs] {
  if {![file isfile $file] || ![file readable $file]} {
    stop "cannot read $file"
  }
}

suppress_message STA 1212
foreach file $typical_libs {
  read_liberty $file
}
if {[catch {read_db $odb} message]} {
  stop "cannot read $odb ($message)"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$odb holds no block"
}
set microns [[[ord::get_db] getTech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Netlist helpers
# ----------------------------------------------------------------------

# Hold repair names its buffers hold<N>.
proc is_hold_buffer {inst} {
  regexp {^hold[0-9]+$} [$inst getName]
}

proc is_register {master} {
  regexp {^(SDF|DFF|DLL|DHL|ICG)} [$master getName]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# The clock port behind a clock pin, through the tree's buffers,
# inverters and clock gates.
proc clock_port {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set clock_pin [$driver findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
      set net [$clock_pin getNet]
    } elseif {[llength [input_nets $driver]] == 1} {
      set net [lindex [input_nets $driver] 0]
    } else {
      return ""
    }
  }
  return ""
}

proc domain {inst} {
  set pin [$inst findITerm [expr {[[$inst getMaster] isBlock] ? "clk" : "CLK"}]]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    return ""
  }
  return [clock_port [$pin getNet]]
}

# ----------------------------------------------------------------------
# Cones of one buffer
# ----------------------------------------------------------------------

# Forward to register, SRAM and port endpoints, and backward to the
# startpoints, through other hold buffers and combinational cells.
set cone_limit 4000

proc endpoints {buffer} {
  set found {}
  set queue [output_nets $buffer]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    if {[dict size $seen] > $::cone_limit} {
      return [list [list unbounded [$buffer getName]]]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      set pin    [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        lappend found [list sram $pin [domain $inst]]
      } elseif {[is_register $master]} {
        lappend found [list register $pin [domain $inst]]
      } else {
        lappend queue {*}[output_nets $inst]
      }
    }
  }
  return $found
}

proc startpoints {buffer} {
  set found {}
  set queue [input_nets $buffer]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    if {[dict size $seen] > $::cone_limit} {
      return [list [list unbounded [$buffer getName]]]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [is_register $master]} {
        lappend found [list register [domain $inst]]
      } else {
        lappend queue {*}[input_nets $inst]
      }
    }
  }
  return $found
}

# ----------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------

# A buffer whose cones reach several classes is counted once, in the
# first class of this order that it serves.
set classes {sram port scan crossing functional_clk functional_csr_clk}

proc classify {buffer} {
  set ends   [endpoints $buffer]
  set starts [startpoints $buffer]
  if {![llength $ends]} {
    return [list "" "no endpoint"]
  }
  if {![llength $starts]} {
    return [list "" "no startpoint"]
  }
  set served {}
  set launch {}
  foreach start $starts {
    switch [lindex $start 0] {
      unbounded { return [list "" "input cone over $::cone_limit nets"] }
      port      { dict set served port 1 }
      register  {
        if {[lindex $start 1] eq ""} {
          return [list "" "a startpoint has no traceable clock"]
        }
        dict set launch [lindex $start 1] 1
      }
    }
  }
  foreach end $ends {
    lassign $end kind pin capture
    switch $kind {
      unbounded { return [list "" "output cone over $::cone_limit nets"] }
      port      { dict set served port 1 }
      sram      { dict set served sram 1 }
      register  {
        if {$capture ni {clk csr_clk}} {
          return [list "" "endpoint pin $pin has no traceable clock"]
        }
        if {$pin eq "SI"} {
          dict set served scan 1
        } elseif {[llength [dict keys $launch]] && [dict keys $launch] ne $capture} {
          dict set served crossing 1
        } else {
          dict set served functional_$capture 1
        }
      }
    }
  }
  foreach class $::classes {
    if {[dict exists $served $class]} {
      return [list $class [expr {[dict size $served] > 1 ? "mixed" : ""}]]
    }
  }
  return [list "" "no known endpoint"]
}

# ----------------------------------------------------------------------
# Count, area and leakage
# ----------------------------------------------------------------------

set scene [sta::cmd_scene]
foreach class $classes {
  dict set count   $class 0
  dict set area    $class 0.0
  dict set leakage $class 0.0
  dict set mixed   $class 0
}
set unclassified {}
set masters {}
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} continue
  set master [$inst getMaster]
  if {![regexp {^BUF} [$master getName]]} {
    lappend unclassified "[$inst getName] ([$master getName] is no buffer)"
    continue
  }
  lassign [classify $inst] class reason
  if {$class eq ""} {
    lappend unclassified "[$inst getName] ($reason)"
    continue
  }
  set power [sta::instance_power [get_cells [$inst getName]] $scene]
  dict incr count $class
  dict incr masters [$master getName]
  dict set area    $class [expr {[dict get $area $class] + \
                                  [$master getWidth] * [$master getHeight] / double($microns * $microns)}]
  dict set leakage $class [expr {[dict get $leakage $class] + [lindex $power 2]}]
  if {$reason eq "mixed"} {
    dict incr mixed $class
  }
}

puts "hold buffers of $odb"
puts [format "%-20s %7s %11s %13s %7s" class count "area um2" "leakage nW" mixed]
foreach class $classes {
  puts [format "%-20s %7d %11.2f %13.3f %7d" $class [dict get $count $class] \
            [dict get $area $class] [expr {[dict get $leakage $class] * 1e9}] [dict get $mixed $class]]
}
set total [tcl::mathop::+ {*}[dict values $count]]
puts [format "%-20s %7d %11.2f %13.3f" total $total \
          [tcl::mathop::+ {*}[dict values $area]] [expr {[tcl::mathop::+ {*}[dict values $leakage]] * 1e9}]]
foreach master [lsort [dict keys $masters]] {
  puts [format "master %-24s %7d" $master [dict get $masters $master]]
}

if {[llength $unclassified]} {
  foreach line [lrange $unclassified 0 19] {
    puts "unclassified: $line"
  }
  stop "[llength $unclassified] hold buffers could not be classified"
}
puts "HOLD PASS: $total hold buffers classified"
