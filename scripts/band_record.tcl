# ======================================================================
# band_record.tcl : worst setup slack of each pipeline stage
# ======================================================================

# Reads a database (RECORD_ODB, else PLACED_ODB) at the slow corner with
# the flow SDC, and groups the functional data pins of the registers by
# the stage in their names (lane_s3_*, eq_s6_* and so on). Scan pins are
# left out. Once the clock tree is built, clocks are propagated.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
if {[info exists ::env(RECORD_ODB)] && $::env(RECORD_ODB) ne ""} {
  set odb $::env(RECORD_ODB)
} else {
  set odb $::env(PLACED_ODB)
}
read_db $odb
set block [ord::get_db_block]

set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  puts "$unplaced instances are not placed, so no slack can be estimated"
  exit 1
}

# ----------------------------------------------------------------------
# Clocks and parasitics
# ----------------------------------------------------------------------

# A clock port that still feeds registers straight means no tree yet.
set tree_built 1
foreach port {clk csr_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "no net on the $port port"
    exit 1
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT" && ![regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set tree_built 0
    }
  }
}

# SPEF_SLOW names the extracted parasitics. A SPEF beside the database
# (6_final.spef) serves otherwise, then global routes, then placement.
set spef ""
if {[info exists ::env(SPEF_SLOW)] && $::env(SPEF_SLOW) ne ""} {
  set spef $::env(SPEF_SLOW)
} elseif {[file readable [file rootname $odb].spef]} {
  set spef [file rootname $odb].spef
}
if {$spef ne "" && ![file readable $spef]} {
  puts "cannot read $spef"
  exit 1
}

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
# Clock wires are estimated at M5, as when the tree was built.
set_wire_rc -clock -layer M5

# Files written by other tools may use another hierarchy divider, which
# is taken from the header and set back afterwards. A SPEF of another
# netlist reads with warnings only, so any warning stops the record.
proc load_parasitics {} {
  if {$::spef ne ""} {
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
    set warnings [regexp -all -line {^\[WARNING} $messages]
    if {$warnings} {
      regexp -line {^\[WARNING.*$} $messages first
      puts "$warnings warnings reading [file tail $::spef], first: $first"
      exit 1
    }
    return "SPEF [file tail $::spef]"
  }
  if {[grt::have_routes]} {
    estimate_parasitics -global_routing
    return "global-route estimate"
  }
  estimate_parasitics -placement
  return "placement estimate"
}

# With the tree built, port delays count from the mean register arrival,
# so the parasitics come before the SDC and are read again after it.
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
# Stage slack
# ----------------------------------------------------------------------

set stages {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input"] {
  if {[get_property $pin is_clock] || [get_property $pin lib_pin_name] in {SE SI}} {
    continue
  }
  set name [get_full_name $pin]
  if {![regexp {(?:^|[.])([a-z]+_s[0-9]+)_} $name -> stage]} {
    continue
  }
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF"} {
    continue
  }
  if {![dict exists $stages $stage]} {
    dict set stages $stage [list $slack 0 0.0 0 $name]
  }
  lassign [dict get $stages $stage] worst failing total count worst_pin
  if {$slack < $worst} {
    set worst     $slack
    set worst_pin $name
  }
  if {$slack < 0} {
    incr failing
    set total [expr {$total + $slack}]
  }
  dict set stages $stage [list $worst $failing $total [incr count] $worst_pin]
}

proc by_stage {a b} {
  regexp {^([a-z]+)_s([0-9]+)$} $a -> unit_a step_a
  regexp {^([a-z]+)_s([0-9]+)$} $b -> unit_b step_b
  set order [string compare $unit_a $unit_b]
  return [expr {$order != 0 ? $order : $step_a - $step_b}]
}

puts [format "%-10s %9s %9s %9s %9s  %s" stage "WNS (ps)" endpoints failing "TNS (ps)" "worst endpoint"]
foreach stage [lsort -command by_stage [dict keys $stages]] {
  lassign [dict get $stages $stage] worst failing total count worst_pin
  puts [format "%-10s %9.1f %9d %9d %9.1f  %s" $stage $worst $count $failing $total $worst_pin]
}
if {![dict size $stages]} {
  puts "No stage registers found"
  exit 1
}

# ----------------------------------------------------------------------
# Band of the arithmetic stages
# ----------------------------------------------------------------------

# The band covers the computing stages of the correction path and the fit
# lanes. The raw delay line (rs_s5 to rs_s8), the tag pipeline (rs_s10,
# rs_s11) and the output word assembly (er_s13) hold no arithmetic.
set band_limit 150.0
if {[info exists ::env(BAND_LIMIT)]} {
  set band_limit $::env(BAND_LIMIT)
}
set arithmetic {
  bl_s0 bl_s1 bl_s2 bl_s3 bl_s4 eq_s5 eq_s6 eq_s7 sl_s8
  er_s9 er_s10 er_s11 er_s12 rs_s9 rs_s12 rs_s13
  lane_s0 lane_s1 lane_s2
}
set low  ""
set high ""
foreach stage $arithmetic {
  if {![dict exists $stages $stage]} {
    puts "BAND FAIL: arithmetic stage $stage has no timed endpoint"
    exit 1
  }
  set worst [lindex [dict get $stages $stage] 0]
  if {$low eq "" || $worst < [lindex $low 1]} {
    set low [list $stage $worst]
  }
  if {$high eq "" || $worst > [lindex $high 1]} {
    set high [list $stage $worst]
  }
}
set spread [expr {[lindex $high 1] - [lindex $low 1]}]
set summary [format "arithmetic stages span %.1f ps (%s) to %.1f ps (%s), %.1f ps against a %.0f ps band" \
  [lindex $low 1] [lindex $low 0] [lindex $high 1] [lindex $high 0] $spread $band_limit]
if {$spread > $band_limit} {
  puts "BAND FAIL: $summary"
  exit 1
}
puts "BAND PASS: $summary"
