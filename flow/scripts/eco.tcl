# ======================================================================
# eco.tcl : band timing ECO on the routed database
# ======================================================================

set project_dir [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $project_dir/scripts/band_stages.tcl

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "eco: $name is not set"
    exit 1
  }
  return $default
}

proc stop {message} {
  puts "eco: STOP $message"
  exit 1
}

set input_odb  [setting TAC_ECO_INPUT]
set spef       [setting TAC_ECO_SPEF]
set floor      [setting TAC_ECO_FLOOR]
set top        [setting TAC_ECO_TOP]
set hold_floor [setting TAC_ECO_HOLD_FLOOR]
set slvt_cap   [setting TAC_SLVT_CAP]
set swap_list  [setting TAC_ECO_SWAPS]
set slew_limit [setting TAC_REPAIR_SLEW]
set started    [clock seconds]
if {![file readable $input_odb]} {
  stop "cannot read $input_odb"
}

# ----------------------------------------------------------------------
# Libraries and database
# ----------------------------------------------------------------------

define_corners slow fast
suppress_message STA 1212
foreach lib [setting SLOW_LIB_FILES] {
  read_liberty -corner slow $lib
}
foreach lib [setting FAST_LIB_FILES] {
  read_liberty -corner fast $lib
}
read_db $input_odb
set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [$db getTech]

# ----------------------------------------------------------------------
# Sign-off extraction
# ----------------------------------------------------------------------

# Same rules and via resistances as the sign-off extraction
set cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {name ohms} $cut_ohms {
  [$tech findLayer $name] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [setting PLATFORM_DIR]/rcx_patterns.rules
write_spef $spef

cd $project_dir
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
puts "eco: [file tail $input_odb] extracted to [file tail $spef]"

# ----------------------------------------------------------------------
# Endpoints and stages
# ----------------------------------------------------------------------

# Every register input, SRAM input and output port, with its setup and
# hold slack before any move. A setup floor is the lower of the slack
# before and the band floor, a hold floor the lower of the slack before
# and the hold floor.
proc slack_of {pin side} {
  set slack [get_property $pin slack_$side]
  if {$slack eq "" || $slack eq "INF" || $slack > 1e20} {
    return ""
  }
  return $slack
}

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

set floors {}
foreach pin $endpoints {
  set name [get_full_name $pin]
  foreach side {max min} limit [list $floor $hold_floor] {
    set slack [slack_of $pin $side]
    if {$slack ne ""} {
      dict set floors $name $side [expr {min($slack, $limit)}]
      dict set floors $name $side.before $slack
    }
  }
}

set stage_pins {}
foreach register [all_registers -edge_triggered] {
  set stage [lindex [band_stage_of [get_full_name $register]] 0]
  if {$stage ni $band_arithmetic} {
    continue
  }
  foreach pin [get_pins -of_objects $register -filter "direction == input"] {
    if {![get_property $pin is_clock] && [get_property $pin lib_pin_name] ni {SE SI}} {
      dict lappend stage_pins $stage $pin
    }
  }
}
foreach stage $band_arithmetic {
  if {![dict exists $stage_pins $stage]} {
    stop "arithmetic stage $stage has no register"
  }
}

proc stage_worst {stage} {
  set worst 1e30
  foreach pin [dict get $::stage_pins $stage] {
    set slack [slack_of $pin max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set band_before {}
foreach stage $band_arithmetic {
  dict set band_before $stage [stage_worst $stage]
}

# ----------------------------------------------------------------------
# Cells and moves
# ----------------------------------------------------------------------

set physical_types {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}

# Logic cells only: no SRAM, tap, clock-tree cell or hold buffer.
proc swappable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in $::physical_types || [$inst isDoNotTouch]} {
    return 0
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] || [regexp {^hold[0-9]+$} [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return [regexp {_ASAP7_75t_(R|L|SL)$} [$master getName]]
}

proc is_sequential {master} {
  expr {[$master isBlock] || [regexp {^(SDF|DFF|DLL|DHL|ICG)} [$master getName]]}
}

proc flavour_of {name} {
  regexp {_ASAP7_75t_(R|L|SL)$} $name -> suffix
  return $suffix
}

proc rank {name} {
  dict get {R 0 L 1 SL 2} [flavour_of $name]
}

proc master_as {inst suffix} {
  regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] _ASAP7_75t_$suffix name
  $::db findMaster $name
}

set slvt_count 0
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_SL$} [[$inst getMaster] getName]] && ![regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
    incr slvt_count
  }
}
set logic_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ni $physical_types && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr logic_count
  }
}
set slvt_limit [expr {int($logic_count * $slvt_cap / 100.0)}]

