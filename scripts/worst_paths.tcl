# ======================================================================
# worst_paths.tcl : worst setup paths of one corner and mode
# ======================================================================

# Times RECORD_ODB as the sign-off timing does, with the Liberty files of
# one corner (LIB_FILES), the SDC files of one mode (SDC_FILES, relative
# to the project root) and extracted parasitics (SPEF_FILE). With
# PARASITICS=placement instead, a placed database is timed on estimates
# with ideal clocks. PATH_COUNT paths are listed (10 unless set), and
# PATH_REPORT names a file for their full reports.

proc stop {message} {
  puts "PATHS FAIL: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set odb         [setting RECORD_ODB]
set libs        [setting LIB_FILES]
set sdc_files   [setting SDC_FILES]
set spef        [setting SPEF_FILE]
set estimate    [setting PARASITICS]
set label       [setting PATH_LABEL [join [lmap file $sdc_files { file rootname [file tail $file] }] +]]
set path_count  [setting PATH_COUNT 10]
set report_file [setting PATH_REPORT]

foreach name {odb libs sdc_files} setting_name {RECORD_ODB LIB_FILES SDC_FILES} {
  if {[set $name] eq ""} {
    stop "$setting_name is not set"
  }
}
if {$spef eq "" && $estimate ne "placement"} {
  stop "SPEF_FILE is not set and PARASITICS is not placement"
}
if {$spef eq "" && ![file readable [setting FLOW_HOME]/platforms/asap7/setRC.tcl]} {
  stop "FLOW_HOME does not hold the ASAP7 wire parasitics"
}
foreach file [list $odb {*}$libs {*}[lmap sdc $sdc_files { file join $project_dir $sdc }]] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}
if {$spef ne "" && ![file readable $spef]} {
  stop "cannot read $spef"
}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

# The SIMPLE libraries hold timing groups from output ports, which the
# timer ignores with a warning for each.
suppress_message STA 1212

foreach lib $libs {
  read_liberty $lib
}
if {[catch { read_db $odb } message]} {
  stop "cannot read $odb: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$odb holds no block"
}

