# ======================================================================
# handoff_liberty.tcl : timing model of the block for one corner
# ======================================================================

foreach name {HANDOFF_ODB HANDOFF_SPEF HANDOFF_LIBS HANDOFF_SDC HANDOFF_LIBRARY HANDOFF_LIBERTY
              HANDOFF_MIN_LIBRARY HANDOFF_MIN_LIBERTY HANDOFF_WORK PYTHON} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "handoff: $name is not set"
    exit 1
  }
}
foreach file [concat $::env(HANDOFF_LIBS) $::env(HANDOFF_ODB) $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC)] {
  if {![file readable $file]} {
    puts "handoff: cannot read $file"
    exit 1
  }
}

# ----------------------------------------------------------------------
# Design as sign-off loads it
# ----------------------------------------------------------------------

suppress_message STA 1212
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
set block  [ord::get_db_block]
set design [$block getName]

# A SPEF of another netlist reads with warnings only, so any warning
# stops the run.
proc read_parasitics {spef} {
  set channel [open $spef]
  set divider /
  while {[gets $channel line] >= 0 && ![regexp {^\*(NAME_MAP|PORTS|D_NET)} $line]} {
    regexp {^\*DIVIDER\s+(\S)} $line -> divider
  }
  close $channel
  sta::set_path_divider $divider
  utl::redirectStringBegin
  set failed [catch {read_spef $spef} error]
  set messages [utl::redirectStringEnd]
  sta::set_path_divider /
  if {$failed} {
    puts "handoff: cannot read $spef: $error"
    puts [string trim $messages]
    exit 1
  }
  if {[regexp -line {^\[WARNING.*$} $messages first]} {
    puts "handoff: [regexp -all -line {^\[WARNING} $messages] warnings reading $spef, first: $first"
    exit 1
  }
}

read_parasitics $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
read_parasitics $::env(HANDOFF_SPEF)

# ----------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------

set raw $::env(HANDOFF_WORK)/[file tail $::env(HANDOFF_LIBERTY)].raw
# The writer keeps its library in memory, so the raw model takes a
# name of its own and the file read back below is the only one named
# HANDOFF_LIBRARY.
write_timing_model -library_name $::env(HANDOFF_LIBRARY)_raw -cell_name $design $raw

set channel [open $raw]
set model [read $channel]
close $channel
if {![regexp {lu_table_template\((\w+)\)\s*\{\s*variable_1\s*:\s*total_output_net_capacitance\s*;\s*index_1\s*\(\s*"([^"]+)"\s*\)\s*;\s*\}} \
        $model -> template index]} {
  puts "handoff: no one-dimensional load template in $raw"
  exit 1
}
set loads [lmap value [split $index ,] { string trim $value }]

# ----------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------

# The writer sets the SDC's derates aside while it works, so every arc
# of the views is timed again below with them, as sign-off times the
# block.
set derates {}
set channel [open $::env(HANDOFF_SDC)]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*set_timing_derate\s} $line]} {
    lappend derates [string trim $line]
  }
}
close $channel
if {![llength $derates]} {
  puts "handoff: $::env(HANDOFF_SDC) sets no derates"
  exit 1
}

proc apply_derates {} {
  unset_timing_derate
  foreach command $::derates {
    eval $command
  }
}

# ----------------------------------------------------------------------
# Input checks and clock insertion
# ----------------------------------------------------------------------

# Each check is the writer's margin, the largest over the endpoints
# that one clock edge captures: data delay less clock insertion plus
# setup, or insertion less data delay plus hold. The paths are searched
# to the port's own fanout, because a search that visits every endpoint
# of the block takes about a second.
proc input_checks {} {
  set found [dict create]
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    set fanout [get_fanout -from $port -endpoints_only -flat]
    if {![llength $fanout]} {
      continue
    }
    foreach transition {rise fall} {
      foreach side {max min} {
        set ends [find_timing_paths -path_delay $side -${transition}_from $port -to $fanout \
                    -group_path_count 1000000 -endpoint_path_count 1]
        foreach end $ends {
          set clock [$end target_clk]
          if {$clock eq "NULL" || [$end is_output_delay]} {
            continue
          }
          set points    [get_property $end points]
          set data      [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
          set insertion [sta::time_sta_ui [$end target_clk_delay]]
          set check     [sta::time_sta_ui [$end margin]]
          set margin    [expr {$side eq "max" ? $data - $insertion + $check : $insertion - $data + $check}]
          set edge      [expr {[[$end target_clk_edge] transition] eq "^" ? "rising" : "falling"}]
          set type      [expr {$side eq "max" ? "setup" : "hold"}]_$edge
          set key       [list $name [get_full_name [lindex [$clock sources] 0]] $type $transition]
          if {![dict exists $found $key] || $margin > [dict get $found $key]} {
            dict set found $key $margin
          }
        }
      }
    }
  }
  return $found
}