# The master on entry of every moved cell, for undo and the summary.
set original {}
proc swap {inst master} {
  set name [$inst getName]
  if {![dict exists $::original $name]} {
    dict set ::original $name [[$inst getMaster] getName]
  }
  set before [[$inst getMaster] getName]
  if {![$inst swapMaster $master]} {
    stop "cannot swap $name to [$master getName]"
  }
  if {[regexp {_ASAP7_75t_SL$} [$master getName]] && ![regexp {_ASAP7_75t_SL$} $before]} {
    incr ::slvt_count
  } elseif {![regexp {_ASAP7_75t_SL$} [$master getName]] && [regexp {_ASAP7_75t_SL$} $before]} {
    incr ::slvt_count -1
  }
}

# Cells on the paths below a slack limit into a stage: the fan-in of its
# worst endpoints, through logic only, kept where the cell's own worst
# path is below the limit. The cells are read from pin slacks, not from
# path expansion, which aborted in OpenSTA (sta::PathExpanded::expand)
# on the third path search of a session after swaps, also with a full
# update before each search and on one thread.
proc low_cells {stage limit count} {
  set ranked {}
  foreach pin [dict get $::stage_pins $stage] {
    set slack [slack_of $pin max]
    if {$slack ne "" && $slack < $limit} {
      lappend ranked [list $slack [get_full_name $pin] $pin]
    }
  }
  set nets {}
  foreach entry [lrange [lsort -real -index 0 [lsort -index 1 $ranked]] 0 [expr {$count - 1}]] {
    set db_pin [sta::sta_to_db_pin [lindex $entry 2]]
    if {$db_pin ni {"" NULL}} {
      lappend nets [$db_pin getNet]
    }
  }
  set cells {}
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_sequential [$inst getMaster]] || [cell_slack $inst] >= $limit} {
        continue
      }
      if {[swappable $inst]} {
        dict set cells [$inst getName] $inst
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  lsort -command by_name [dict values $cells]
}

proc by_name {a b} {
  string compare [$a getName] [$b getName]
}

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

