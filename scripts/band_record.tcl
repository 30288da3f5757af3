# ======================================================================
# band_record.tcl : worst setup slack of each pipeline stage
# ======================================================================

# Reads a database (RECORD_ODB, else PLACED_ODB) at the slow corner in
# mode func (BAND_SDC, by default constraints/func.sdc, with the scan
# controls held at 0), and groups the functional data pins of the
# registers by stage (scripts/band_stages.tcl). Status registers
# (scripts/band_status.tcl) are shown apart. Scan pins are left out.
# Once the clock tree is built, clocks are propagated.
source [file join [file dirname [info script]] band_stages.tcl]
source [file join [file dirname [info script]] band_status.tcl]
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
set band_sdc constraints/func.sdc
if {[info exists ::env(BAND_SDC)] && $::env(BAND_SDC) ne ""} {
  set band_sdc $::env(BAND_SDC)
}
read_sdc $band_sdc
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
set source [load_parasitics]
puts "[file tail $odb], $source, [expr {$tree_built ? "propagated" : "ideal"}] clocks, [file tail $band_sdc]"

# ----------------------------------------------------------------------
# Registers by stage
# ----------------------------------------------------------------------

set band_limit 150.0
if {[info exists ::env(BAND_LIMIT)]} {
  set band_limit $::env(BAND_LIMIT)
}

set stage_pins {}
set shadows    {}
set resets     {}
set unassigned {}
set others     {}
set outside    0
set from_map   {}
set reset_pins {}  ;# registers, as path start points
set status_pins      {}
set status_registers 0
foreach register [all_registers -edge_triggered] {
  set instance [get_full_name $register]
  if {[regexp $band_reset_source $instance]} {
    lappend reset_pins $register
  }
  set status [band_status_of $instance]
  if {$status ne ""} {
    incr status_registers
    foreach pin [get_pins -of_objects $register -filter "direction == input"] {
      if {![get_property $pin is_clock] && [get_property $pin lib_pin_name] ni {SE SI}} {
        dict lappend status_pins $status $pin
      }
    }
    continue
  }
  lassign [band_stage_of $instance] stage unit local mapped
  if {$stage eq "outside"} {
    incr outside
    regexp {^[^.]+} $instance top
    regsub -all {\[[0-9]+\]} $top {[*]} top
    dict incr others $top
    continue
  }
  if {$unit eq ""} {
    incr outside
  }
  if {$stage in {none ambiguous}} {
    regsub -all {\[[0-9]+\]} $instance {[*]} group
    regsub {\[\*\]\$.*$|\$.*$} $group {} group
    if {$stage eq "ambiguous"} {
      append group " in two map classes"
    }
    dict lappend unassigned $group $instance
    continue
  }
  foreach pin [get_pins -of_objects $register -filter "direction == input"] {
    if {[get_property $pin is_clock] || [get_property $pin lib_pin_name] in {SE SI}} {
      continue
    }
    if {$stage eq "shadow"} {
      dict lappend shadows $unit.$local $pin
    } elseif {$stage eq "reset"} {
      dict lappend resets $unit.$local $pin
    } else {
      dict lappend stage_pins $stage $pin
      dict incr from_map $stage $mapped
    }
  }
}

# A register of the band units that no rule places fails the record, so
# that a renamed or new register cannot drop out of its stage unseen.
if {[dict size $unassigned]} {
  set count 0
  dict for {group names} $unassigned {
    incr count [llength $names]
  }
  set first {}
  foreach group [lrange [lsort [dict keys $unassigned]] 0 4] {
    set names [lsort [dict get $unassigned $group]]
    lappend first "$group ([llength $names], [lindex $names 0])"
  }
  puts "BAND FAIL: $count registers of the correction path and fit lanes have no class, first [join $first {, }]"
  exit 1
}
if {![dict size $stage_pins]} {
  puts "BAND FAIL: no stage registers found"
  exit 1
}
if {![llength $reset_pins]} {
  puts "BAND FAIL: no reset source register matches $band_reset_source"
  exit 1
}

# Where the design is known to hold status registers, their count is
# given, so that a renamed one cannot leave the class unseen.
if {[info exists ::env(BAND_STATUS_REGISTERS)] && $::env(BAND_STATUS_REGISTERS) ne "" &&
    $status_registers != $::env(BAND_STATUS_REGISTERS)} {
  puts "BAND FAIL: $status_registers status registers found, $::env(BAND_STATUS_REGISTERS) expected"
  exit 1
}

# ----------------------------------------------------------------------
# Stage slack
# ----------------------------------------------------------------------

# Returns {worst failing total count worst_pin} over timed pins.
proc worst_of {pins} {
  set worst ""
  set failing 0
  set total 0.0
  set count 0
  set worst_pin ""
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF" || $slack > 1e20} {
      continue
    }
    incr count
    if {$worst eq "" || $slack < $worst} {
      set worst     $slack
      set worst_pin [get_full_name $pin]
    }
    if {$slack < 0} {
      incr failing
      set total [expr {$total + $slack}]
    }
  }
  return [list $worst $failing $total $count $worst_pin]
}