# Earliest and latest arrival at the register clock pins, as
# report_clock_latency gives them
proc clock_insertion {} {
  set found [dict create]
  foreach clock [all_clocks] {
    set port [get_full_name [lindex [$clock sources] 0]]
    utl::redirectStringBegin
    report_clock_latency -digits 5 -clock $clock
    set report [utl::redirectStringEnd]
    set transition ""
    foreach line [split $report \n] {
      if {[regexp {^\s*(rise|fall) -> (rise|fall)\s*$} $line -> from to]} {
        set transition [expr {$from eq $to ? $from : ""}]
      } elseif {$transition ne "" && [regexp {^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+latency\s*$} $line -> early late]} {
        dict set found [list $port min_clock_tree_path $transition] $early
        dict set found [list $port max_clock_tree_path $transition] $late
        set transition ""
      }
    }
    foreach transition {rise fall} {
      if {![dict exists $found [list $port min_clock_tree_path $transition]]} {
        puts "handoff: no $transition latency of [get_name $clock] in report_clock_latency"
        exit 1
      }
    }
  }
  return $found
}

# Without derates the figures must give back the writer's own, which
# handoff_liberty.py checks before it puts in the derated ones.
unset_timing_derate
set plain_checks    [input_checks]
set plain_insertion [clock_insertion]
apply_derates
set derated_checks    [input_checks]
set derated_insertion [clock_insertion]
if {$plain_insertion eq $derated_insertion} {
  puts "handoff: the derates of $::env(HANDOFF_SDC) change no clock arrival"
  exit 1
}

set arcs $::env(HANDOFF_WORK)/[file tail $::env(HANDOFF_LIBERTY)].arcs
set channel [open $arcs w]
puts $channel "template $template [join $loads { }]"
foreach {kind plain derated} [list check $plain_checks $derated_checks tree $plain_insertion $derated_insertion] {
  if {[lsort [dict keys $plain]] ne [lsort [dict keys $derated]]} {
    puts "handoff: the derates change which $kind arcs the block has"
    exit 1
  }
  dict for {key value} $plain {
    puts $channel [format "%s %s %.5f %.5f" $kind [join $key { }] $value [dict get $derated $key]]
  }
}
puts "derates: [dict size $derated_checks] input checks and [dict size $derated_insertion] clock insertions timed again"

# ----------------------------------------------------------------------
# Output arcs from the flat block
# ----------------------------------------------------------------------

# The writer builds each output arc from the driving cell's table alone,
# so the output net's wire delay and slew are lost, and it keeps only
# the latest arrival. Both arcs are therefore measured here, with the
# derates, at every load of the writer's table.

# set_load drops the SPEF parasitics of the output nets, so the SPEF is
# read again after each load.
foreach load $loads {
  set_load $load [all_outputs]
  read_parasitics $::env(HANDOFF_SPEF)
  foreach port [all_outputs] {
    foreach clock [all_clocks] {
      set related [get_full_name [lindex [$clock sources] 0]]
      foreach launch {rise fall} edge [$clock waveform] {
        foreach transition {rise fall} {
          foreach delay {max min} {
            set paths [find_timing_paths -path_delay $delay -${launch}_from $clock -${transition}_to $port]
            if {![llength $paths]} {
              continue
            }
            set path [lindex $paths 0]
            set start [get_property $path startpoint]
            if {[$start is_top_level_port]} {
              puts "handoff: a path from port [get_full_name $start] to [get_full_name $port], which the model does not carry"
              exit 1
            }
            set arrival [get_property [lindex [get_property $path points] end] arrival]
            puts $channel [format "arc %s %s %s %s %s %s %.5f %.5f" [get_full_name $port] $related $launch $load \
                             $delay $transition [expr {$arrival - [sta::time_sta_ui $edge]}] \
                             [get_property $port slew_${delay}_$transition]]
          }
        }
      }
    }
  }
}
puts $channel end
close $channel

# ----------------------------------------------------------------------
# Latest and earliest views
# ----------------------------------------------------------------------

# Supplies become pg_pins and the area becomes the outline's.
set supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supplies [$net getName]:[string tolower [$net getSigType]]
  }
}
set die  [$block getDieArea]
set area [expr {[$die dx] * [$die dy] / double([$block getDbUnitsPerMicron]) ** 2}]
exec $::env(PYTHON) [file dirname [info script]]/handoff_liberty.py \
  --library $::env(HANDOFF_LIBRARY) --min-library $::env(HANDOFF_MIN_LIBRARY) --area $area \
  --supplies [join $supplies ,] --arcs $arcs $raw $::env(HANDOFF_LIBERTY) $::env(HANDOFF_MIN_LIBERTY) \
  >@ stdout 2>@ stderr

# ----------------------------------------------------------------------
# Read back
# ----------------------------------------------------------------------

# Both views must read and carry every signal port of the design.
foreach liberty [list $::env(HANDOFF_LIBERTY) $::env(HANDOFF_MIN_LIBERTY)] \
        library [list $::env(HANDOFF_LIBRARY) $::env(HANDOFF_MIN_LIBRARY)] {
  read_liberty $liberty
  set cell [get_lib_cells -quiet $library/$design]
  if {$cell eq ""} {
    puts "handoff: $liberty has no cell $library/$design"
    exit 1
  }
  set missing {}
  set ports 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr ports
    if {[$cell find_liberty_port [$bterm getName]] eq "NULL"} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing]} {
    puts "handoff: [file tail $liberty] lacks [llength $missing] ports, first [lindex $missing 0]"
    exit 1
  }
  puts "[file tail $liberty]: $ports signal ports, read back"
}