proc cell_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set slack [slack_of [get_pins [$inst getName]/[[$iterm getMTerm] getName]] max]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Cells in the fan-in of an endpoint, through logic only, whose masters
# were moved in the given direction (faster or slower).
proc moved_fanin {pin direction} {
  set db_pin [sta::sta_to_db_pin $pin]
  if {$db_pin ni {"" NULL}} {
    set nets [list [$db_pin getNet]]
  } else {
    set nets [list [[$::block findBTerm [get_full_name $pin]] getNet]]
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
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[dict exists $::original $name]} {
        set from [dict get $::original $name]
        set to   [[$inst getMaster] getName]
        set faster [expr {[rank $to] > [rank $from]}]
        if {$from ne $to && (($direction eq "faster") == $faster)} {
          dict set found $name $inst
        }
      }
      if {[is_sequential [$inst getMaster]]} {
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  dict values $found
}

# Endpoints below their floor, as {name side slack floor}.
proc below_floor {} {
  set found {}
  foreach pin $::endpoints {
    set name [get_full_name $pin]
    foreach side {max min} {
      if {![dict exists $::floors $name $side]} {
        continue
      }
      set slack [slack_of $pin $side]
      if {$slack ne "" && $slack < [dict get $::floors $name $side] - 0.05} {
        lappend found [list $name $side $slack [dict get $::floors $name $side] $pin]
      }
    }
  }
  return $found
}

# Moves that took an endpoint below its floor are set back: the faster
# cells of its fan-in for hold, the slower ones for setup.
proc restore_floors {} {
  set undone 0
  for {set pass 1} {$pass <= 10} {incr pass} {
    set misses [below_floor]
    if {![llength $misses]} {
      return $undone
    }
    set undo {}
    foreach miss $misses {
      lassign $miss name side slack limit pin
      foreach inst [moved_fanin $pin [expr {$side eq "min" ? "faster" : "slower"}]] {
        dict set undo [$inst getName] $inst
      }
    }
    if {![dict size $undo]} {
      lassign [lindex $misses 0] name side slack limit
      stop [format "%s %s slack %.1f ps below its floor %.1f ps, and no move of this ECO lies in its fan-in" \
              $name [expr {$side eq "max" ? "setup" : "hold"}] $slack $limit]
    }
    foreach inst [dict values $undo] {
      swap $inst [$::db findMaster [dict get $::original [$inst getName]]]
      incr undone
    }
    puts "eco: floor pass $pass, [llength $misses] endpoints below their floor, [dict size $undo] moves set back"
  }
  set miss [lindex [below_floor] 0]
  if {$miss ne ""} {
    lassign $miss name side slack limit
    stop [format "%s %s slack %.1f ps stays below its floor %.1f ps after ten passes" $name $side $slack $limit]
  }
  return $undone
}

# ----------------------------------------------------------------------
# Floor stages
# ----------------------------------------------------------------------

# Each round takes the cells on a low stage's paths below the floor one
# flavour faster (RVT to LVT, else LVT to SLVT within the cap). A stage
# whose round gains nothing is set back and drops out.
set path_count  [setting TAC_ECO_PATHS 40]
set round_limit [setting TAC_ECO_ROUNDS 8]
set active {}
foreach stage $band_arithmetic {
  if {[stage_worst $stage] < $floor} {
    lappend active $stage
  }
}
set round 0
while {[llength $active] && $round < $round_limit} {
  incr round
  set next {}
  foreach stage $active {
    set before [stage_worst $stage]
    set undo {}
    set counts {}
    foreach inst [low_cells $stage $floor $path_count] {
      set name [$inst getName]
      set entry [$inst getMaster]
      if {[flavour_of [$entry getName]] eq "R" && [master_as $inst L] ne "NULL"} {
        swap $inst [master_as $inst L]
        dict incr counts "to LVT"
      } elseif {[flavour_of [$entry getName]] eq "L" && [master_as $inst SL] ne "NULL" && $slvt_count < $slvt_limit} {
        swap $inst [master_as $inst SL]
        dict incr counts "to SLVT"
      }
      if {[$inst getMaster] ne $entry} {
        dict set undo $name [list $inst $entry]
      }
    }
    set after [stage_worst $stage]
    if {![dict size $undo] || $after < $before + 0.1} {
      foreach {name entry} $undo {
        swap {*}$entry
      }
      puts [format "eco: %-8s %6.1f ps, round %d gained nothing, set back" $stage $before $round]
      continue
    }
    puts [format "eco: %-8s %6.1f to %6.1f ps, round %d, %s" $stage $before $after $round \
            [join [lmap {kind count} $counts { string cat "$count $kind" }] {, }]]
    if {$after < $floor} {
      lappend next $stage
    }
  }
  set active $next
}
set floor_undone [restore_floors]

# ----------------------------------------------------------------------
# Top stages
# ----------------------------------------------------------------------

# Cells on the paths of a stage above the top go back to RVT, one trial
# at a time, as long as every path through the cell keeps the top plus a
# guard and its net stays within the repair slew. Nothing is added.
set guard [setting TAC_ECO_TOP_GUARD 3]
foreach stage $band_arithmetic {
  if {[stage_worst $stage] <= $top} {
    continue
  }
  set before [stage_worst $stage]
  set ranked {}
  foreach inst [low_cells $stage [expr {$top + 200}] 400] {
    lappend ranked [list [cell_slack $inst] [$inst getName] $inst]
  }
  set moved 0
  foreach entry [lsort -real -decreasing -index 0 [lsort -index 1 $ranked]] {
    set inst [lindex $entry 2]
    if {[cell_slack $inst] < $top + $guard} {
      continue
    }
    set entry_master [$inst getMaster]
    foreach suffix {L R} {
      if {[rank [[$inst getMaster] getName]] > [dict get {R 0 L 1} $suffix] && [master_as $inst $suffix] ne "NULL"} {
        set previous [$inst getMaster]
        swap $inst [master_as $inst $suffix]
        if {[cell_slack $inst] < $top + $guard || [output_slew $inst] > $slew_limit} {
          swap $inst $previous
        }
      }
    }
    if {[$inst getMaster] ne $entry_master} {
      incr moved
    }
  }
  puts [format "eco: %-8s %6.1f to %6.1f ps, %d cells on its paths, %d moved" $stage $before [stage_worst $stage] \
          [llength $ranked] $moved]
}
set top_undone [restore_floors]

# ----------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------

set misses [below_floor]
if {[llength $misses]} {
  lassign [lindex $misses 0] name side slack limit
  stop [format "%d endpoints below their floor after the moves, first %s %s %.1f ps against %.1f ps" \
          [llength $misses] $name [expr {$side eq "max" ? "setup" : "hold"}] $slack $limit]
}

set kinds {}
dict for {name from} $original {
  set to [[[$block findInst $name] getMaster] getName]
  if {$from eq $to} {
    continue
  }
  dict incr kinds "[flavour_of $from]VT to [flavour_of $to]VT"
}

puts ""
puts [format "%-8s %10s %10s" stage "before" "after"]
set low ""
set high ""
foreach stage $band_arithmetic {
  set worst [stage_worst $stage]
  puts [format "%-8s %10.1f %10.1f" $stage [dict get $band_before $stage] $worst]
  if {$low eq "" || $worst < [lindex $low 1]} {
    set low [list $stage $worst]
  }
  if {$high eq "" || $worst > [lindex $high 1]} {
    set high [list $stage $worst]
  }
}
puts ""
foreach kind [lsort [dict keys $kinds]] {
  puts [format "%-22s %7d" $kind [dict get $kinds $kind]]
}
puts [format "%-22s %7d" "set back for floors" [expr {$floor_undone + $top_undone}]]
puts [format "SLVT cells             %7d of %d logic cells, cap %s%%" $slvt_count $logic_count $slvt_cap]

# Worst setup and hold over the endpoints, before and after
foreach side {max min} label {setup hold} {
  set worst_before 1e30
  set worst_after  1e30
  foreach pin $endpoints {
    set name [get_full_name $pin]
    if {[dict exists $floors $name $side.before]} {
      set worst_before [expr {min($worst_before, [dict get $floors $name $side.before])}]
    }
    set slack [slack_of $pin $side]
    if {$slack ne ""} {
      set worst_after [expr {min($worst_after, $slack)}]
    }
  }
  puts [format "worst %-5s            %.1f to %.1f ps (func, SS and FF)" $label $worst_before $worst_after]
}
puts [format "eco: band %.1f ps (%s) to %.1f ps (%s), %.1f ps" \
        [lindex $low 1] [lindex $low 0] [lindex $high 1] [lindex $high 0] [expr {[lindex $high 1] - [lindex $low 1]}]]

# The extraction rewrites the wires of the session's database, and a
# database written from it lost 15 M2 shapes in the GDS in run
# release-1.3. So only the moves are written here, and eco_apply.tcl
# puts them on the routed database in a session of its own. A flavour
# swap keeps footprint, pins and wires, so the extraction stays valid.
set channel [open $swap_list w]
set count 0
dict for {name from} $original {
  set to [[[$block findInst $name] getMaster] getName]
  if {$from ne $to} {
    puts $channel "$name\t$from\t$to"
    incr count
  }
}
close $channel
puts "eco: $count moves written to [file tail $swap_list] in [expr {[clock seconds] - $started}] s"
