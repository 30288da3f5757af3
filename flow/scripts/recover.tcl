# ======================================================================
# recover.tcl : leakage and area recovery above a slack floor
# ======================================================================

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "recover: $name is not set"
    exit 1
  }
  return $default
}

set input_odb  [setting TAC_RECOVER_INPUT]
set output_odb [setting TAC_RECOVER_OUTPUT]
set stage_name [setting TAC_RECOVER_STAGE]
set floor      [setting TAC_[string toupper $stage_name]_RECOVER_FLOOR]
set started    [clock seconds]

# ----------------------------------------------------------------------
# Libraries and database
# ----------------------------------------------------------------------

# Setup is judged at SS and hold at FF. Leakage is read at TT, the power
# corner of sign-off, from the TT views beside the SS ones.
define_corners slow fast typical
suppress_message STA 1140
suppress_message STA 1212
foreach lib [setting SLOW_LIB_FILES] {
  read_liberty -corner slow $lib
  read_liberty -corner typical [string map {_SS_ _TT_} $lib]
}
foreach lib [setting FAST_LIB_FILES] {
  read_liberty -corner fast $lib
}
read_db $input_odb
set db    [ord::get_db]
set block [ord::get_db_block]
set_dont_use [setting DONT_USE_CELLS]

# ----------------------------------------------------------------------
# Clocks, parasitics and constraints
# ----------------------------------------------------------------------

# The flow's constraints, in which the scan controls are free, so that a
# recovered cell keeps its floor in every mode.
set tree_built 1
foreach port {clk csr_clk} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT" && ![regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set tree_built 0
    }
  }
}

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
if {$tree_built} {
  estimate_parasitics -placement
  set ::clock_tree_built 1
}
read_sdc [setting TAC_SDC_FILE]
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement
puts "recover: [file tail $input_odb], placement estimate, [expr {$tree_built ? "propagated" : "ideal"}] clocks, floor $floor ps"

# ----------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------

set physical_types {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}

proc is_logic {master} {
  expr {![$master isBlock] && [$master getType] ni $::physical_types
        && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}
}

proc is_sequential {master} {
  expr {[$master isBlock] || [regexp {^(SDF|DFF|DLL|DHL|ICG)} [$master getName]]}
}

proc census {} {
  set count 0
  set area  0.0
  set flavours {R 0 L 0 SL 0}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![is_logic $master]} {
      continue
    }
    incr count
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> suffix]} {
      dict incr flavours $suffix
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set microns [[$::db getTech] getDbUnitsPerMicron]
  list $count [expr {$area / $microns / $microns}] $flavours
}

proc leakage {} {
  lindex [sta::design_power [sta::find_scene typical]] 2
}

proc worst_setup {} {
  set path [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack] 0]
  get_property $path slack
}

# Hold endpoints, each with its margin of the flow's hold repair
proc hold_margin {kind pin} {
  if {$kind eq "sram"} {
    return [setting TAC_SRAM_HOLD_MARGIN]
  }
  if {$kind eq "register"} {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    foreach clock [get_property [get_pins [$inst getName]/CLK] clocks] {
      if {[get_full_name $clock] eq "csr_clk"} {
        return [setting TAC_CSR_CAPTURE_HOLD_MARGIN]
      }
    }
  }
  return [setting HOLD_SLACK_MARGIN]
}

# Register data pins, SRAM inputs and output ports, for setup and hold
proc endpoints {} {
  set endpoints {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input"] {
    if {![get_property $pin is_clock]} {
      dict set endpoints [get_full_name $pin] [list register $pin]
    }
  }
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {![get_property $pin is_clock]} {
          dict set endpoints [get_full_name $pin] [list sram $pin]
        }
      }
    }
  }
  foreach port [all_outputs] {
    dict set endpoints [get_full_name $port] [list port $port]
  }
  return $endpoints
}

