# ======================================================================
# band_vt.tcl : Vt and drive swap toward the stage slack band
# ======================================================================

set project_dir [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $project_dir/scripts/band_stages.tcl

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "band_vt: $name is not set"
    exit 1
  }
  return $default
}

set input_odb  [setting TAC_VT_INPUT]
set output_odb [setting TAC_VT_OUTPUT]
set stage_name [setting TAC_VT_STAGE]
set floor      [setting TAC_[string toupper $stage_name]_BAND_FLOOR]
set top        [setting TAC_BAND_TOP]
set slvt_cap   [setting TAC_SLVT_CAP]
set started    [clock seconds]

# ----------------------------------------------------------------------
# Libraries and database
# ----------------------------------------------------------------------

# Leakage is read at TT, the power corner of sign-off, from the TT views
# beside the SS ones. The SRAM view is typical only and serves all three.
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

# A database synthesized before SLVT was loaded lacks its masters, which
# the swap needs in the database, so missing libraries are read here.
foreach lef [setting ADDITIONAL_LEFS] {
  if {[$db findLib [file rootname [file tail $lef]]] eq "NULL"} {
    read_lef -library $lef
  }
}

# ----------------------------------------------------------------------
# Clocks, parasitics and constraints
# ----------------------------------------------------------------------

# Timed as the band record times it: mode func, clocks propagated once
# a tree drives the registers, parasitics from global routes if any.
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

proc load_parasitics {} {
  if {[grt::have_routes]} {
    estimate_parasitics -global_routing
    return "global-route estimate"
  }
  estimate_parasitics -placement
  return "placement estimate"
}

cd $project_dir
if {$tree_built} {
  load_parasitics
  set ::clock_tree_built 1
}
read_sdc constraints/func.sdc
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
set parasitics [load_parasitics]
puts "band_vt: [file tail $input_odb], $parasitics, [expr {$tree_built ? "propagated" : "ideal"}] clocks,\
 floor $floor ps, top $top ps, SLVT cap $slvt_cap%"

# ----------------------------------------------------------------------
# Stage pins
# ----------------------------------------------------------------------

set stage_pins {}
foreach register [all_registers -edge_triggered] {
  set stage [lindex [band_stage_of [get_full_name $register]] 0]
  if {$stage ni $band_arithmetic} {
    continue
  }
  foreach pin [get_pins -of_objects $register -filter "direction == input"] {
    if {[get_property $pin is_clock] || [get_property $pin lib_pin_name] in {SE SI}} {
      continue
    }
    dict lappend stage_pins $stage $pin
  }
}
foreach stage $band_arithmetic {
  if {![dict exists $stage_pins $stage]} {
    puts "band_vt: arithmetic stage $stage has no register"
    exit 1
  }
}

# With several corners loaded, a fast corner fed slow views would pass
# hold at FF on slow delays, so the fast arrival must come out earlier.
set probe [lindex [dict get $stage_pins [lindex $band_arithmetic 0]] 0]
foreach corner {slow fast} {
  set path [lindex [find_timing_paths -to $probe -path_delay min -corner $corner] 0]
  set arrival($corner) [get_property [lindex [get_property $path points] end] arrival]
}
if {$arrival(fast) >= $arrival(slow)} {
  puts [format "band_vt: the fast corner reads slow delays (%s at %.1f ps, %.1f ps at SS)" \
          [get_full_name $probe] $arrival(fast) $arrival(slow)]
  exit 1
}

proc worst_of {pins} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc stage_worst {stage} {
  worst_of [dict get $::stage_pins $stage]
}

# ----------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------

set physical_types {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}

# Logic cells only: no SRAM, tap, fill, decap, clock-tree cell or hold
# buffer. A hold buffer is there for its delay, so it is never sped up.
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

proc flavour {inst} {
  regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> suffix
  return $suffix
}

proc master_as {inst suffix} {
  regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] _ASAP7_75t_$suffix name
  $::db findMaster $name
}