# The SPEF is read with its own hierarchy divider. Any warning means it
# was written for another netlist, so the run stops.
proc load_parasitics {} {
  if {$::spef eq ""} {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    return "placement estimate"
  }
  set channel [open $::spef]
  set divider /
  while {[gets $channel line] >= 0 && ![regexp {^\*(NAME_MAP|PORTS|D_NET)} $line]} {
    regexp {^\*DIVIDER\s+(\S)} $line -> divider
  }
  close $channel
  sta::set_path_divider $divider
  utl::redirectStringBegin
  set failed [catch { read_spef $::spef } message]
  set messages [utl::redirectStringEnd]
  sta::set_path_divider /
  if {$failed} {
    stop "cannot read [file tail $::spef]: $message"
  }
  set warnings [regexp -all -line {^\[(WARNING|ERROR)} $messages]
  if {$warnings} {
    regexp -line {^\[(WARNING|ERROR).*$} $messages first
    stop "$warnings warnings reading [file tail $::spef], first: $first"
  }
  return "SPEF [file tail $::spef]"
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# Port budgets count from the mean register clock arrival, which the SDC
# measures, so the parasitics are read before it and again after it.
set tree_built [expr {$spef ne ""}]
if {$tree_built} {
  load_parasitics
  set ::clock_tree_built 1
}

set here [pwd]
cd $project_dir
foreach sdc $sdc_files {
  if {[catch { uplevel #0 [list source $sdc] } message]} {
    cd $here
    stop "cannot read $sdc: $message"
  }
}
cd $here

if {$tree_built} {
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set source [load_parasitics]
puts "[file tail $odb], $source, $label, [expr {$tree_built ? "propagated" : "ideal"}] clocks"

# ----------------------------------------------------------------------
# Path breakdown
# ----------------------------------------------------------------------

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

proc seconds {value} {
  sta::time_ui_sta $value
}

# Stage of a register or port: the stage in the name (er_s9), else the
# register's base name without its bit and cell suffix.
proc stage_of {pin} {
  if {[$pin is_top_level_port]} {
    return "port"
  }
  set name [get_full_name [$pin instance]]
  if {[regexp {(?:^|[.])([a-z]+_s[0-9]+)_} $name -> stage]} {
    return $stage
  }
  regsub {\$.*$} $name {} name
  regsub {\[[0-9]+\]$} $name {} name
  return $name
}

# Launch clock arrival at the clock pin of the start register, every register
# and SRAM of the block being clocked on the rising edge. A port counts
# from the reference pin that the port budgets were set against. An
# ideal clock, or a port without a reference pin, launches at the edge.
proc launch_of {start clock} {
  if {$clock eq "" || $clock eq "NULL" || ![$clock is_propagated]} {
    return 0.0
  }
  if {[$start is_top_level_port]} {
    foreach key [array names ::clock_arrival::chosen [get_name $clock],*] {
      return [seconds [get_property $::clock_arrival::chosen($key) arrival_max_rise]]
    }
    return 0.0
  }
  if {![get_property $start is_clock]} {
    foreach pin [get_pins -of_objects [get_cells [get_full_name [$start instance]]]] {
      if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
        set start $pin
        break
      }
    }
  }
  return [seconds [get_property $start arrival_max_rise]]
}

# The points of a data path begin at the register output or the port.
# An arc between two pins of one instance is a cell arc and every other
# arc a wire. The arc out of an input port holds the driving cell, so it
# is counted with the input delay as the start time.
proc breakdown {points launch} {
  set cell   0.0
  set wire   0.0
  set depth  0
  set before ""
  foreach {pin arrival} $points {
    if {$before eq ""} {
      set start [expr {$arrival - $launch}]
    } else {
      lassign $before last_pin last_arrival
      set delay [expr {$arrival - $last_arrival}]
      if {[$last_pin is_top_level_port]} {
        set start [expr {$start + $delay}]
      } elseif {![$pin is_top_level_port] && [$pin instance] eq [$last_pin instance]} {
        set cell [expr {$cell + $delay}]
        incr depth
      } else {
        set wire [expr {$wire + $delay}]
      }
    }
    set before [list $pin $arrival]
  }
  return [list $start $depth $cell $wire]
}

# Querying a pin's arrival starts a new search, which frees the path
# ends, so every figure of a path is copied out first.
proc copy_paths {ends} {
  set paths {}
  foreach end $ends {
    set points {}
    foreach point [get_property $end points] {
      lappend points [get_property $point pin] [seconds [get_property $point arrival]]
    }
    lappend paths [dict create slack [$end slack] start [get_property $end startpoint] end [$end pin] \
      clock [get_property $end startpoint_clock] bound [$end is_path_delay] \
      capture [$end target_clk_delay] points $points]
  }
  return $paths
}

# Skew is the capture clock arrival (early) less the launch arrival
# (late), so a positive figure lends time to the path. It holds the
# derates and leaves out the reconvergence credit, which the full report
# gives. A bound that ignores clock latency has no skew.
proc print_paths {title paths} {
  set rows {}
  set rank 0
  foreach path $paths {
    dict with path {
      if {$bound} {
        set launch  0.0
        set capture 0.0
        set skew    -
      } else {
        set launch [launch_of $start $clock]
        set skew   [ps [expr {$capture - $launch}]]
      }
      lassign [breakdown $points $launch] start_time depth cell wire
      lappend rows [list [incr rank] [ps $slack] [ps $launch] [ps $start_time] $depth [ps $cell] [ps $wire] \
                      [ps $capture] $skew [stage_of $start] [stage_of $end] [get_full_name $start] [get_full_name $end]]
    }
  }

  set start_width [string length "start stage"]
  set end_width   [string length "end stage"]
  foreach row $rows {
    set start_width [expr {max($start_width, [string length [lindex $row 9]])}]
    set end_width   [expr {max($end_width, [string length [lindex $row 10]])}]
  }
  set format "%3s %7s %7s %7s %5s %7s %7s %7s %7s  %-${start_width}s  %-${end_width}s  %s -> %s"
  puts "\n$title"
  puts [format $format # slack launch start depth cell wire capture skew "start stage" "end stage" startpoint endpoint]
  puts [string trimright [format $format "" (ps) (ps) (ps) "" (ps) (ps) (ps) (ps) "" "" "" ""] " ->"]
  foreach row $rows {
    puts [format $format {*}$row]
  }
}

# ----------------------------------------------------------------------
# Worst setup paths
# ----------------------------------------------------------------------

set search [list -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
set paths  [copy_paths [lrange [sta::find_timing_paths {*}$search] 0 $path_count-1]]
if {![llength $paths]} {
  stop "no setup path found"
}
set worst [ps [dict get [lindex $paths 0] slack]]
print_paths "Worst setup paths, $label" $paths

# The SRAMs have no sequential group in their Liberty view, so their
# clock and input pins are added to the registers' by hand.
set macro_clocks {}
set macro_inputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    if {[get_property $pin is_clock]} {
      lappend macro_clocks $pin
    } else {
      lappend macro_inputs $pin
    }
  }
}
set internal [copy_paths [lrange [sta::find_timing_paths {*}$search \
  -from [concat [all_registers -clock_pins] $macro_clocks] \
  -to   [concat [all_registers -data_pins] $macro_inputs]] 0 $path_count-1]]
if {![llength $internal]} {
  stop "no setup path between registers found"
}
print_paths "Worst setup paths between registers and SRAMs, $label" $internal

if {$report_file ne ""} {
  report_checks {*}$search -format full_clock_expanded -fields {slew cap fanout} -digits 4 > $report_file
}
puts "\nPATHS DONE: [llength $paths] setup paths, worst $worst ps"