proc hold_slacks {endpoints} {
  set slacks {}
  dict for {name entry} $endpoints {
    dict set slacks $name [get_property [lindex $entry 1] slack_min]
  }
  return $slacks
}

proc worst_hold {endpoints slacks} {
  set worst 1e30
  dict for {name slack} $slacks {
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

lassign [census] cells_before area_before flavours_before
set leakage_before [leakage]
set setup_before   [worst_setup]
set data_pins      [endpoints]
set setup_slack_before {}
dict for {name entry} $data_pins {
  dict set setup_slack_before $name [get_property [lindex $entry 1] slack_max]
}
if {$tree_built} {
  set hold_before [hold_slacks $data_pins]
}
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [$inst getMaster]
}

# ----------------------------------------------------------------------
# Recovery
# ----------------------------------------------------------------------

# The resizer takes cells back to a higher Vt or a smaller drive.
# Clock-tree cells, hold buffers and registers are fixed here, since the
# tree and hold repair are judged with them as they are. The resizer
# does not keep the margin it is given (on release-1.1's placement it
# took the worst slack from 30.8 to 15.4 ps), so every moved cell is
# judged against the floor below.
set fixed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_logic $master] || [$inst isDoNotTouch]} {
    continue
  }
  set clocked 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set clocked 1
    }
  }
  if {$clocked || [is_sequential $master] || [regexp {^hold[0-9]+$} [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend fixed $inst
  }
}
repair_timing -recover_power 100 -setup_margin $floor -skip_gate_cloning -skip_buffering
foreach inst $fixed {
  $inst setDoNotTouch 0
}
estimate_parasitics -placement

proc changed_cells {} {
  set cells {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::masters_before $name] && [dict get $::masters_before $name] ne [$inst getMaster]} {
      dict set cells $name $inst
    }
  }
  return $cells
}

proc cell_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
      if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc restore {inst} {
  if {![$inst swapMaster [dict get $::masters_before [$inst getName]]]} {
    puts "recover: cannot restore [$inst getName]"
    exit 1
  }
}

# Moved cells in the fan-in of the given endpoints, and moved cells that
# load a net of that fan-in, since a new input pin changes its driver's
# delay.
proc changed_fanin {ends changed} {
  set nets {}
  foreach {kind pin} $ends {
    if {$kind eq "port"} {
      lappend nets [[$::block findBTerm [get_full_name $pin]] getNet]
    } else {
      lappend nets [[sta::sta_to_db_pin $pin] getNet]
    }
  }
  set found {}
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[dict exists $changed [$inst getName]]} {
        dict set found [$inst getName] $inst
      }
      if {![$iterm isOutputSignal] || [is_sequential [$inst getMaster]]} {
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return $found
}

# On a new estimate, a moved cell whose paths fell below the floor gets
# its master back, and so does every moved cell in the fan-in of an
# endpoint below the floor that lost more than the tolerance, which
# covers the noise of a new estimate.
set tolerance 1.0
set setup_undone 0
for {set pass 1} {$pass <= 10} {incr pass} {
  set changed [changed_cells]
  set undo {}
  dict for {name inst} $changed {
    if {[cell_slack $inst] < $floor} {
      dict set undo $name $inst
    }
  }
  set ends {}
  dict for {name entry} $data_pins {
    lassign $entry kind pin
    set slack [get_property $pin slack_max]
    set before [dict get $setup_slack_before $name]
    if {$slack eq "" || $slack eq "INF" || $slack >= $floor || $before eq "" || $before eq "INF"
        || $slack >= $before - $tolerance} {
      continue
    }
    lappend ends $kind $pin
  }
  set undo [dict merge $undo [changed_fanin $ends $changed]]
  if {![dict size $undo]} {
    break
  }
  foreach inst [dict values $undo] {
    restore $inst
  }
  incr setup_undone [dict size $undo]
  estimate_parasitics -placement
  puts "recover: setup pass $pass, [dict size $undo] cells set back"
}