proc logic_cells {} {
  set count 0
  set slvt  0
  set area  0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in $::physical_types || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    incr count
    if {[regexp {_ASAP7_75t_SL$} [$master getName]]} {
      incr slvt
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set microns [[$::db getTech] getDbUnitsPerMicron]
  return [list $count $slvt [expr {$area / $microns / $microns}]]
}

proc leakage {} {
  lindex [sta::design_power [sta::find_scene typical]] 2
}

# Every swap keeps the master the instance had on entry, for the hold
# undo and for the count of swaps by kind.
set original {}
proc swap {inst master} {
  set name [$inst getName]
  if {![dict exists $::original $name]} {
    dict set ::original $name [[$inst getMaster] getName]
  }
  if {![$inst swapMaster $master]} {
    puts "band_vt: cannot swap $name to [$master getName]"
    exit 1
  }
}

# Instances driving the data points of paths, launch register included.
proc path_cells {paths} {
  set cells {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ni {"" NULL} && [swappable [$iterm getInst]]} {
        dict set cells [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
  dict values $cells
}

lassign [logic_cells] cells_before slvt_before area_before
set leakage_before [leakage]
set worst_before {}
foreach stage $band_arithmetic {
  dict set worst_before $stage [stage_worst $stage]
}
set slvt_limit [expr {int($cells_before * $slvt_cap / 100.0)}]
set slvt_count $slvt_before

# Hold at the register data pins, SRAM inputs and output ports before
# any swap, each as {kind object}.
proc hold_endpoints {} {
  set endpoints {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input"] {
    if {![get_property $pin is_clock] && [get_property $pin lib_pin_name] ni {SE SI}} {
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

if {$tree_built} {
  set hold_pins [hold_endpoints]
  set hold_before {}
  dict for {name entry} $hold_pins {
    dict set hold_before $name [get_property [lindex $entry 1] slack_min]
  }
}

# ----------------------------------------------------------------------
# Floor stages
# ----------------------------------------------------------------------

# Each round moves the cells on a low stage's paths below the floor one
# flavour faster: the RVT cells of a path to LVT while it has any, else
# its LVT cells to SLVT up to the cap. A stage whose round gains nothing
# gets its round undone and drops out.
#
# Slack read right after a swap, before a new estimate, came out up to
# 21 ps better on the paths of er_s8 than after one, so every round is
# judged on a new estimate.
set path_count  [setting TAC_VT_PATHS 40]
set round_limit [setting TAC_VT_ROUNDS 12]
set active {}
foreach stage $band_arithmetic {
  if {[stage_worst $stage] < $floor} {
    lappend active $stage
  }
}
set round 0
while {[llength $active] && $round < $round_limit} {
  incr round
  set before {}
  set rounds {}
  foreach stage $active {
    dict set before $stage [stage_worst $stage]
    set paths [find_timing_paths -to [dict get $stage_pins $stage] -path_delay max \
                 -group_path_count $path_count -endpoint_path_count 2 -slack_max $floor]
    set chosen {}
    foreach path $paths {
      set cells [path_cells [list $path]]
      set rvt {}
      foreach inst $cells {
        if {[flavour $inst] eq "R" && [master_as $inst L] ne "NULL"} {
          lappend rvt $inst
        }
      }
      if {[llength $rvt]} {
        foreach inst $rvt {
          dict set chosen [$inst getName] [list $inst L]
        }
        continue
      }
      foreach inst $cells {
        if {[flavour $inst] eq "L" && [master_as $inst SL] ne "NULL" && ![dict exists $chosen [$inst getName]]
            && $slvt_count < $slvt_limit} {
          dict set chosen [$inst getName] [list $inst SL]
          incr slvt_count
        }
      }
    }
    if {![dict size $chosen]} {
      puts [format "band_vt: %-8s %6.1f ps, no faster cell left on its paths" $stage [dict get $before $stage]]
      continue
    }
    set undo {}
    set counts {}
    foreach {inst suffix} [concat {*}[dict values $chosen]] {
      lappend undo $inst [$inst getMaster]
      swap $inst [master_as $inst $suffix]
      dict incr counts $suffix
    }
    dict set rounds $stage [list $undo $counts]
  }
  load_parasitics

  set next {}
  set undone 0
  dict for {stage entry} $rounds {
    lassign $entry undo counts
    set after [stage_worst $stage]
    if {$after < [dict get $before $stage] + 0.1} {
      foreach {inst master} $undo {
        if {[flavour $inst] eq "SL"} {
          incr slvt_count -1
        }
        swap $inst $master
      }
      incr undone
      puts [format "band_vt: %-8s %6.1f ps, round %d gained nothing and was undone" $stage [dict get $before $stage] $round]
      continue
    }
    puts [format "band_vt: %-8s %6.1f to %6.1f ps, round %d, %s" $stage [dict get $before $stage] $after $round \
            [join [lmap {suffix count} $counts { string cat "$count to ${suffix}VT" }] {, }]]
    if {$after < $floor} {
      lappend next $stage
    }
  }
  if {$undone} {
    load_parasitics
  }
  set active $next
}

# ----------------------------------------------------------------------
# Hold at FF
# ----------------------------------------------------------------------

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

# Sped-up cells in the fan-in of an endpoint, through logic only.
proc faster_fanin {kind pin} {
  if {$kind eq "port"} {
    set nets [list [[$::block findBTerm [get_full_name $pin]] getNet]]
  } else {
    set nets [list [[sta::sta_to_db_pin $pin] getNet]]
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
      if {[dict exists $::original $name] && [faster [dict get $::original $name] [[$inst getMaster] getName]]} {
        dict set found $name $inst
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

proc rank {master} {
  regexp {_ASAP7_75t_(R|L|SL)$} $master -> suffix
  dict get {R 0 L 1 SL 2} $suffix
}

proc faster {from to} {
  expr {[rank $to] > [rank $from]}
}

# An endpoint that a swap took below its margin, and lower than it was,
# gets the masters of entry back on every sped-up cell of its fan-in.
set hold_undone 0
if {$tree_built} {
  set pass 0
  while {1} {
    incr pass
    set undo {}
    dict for {name entry} $hold_pins {
      lassign $entry kind pin
      set slack [get_property $pin slack_min]
      set before [dict get $hold_before $name]
      if {$slack eq "" || $slack eq "INF" || $slack >= $before - 0.05 || $slack >= [hold_margin $kind $pin]} {
        continue
      }
      foreach inst [faster_fanin $kind $pin] {
        dict set undo [$inst getName] $inst
      }
    }
    if {![dict size $undo] || $pass > 10} {
      break
    }
    foreach inst [dict values $undo] {
      if {[flavour $inst] eq "SL"} {
        incr slvt_count -1
      }
      swap $inst [$db findMaster [dict get $original [$inst getName]]]
      incr hold_undone
    }
    load_parasitics
    puts "band_vt: hold pass $pass, [dict size $undo] sped-up cells set back"
  }
}

# ----------------------------------------------------------------------
# Top stages
# ----------------------------------------------------------------------

# Cells whose every load is a data pin of the stage or another such
# cell, found backward from the stage's registers through logic.
proc stage_only_cells {stage} {
  set ends {}
  set nets {}
  foreach pin [dict get $::stage_pins $stage] {
    set iterm [sta::sta_to_db_pin $pin]
    dict set ends [[$iterm getInst] getName]/[[$iterm getMTerm] getName] 1
    lappend nets [$iterm getNet]
  }
  set cone {}
  set order {}
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || [is_sequential [$inst getMaster]] || [dict exists $cone [$inst getName]]} {
        continue
      }
      dict set cone [$inst getName] $inst
      lappend order $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend nets [$input getNet]
        }
      }
    }
  }

  # The backward search meets a cell after the cells it drives, except
  # where paths reconverge, so the test repeats until nothing changes.
  set only {}
  foreach inst $order {
    dict set only [$inst getName] 1
  }
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst $order {
      set name [$inst getName]
      if {![dict get $only $name]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
          dict set only $name 0
          set changed 1
          break
        }
        foreach load [$net getITerms] {
          if {[$load isOutputSignal]} {
            continue
          }
          set load_name [[$load getInst] getName]
          if {[dict exists $ends $load_name/[[$load getMTerm] getName]]} {
            continue
          }
          if {![dict exists $only $load_name] || ![dict get $only $load_name]} {
            dict set only $name 0
            set changed 1
            break
          }
        }
        if {![dict get $only $name]} {
          break
        }
      }
    }
  }
  set cells {}
  foreach inst $order {
    if {($::top_cone eq "whole" || [dict get $only [$inst getName]]) && [swappable $inst]} {
      lappend cells $inst
    }
  }
  return $cells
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
      set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
      if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Smaller drives of the same function and flavour, no wider, and none
# that DONT_USE_CELLS keeps from the flow, largest drive first. The
# fractional drives (xp33, xp5, xp67) that the platform keeps from
# repair are allowed here when TAC_VT_TOP_ALLOWED names them, since a
# top move only ever slows a path that has slack to spare.
proc drive_value {text} {
  regsub {^p} $text {0p} text
  return [string map {p .} $text]
}

proc smaller_drives {inst} {
  set master [$inst getMaster]
  set pattern {^(.+?)x(p?[0-9]+(?:p[0-9]+)?)f?_ASAP7_75t_(R|L|SL)$}
  if {![regexp $pattern [$master getName] -> function drive suffix]} {
    return {}
  }
  set drive [drive_value $drive]
  set found {}
  foreach lib [$::db getLibs] {
    foreach other [$lib getMasters] {
      if {![regexp $pattern [$other getName] -> other_function other_drive other_suffix]} {
        continue
      }
      if {$other_function ne $function || $other_suffix ne $suffix} {
        continue
      }
      set other_drive [drive_value $other_drive]
      if {$other_drive >= $drive || [$other getWidth] > [$master getWidth]} {
        continue
      }
      set kept 0
      foreach pattern_used $::dont_use {
        if {$pattern_used ne "*_ASAP7_75t_SL" && $pattern_used ni $::top_allowed &&
            [string match $pattern_used [$other getName]]} {
          set kept 1
        }
      }
      if {!$kept} {
        lappend found [list $other_drive [$other getName] $other]
      }
    }
  }
  lmap entry [lsort -real -decreasing -index 0 [lsort -index 1 $found]] { lindex $entry 2 }
}

set dont_use [setting DONT_USE_CELLS]
set slew_limit [setting TAC_REPAIR_SLEW]
set top_allowed [setting TAC_VT_TOP_ALLOWED none]
set top_cone    [setting TAC_VT_TOP_CONE only]

# Worst slack of the stage's paths that start at no reset source, or
# "" when all of them keep the top target. The reset tree feeds every
# stage, is no candidate here, and gains slack through routing.
proc data_worst {stage} {
  set paths [find_timing_paths -to [dict get $::stage_pins $stage] -path_delay max \
               -group_path_count 2000 -endpoint_path_count 4 -slack_max $::top]
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    if {![regexp $::band_reset_source $start]} {
      return [get_property $path slack]
    }
  }
  return ""
}

# Cells that lie only in a high stage's cones go back to RVT, then to a
# smaller drive, as long as every path through the cell keeps the top
# target. Each trial is read on the old estimate with a guard, and every
# move is read again on a new estimate and undone if it falls short.
set top_guard [setting TAC_VT_TOP_GUARD 5]
if {$tree_built} {
  set top_before {}
  foreach stage $band_arithmetic {
    dict set top_before $stage [stage_worst $stage]
  }
  foreach stage $band_arithmetic {
    if {[data_worst $stage] ne ""} {
      continue
    }
    set ranked {}
    foreach inst [stage_only_cells $stage] {
      lappend ranked [list [cell_slack $inst] [$inst getName] $inst]
    }
    set ranked [lsort -real -decreasing -index 0 [lsort -index 1 $ranked]]
    set moved {}
    foreach entry $ranked {
      lassign $entry slack name inst
      if {[cell_slack $inst] < $top + $top_guard} {
        continue
      }
      set entry_master [$inst getMaster]
      set choices {}
      foreach suffix {R L} {
        if {[rank [[$inst getMaster] getName]] > [dict get {R 0 L 1} $suffix] && [master_as $inst $suffix] ne "NULL"} {
          lappend choices [master_as $inst $suffix]
        }
      }
      foreach choice $choices {
        set previous [$inst getMaster]
        swap $inst $choice
        if {[cell_slack $inst] < $top + $top_guard || [output_slew $inst] > $::slew_limit} {
          swap $inst $previous
        } else {
          break
        }
      }
      foreach choice [smaller_drives $inst] {
        set previous [$inst getMaster]
        swap $inst $choice
        if {[cell_slack $inst] < $top + $top_guard || [output_slew $inst] > $::slew_limit} {
          swap $inst $previous
        } else {
          break
        }
      }
      if {[$inst getMaster] ne $entry_master} {
        dict set moved $name [list $inst $entry_master]
      }
    }
    set count [dict size $moved]
    set short [dict keys $moved]
    while {[llength $short]} {
      load_parasitics
      set short {}
      dict for {name entry} $moved {
        lassign $entry inst entry_master
        if {[cell_slack $inst] < $top} {
          swap $inst $entry_master
          lappend short $name
        }
      }
      foreach name $short {
        dict unset moved $name
      }
    }
    puts [format "band_vt: %-8s %6.1f ps, %d cells in its cones, %d moved, %d kept" $stage \
            [stage_worst $stage] [llength $ranked] $count [dict size $moved]]
  }

  # No stage may fall below the top target, or below its own figure
  # where that was lower.
  foreach stage $band_arithmetic {
    if {[stage_worst $stage] < min($top, [dict get $top_before $stage]) - 0.5} {
      puts [format "band_vt: %s fell from %.1f to %.1f ps in the top moves" $stage \
              [dict get $top_before $stage] [stage_worst $stage]]
      exit 1
    }
  }
}

# ----------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------

load_parasitics
lassign [logic_cells] cells_after slvt_after area_after
set leakage_after [leakage]

set kinds {}
dict for {name from} $original {
  set to [[[$block findInst $name] getMaster] getName]
  if {$from eq $to} {
    continue
  }
  regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $from -> from_base from_suffix
  regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $to -> to_base to_suffix
  if {$from_suffix ne $to_suffix} {
    dict incr kinds "${from_suffix}VT to ${to_suffix}VT"
  }
  if {$from_base ne $to_base} {
    dict incr kinds "smaller drive"
  }
}

puts ""
puts [format "%-8s %10s %10s" stage "before" "after"]
foreach stage $band_arithmetic {
  puts [format "%-8s %10.1f %10.1f" $stage [dict get $worst_before $stage] [stage_worst $stage]]
}
puts ""
foreach kind [lsort [dict keys $kinds]] {
  puts [format "%-20s %7d" $kind [dict get $kinds $kind]]
}
puts [format "%-20s %7d" "hold set back" $hold_undone]
puts [format "SLVT share          %6.2f%% to %.2f%% of %d logic cells, cap %s%%" \
        [expr {100.0 * $slvt_before / $cells_before}] [expr {100.0 * $slvt_after / $cells_after}] $cells_after $slvt_cap]
puts [format "cell area           %.1f to %.1f um2" $area_before $area_after]
puts [format "leakage at TT       %.3f to %.3f uW" [expr {$leakage_before * 1e6}] [expr {$leakage_after * 1e6}]]
if {$tree_built} {
  set hold_worst {}
  dict for {name entry} $hold_pins {
    lassign $entry kind pin
    set group [expr {$kind eq "sram" ? "SRAM inputs" : "other endpoints"}]
    foreach {when slack} [list before [dict get $hold_before $name] after [get_property $pin slack_min]] {
      if {$slack ne "" && $slack ne "INF" && (![dict exists $hold_worst $group $when] || $slack < [dict get $hold_worst $group $when])} {
        dict set hold_worst $group $when $slack
      }
    }
  }
  foreach group {"other endpoints" "SRAM inputs"} {
    puts [format "worst hold          %.1f to %.1f ps, %s" [dict get $hold_worst $group before] \
            [dict get $hold_worst $group after] $group]
  }
}
if {$slvt_after > $cells_after * $slvt_cap / 100.0} {
  puts "band_vt: SLVT share over the cap"
  exit 1
}

write_db $output_odb
puts "band_vt: [file tail $output_odb] written in [expr {[clock seconds] - $started}] s"
