# ======================================================================
# stage_paths.tcl : worst path of each arithmetic stage, by part
# ======================================================================

# One Liberty corner per run: SLOW_LIB_FILES, or LIB_FILES when given.
set libraries $::env(SLOW_LIB_FILES)
if {[info exists ::env(LIB_FILES)] && $::env(LIB_FILES) ne ""} {
  set libraries $::env(LIB_FILES)
}
foreach lib $libraries {
  read_liberty $lib
}
if {[info exists ::env(RECORD_ODB)] && $::env(RECORD_ODB) ne ""} {
  set odb $::env(RECORD_ODB)
} else {
  set odb $::env(PLACED_ODB)
}
read_db $odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Clocks and parasitics
# ----------------------------------------------------------------------

set tree_built 1
foreach port {clk csr_clk} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT" && ![regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set tree_built 0
    }
  }
}

set spef ""
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  set spef $::env(SPEF_FILE)
  if {![file readable $spef]} {
    puts "cannot read $spef"
    exit 1
  }
}

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5

# The divider is taken from the SPEF header, and any warning while
# reading stops the script, as in the band record.
proc load_parasitics {} {
  if {$::spef eq ""} {
    if {[grt::have_routes]} {
      estimate_parasitics -global_routing
      return "global-route estimate"
    }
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
  read_spef $::spef
  set messages [utl::redirectStringEnd]
  sta::set_path_divider /
  if {[regexp -line {^\[WARNING.*$} $messages first]} {
    puts "warnings reading [file tail $::spef], first: $first"
    exit 1
  }
  return "SPEF [file tail $::spef]"
}

if {$tree_built} {
  load_parasitics
  set ::clock_tree_built 1
}
read_sdc $::env(TAC_SDC_FILE)
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
set source [load_parasitics]
puts "[file tail $odb], $source, [expr {$tree_built ? "propagated" : "ideal"}] clocks"

# ----------------------------------------------------------------------
# Worst endpoint of each stage
# ----------------------------------------------------------------------

set arithmetic {
  bl_s0 bl_s1 bl_s2 bl_s3 bl_s4 eq_s5 eq_s6 eq_s7 sl_s8
  er_s9 er_s10 er_s11 er_s12 rs_s9 rs_s12 rs_s13
  lane_s0 lane_s1 lane_s2
}
if {[info exists ::env(STAGES)] && $::env(STAGES) ne ""} {
  set arithmetic $::env(STAGES)
}

set worst {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input"] {
  if {[get_property $pin is_clock] || [get_property $pin lib_pin_name] in {SE SI}} {
    continue
  }
  if {![regexp {(?:^|[.])([a-z]+_s[0-9]+)_} [get_full_name $pin] -> stage] || $stage ni $arithmetic} {
    continue
  }
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF"} {
    continue
  }
  if {![dict exists $worst $stage] || $slack < [lindex [dict get $worst $stage] 0]} {
    dict set worst $stage [list $slack $pin]
  }
}

# ----------------------------------------------------------------------
# Path parts
# ----------------------------------------------------------------------

# The full report is split by pin direction: the delay on an output pin
# is the cell's, the delay on an input pin is the wire's into it. The
# clock pins give the launch and capture clock arrivals, from which the
# skew is taken (capture less launch, before pessimism removal).
proc path_parts {pin} {
  utl::redirectStringBegin
  report_checks -to $pin -path_delay max -sort_by_slack -format full_clock_expanded \
    -fields {fanout cap slew input_pins} -digits 2
  set text [utl::redirectStringEnd]
  set cells      0
  set cell_delay 0.0
  set wire_delay 0.0
  set fanout     0
  set start      ""
  set edges      {}
  set clocks     {}
  set data       0
  set pattern {^\s*(?:(\d+)\s+[-0-9.]+\s+)?[-0-9.]+\s+([-0-9.]+)\s+([-0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)}
  foreach line [split $text "\n"] {
    if {[regexp {^[-0-9.\s]*\s([-0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> time]} {
      lappend edges $time
      continue
    }
    if {[string match "*input external delay*" $line] && $start eq ""} {
      set data 1
      continue
    }
    if {![regexp $pattern $line -> loads delay time name cell]} {
      continue
    }
    set object [get_pins -quiet $name]
    if {$object eq ""} {
      continue
    }
    if {[get_property $object is_clock] && ![string match ICG* $cell]} {
      lappend clocks [expr {$time - [lindex $edges end]}]
      if {$start eq ""} {
        set data 1
      }
      continue
    }
    if {!$data || [get_property $object is_clock]} {
      continue
    }
    if {[get_property $object direction] eq "output"} {
      if {$start eq ""} {
        set start $name
      }
      incr cells
      set cell_delay [expr {$cell_delay + $delay}]
      if {$loads ne ""} {
        set fanout [expr {max($fanout, $loads)}]
      }
    } elseif {$start ne ""} {
      set wire_delay [expr {$wire_delay + $delay}]
    }
    if {$name eq [get_full_name $pin]} {
      set data 0
    }
  }
  if {!$::tree_built} {
    set skew "ideal"
  } elseif {[llength $clocks] == 2 && [regexp {/QN?$} $start]} {
    set skew [format %.1f [expr {[lindex $clocks 1] - [lindex $clocks 0]}]]
  } else {
    set skew "port"
  }
  return [list $cells $cell_delay $wire_delay $fanout $skew $start]
}

puts [format "%-8s %7s %5s %8s %8s %6s %7s  %s" \
  stage "slack" cells "cell ps" "wire ps" fanout "skew" "start -> end"]
set missing 0
foreach stage $arithmetic {
  if {![dict exists $worst $stage]} {
    puts [format "%-8s no timed endpoint" $stage]
    incr missing
    continue
  }
  lassign [dict get $worst $stage] slack pin
  lassign [path_parts $pin] cells cell_delay wire_delay fanout skew start
  puts [format "%-8s %7.1f %5d %8.1f %8.1f %6d %7s  %s -> %s" \
    $stage $slack $cells $cell_delay $wire_delay $fanout $skew $start [get_full_name $pin]]
}

# Full reports of the named stages
if {[info exists ::env(REPORT_STAGES)]} {
  foreach stage $::env(REPORT_STAGES) {
    if {[dict exists $worst $stage]} {
      puts "\n$stage"
      report_checks -to [lindex [dict get $worst $stage] 1] -path_delay max -sort_by_slack -fields {fanout cap slew} -digits 1 -format full_clock_expanded
    }
  }
}

if {$missing} {
  puts "$missing stages have no timed endpoint"
  exit 1
}