# A moved cell whose output net reaches a slew above the repair target
# at SS gets its master back. repair_design buffers such a net at global
# route and speeds its paths past what was read here. In release-1.2 a
# NOR4xp75 taken to xp25 here drove six loads at 296 ps, and sl_s8 gained
# 44 ps at global route.
set slew_limit [setting TAC_REPAIR_SLEW]
proc output_slew {inst} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    foreach pin [get_pins -of_objects [get_nets -of_objects $driver]] {
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew ne "INF" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

set slew_undone 0
dict for {name inst} [changed_cells] {
  if {[output_slew $inst] > $slew_limit} {
    restore $inst
    incr slew_undone
  }
}
if {$slew_undone} {
  estimate_parasitics -placement
  puts "recover: $slew_undone cells set back for slew over $slew_limit ps"
}

set hold_undone 0
if {$tree_built} {
  for {set pass 1} {$pass <= 10} {incr pass} {
    set ends {}
    dict for {name entry} $data_pins {
      lassign $entry kind pin
      set slack [get_property $pin slack_min]
      set before [dict get $hold_before $name]
      if {$slack eq "" || $slack eq "INF" || $slack >= $before - 0.05 || $slack >= [hold_margin $kind $pin]} {
        continue
      }
      lappend ends $kind $pin
    }
    set undo [changed_fanin $ends [changed_cells]]
    if {![dict size $undo]} {
      break
    }
    foreach inst [dict values $undo] {
      restore $inst
    }
    incr hold_undone [dict size $undo]
    estimate_parasitics -placement
    puts "recover: hold pass $pass, [dict size $undo] cells set back"
  }
}

# ----------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------

lassign [census] cells_after area_after flavours_after
set leakage_after [leakage]
set setup_after   [worst_setup]

set kinds {}
dict for {name inst} [changed_cells] {
  regexp {^(.+)_ASAP7_75t_(R|L|SL)$} [[dict get $masters_before $name] getName] -> from_base from_suffix
  regexp {^(.+)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> to_base to_suffix
  if {$from_suffix ne $to_suffix} {
    dict incr kinds "${from_suffix}VT to ${to_suffix}VT"
  }
  if {$from_base ne $to_base} {
    dict incr kinds "other drive"
  }
}

puts ""
foreach kind [lsort [dict keys $kinds]] {
  puts [format "%-20s %7d" $kind [dict get $kinds $kind]]
}
puts [format "%-20s %7d" "setup set back" $setup_undone]
puts [format "%-20s %7d" "slew set back" $slew_undone]
puts [format "%-20s %7d" "hold set back" $hold_undone]
foreach suffix {L SL} {
  puts [format "%-20s %6.2f%% to %.2f%% of %d logic cells" "${suffix}VT share" \
          [expr {100.0 * [dict get $flavours_before $suffix] / $cells_before}] \
          [expr {100.0 * [dict get $flavours_after $suffix] / $cells_after}] $cells_after]
}
puts [format "%-20s %.1f to %.1f um2" "cell area" $area_before $area_after]
puts [format "%-20s %.3f to %.3f uW" "leakage at TT" [expr {$leakage_before * 1e6}] [expr {$leakage_after * 1e6}]]
puts [format "%-20s %.1f to %.1f ps" "worst setup at SS" $setup_before $setup_after]
if {$tree_built} {
  puts [format "%-20s %.1f to %.1f ps" "worst hold at FF" [worst_hold $data_pins $hold_before] \
          [worst_hold $data_pins [hold_slacks $data_pins]]]
}

# Recovery only slows paths that had more than the floor, so the worst
# setup slack may not fall below the floor or its value on entry.
if {$setup_after < min($floor, $setup_before) - $tolerance} {
  puts [format "recover: worst setup fell from %.1f to %.1f ps" $setup_before $setup_after]
  exit 1
}
if {$leakage_after > $leakage_before} {
  puts "recover: leakage rose"
  exit 1
}

write_db $output_odb
puts "recover: [file tail $output_odb] written in [expr {[clock seconds] - $started}] s"