# Returns the worst slack of paths from the reset sources to the pins,
# or "-" when none exists.
proc worst_reset {pins} {
  set paths [find_timing_paths -from $::reset_pins -to $pins -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    return -
  }
  set slack [get_property [lindex $paths 0] slack]
  if {$slack eq "" || $slack eq "INF" || $slack > 1e20} {
    return -
  }
  return $slack
}

proc by_stage {a b} {
  regexp {^([a-z]+)_s([0-9]+)$} $a -> unit_a step_a
  regexp {^([a-z]+)_s([0-9]+)$} $b -> unit_b step_b
  set order [string compare $unit_a $unit_b]
  return [expr {$order != 0 ? $order : $step_a - $step_b}]
}
set order [lsort -command by_stage [dict keys $stage_pins]]

# All paths first, then the reset paths alone, then the data paths with
# every path from a reset source cut.
set all_paths {}
set reset_worst {}
foreach stage $order {
  dict set all_paths $stage [worst_of [dict get $stage_pins $stage]]
  dict set reset_worst $stage [worst_reset [dict get $stage_pins $stage]]
}
set shadow_worst {}
foreach group [dict keys $shadows] {
  dict set shadow_worst $group [worst_of [dict get $shadows $group]]
}
set reset_copy_worst {}
foreach group [dict keys $resets] {
  dict set reset_copy_worst $group [worst_of [dict get $resets $group]]
}
set status_worst {}
foreach group [dict keys $status_pins] {
  dict set status_worst $group [worst_of [dict get $status_pins $group]]
}
set_false_path -from $reset_pins
set data_worst {}
foreach stage $order {
  dict set data_worst $stage [lindex [worst_of [dict get $stage_pins $stage]] 0]
}

proc ps {value} {
  if {$value eq "" || $value eq "-"} {
    return -
  }
  return [format %.1f $value]
}

puts [format "%-10s %9s %9s %9s %9s  %-5s %9s %9s  %s" stage "WNS (ps)" endpoints failing "TNS (ps)" class "data" "reset" "worst endpoint"]
foreach stage $order {
  lassign [dict get $all_paths $stage] worst failing total count worst_pin
  set class [expr {$stage in $band_arithmetic ? "arith" : $stage in $band_copy ? "copy" : "-"}]
  puts [format "%-10s %9s %9d %9d %9.1f  %-5s %9s %9s  %s" $stage [ps $worst] $count $failing $total $class \
    [ps [dict get $data_worst $stage]] [ps [dict get $reset_worst $stage]] $worst_pin]
}

# Endpoints placed by the map are listed apart, so that the stage table
# keeps its columns.
puts ""
puts [format "%-10s %9s %9s" "map stage" endpoints "from map"]
foreach stage $order {
  set count [lindex [dict get $all_paths $stage] 3]
  set mapped [expr {[dict exists $from_map $stage] ? [dict get $from_map $stage] : 0}]
  if {$mapped || $stage in $band_arithmetic} {
    puts [format "%-10s %9d %9d" $stage $count $mapped]
  }
}

# Shadows and reset copies are listed for the reader but judged by no
# stage.
puts ""
puts [format "%-28s %9s %9s  %s" "shadow or reset copy" "WNS (ps)" endpoints "worst endpoint"]
foreach table [list $shadow_worst $reset_copy_worst] {
  foreach group [lsort [dict keys $table]] {
    lassign [dict get $table $group] worst failing total count worst_pin
    puts [format "%-28s %9s %9d  %s" $group [ps $worst] $count $worst_pin]
  }
}

if {[dict size $status_worst]} {
  puts ""
  puts [format "%-28s %9s %9s  %s" "status" "WNS (ps)" endpoints "worst endpoint"]
  foreach group [lsort [dict keys $status_worst]] {
    lassign [dict get $status_worst $group] worst failing total count worst_pin
    puts [format "%-28s %9s %9d  %s" $group [ps $worst] $count $worst_pin]
  }
}

set other_count 0
set other_units {}
foreach top [lsort [dict keys $others]] {
  incr other_count [dict get $others $top]
  lappend other_units "$top [dict get $others $top]"
}
puts "$outside registers of other units stay out of the band, $other_count of them without a stage ([join $other_units {, }])"

# ----------------------------------------------------------------------
# Band
# ----------------------------------------------------------------------

# Every arithmetic stage must be timed. Its worst slack over all of its
# registers, data, tag and valid alike, forms the band.
set low  ""
set high ""
foreach stage $band_arithmetic {
  if {![dict exists $all_paths $stage] || [lindex [dict get $all_paths $stage] 0] eq ""} {
    puts "BAND FAIL: arithmetic stage $stage has no timed endpoint"
    exit 1
  }
  set worst [lindex [dict get $all_paths $stage] 0]
  if {$low eq "" || $worst < [lindex $low 1]} {
    set low [list $stage $worst]
  }
  if {$high eq "" || $worst > [lindex $high 1]} {
    set high [list $stage $worst]
  }
}
foreach stage $band_copy {
  if {[dict exists $all_paths $stage] && $stage in $band_arithmetic} {
    puts "BAND FAIL: stage $stage is in both classes"
    exit 1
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
