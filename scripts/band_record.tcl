# ======================================================================
# band_record.tcl : worst setup slack of each pipeline stage
# ======================================================================

# Reads a database (RECORD_ODB, else PLACED_ODB) at the slow corner with
# the flow SDC, and groups the functional data pins of the registers by
# the stage in their names (lane_s3_*, eq_s6_* and so on), or by the map
# of register classes for the correction path and the fit lanes. Scan
# pins are left out. Once the clock tree is built, clocks are propagated.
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
# Register classes
# ----------------------------------------------------------------------

# Synthesis names a register after one alias of its output net, often a
# wire of the block that reads it, so many registers of the correction
# path and the fit lanes carry no stage. The map gives each such name
# the stage of the register it stands for (the erasure square block reads
# er_s8_error as q, for example). Counters and recurrences take the stage
# of the cycle in which they are updated. A shadow is loaded at cfg_load
# or pass_start, or follows such a register one cycle later, and holds
# still during a pass, so it joins no stage. Decision copies read through
# the residual window (class window) are placed by their bit position.
set stage_map {
  u_baseline  {^bl_loop_(basis|flip)_p[0-9]+$}                   bl_s0
  u_baseline  {^bl_loop_(sum|carry|count|onset)$}                bl_s0
  u_baseline  {^bl_odd$}                                         bl_s0
  u_baseline  {^(decay|scale)_mul\.row\[[0-9]+\]\.(basis|flip)$} bl_s0
  u_baseline  {^(decay|scale)_mul\.row\[[0-9]+\]\.sel$}          shadow
  u_baseline  {^bl_(offset|decay_digit|scale_digit)$}            shadow
  u_equalizer {^phase\[[0-9]+\]\.rest$}                          eq_s6
  u_equalizer {^phase\[[0-9]+\]\.digit$}                         shadow
  u_equalizer {^eq_(tap|digit_p[0-9]+|fix)$}                     shadow
  u_erasure   {^square\[[0-9]+\]\.}                              er_s8
  u_erasure   {^part\[[0-9]+\]\.}                                er_s9
  u_erasure   {^out_(we|waddr|wdata)$}                           er_s13
  u_erasure   {^er_(level|limit)$}                               shadow
  u_residual  {^sample\[[0-9]+\]\.term\[[0-9]+\]\.(plus|minus)$} window
  u_residual  {^reduce\[[0-9]+\]\.}                              rs_s11
  u_residual  {^square\.}                                        rs_s12
  u_residual  {^pt_(valid|first|last|value)$}                    rs_s12
  u_residual  {^sum_(y|n)$}                                      rs_s13
  u_residual  {^sum_yy_add\.[yz]$}                               rs_s13
  u_residual  {^sum_yy$}                                         rs_s14
  u_residual  {^sum_yy_add\.x$}                                  rs_s14
  u_residual  {^(rs_tap|rs_tap_pos|rs_tap_neg)$}                 shadow
  u_residual  {^tap\[[0-9]+\]\.value$}                           shadow
  u_fit       {^lane_p0_zero$}                                   lane_s0
  u_fit       {^lane_count$}                                     lane_s1
  u_fit       {^basis(_ext)?$}                                   lane_s2
  u_fit       {^lane_(se|see|sey)$}                              lane_s3
  u_fit       {^lane_(cfg_[a-z]+|decay)$}                        shadow
}

# Returns the map class of a register without a stage in its name, or
# "none", or "ambiguous" when two entries give different classes.
proc map_class {unit local} {
  set classes {}
  foreach {map_unit pattern class} $::stage_map {
    if {$map_unit eq $unit && [regexp $pattern $local]} {
      lappend classes $class
    }
  }
  set classes [lsort -unique $classes]
  if {![llength $classes]} {
    return none
  }
  if {[llength $classes] > 1} {
    return ambiguous
  }
  # Term j of sample i reads bit i + j of the decision window, which
  # holds rs_s11_tail at 0 and 1, rs_s10_dec at 2 to 5 and rs_s9_ahead
  # at 6 and 7.
  if {$classes eq "window"} {
    regexp {^sample\[([0-9]+)\]\.term\[([0-9]+)\]} $local -> sample term
    set position [expr {$sample + $term}]
    return [expr {$position < 2 ? "rs_s11" : $position < 6 ? "rs_s10" : "rs_s9"}]
  }
  return $classes
}

# ----------------------------------------------------------------------
# Arithmetic stages
# ----------------------------------------------------------------------

# The band covers every stage of the correction path and the fit lanes
# except the raw delay line (rs_s5 to rs_s8) and rs_s10, which hold only
# copies of the raw quad, the decisions and the tag. The arithmetic of
# er_s8 (q = sat8(rne(y -+ 64 lambda, 6)), a 14-bit add), er_s13 (the
# mark, a 21-bit compare of theta with the window sum), rs_s11 (u and the
# earlier quad's sum), rs_s14 (S_yy) and lane_s3 (the lane sums) ends in
# registers whose names carry no stage, and the map places it in these
# stages.
set band_limit 150.0
if {[info exists ::env(BAND_LIMIT)]} {
  set band_limit $::env(BAND_LIMIT)
}
set arithmetic {
  bl_s0   bl_s1   bl_s2   bl_s3   bl_s4
  eq_s5   eq_s6   eq_s7   sl_s8
  er_s8   er_s9   er_s10  er_s11  er_s12  er_s13
  rs_s9   rs_s11  rs_s12  rs_s13  rs_s14
  lane_s0 lane_s1 lane_s2 lane_s3
}

# ----------------------------------------------------------------------
# Stage slack
# ----------------------------------------------------------------------

set stages     {}
set shadows    {}
set unassigned {}
set others     {}
set outside    0
foreach register [all_registers -edge_triggered] {
  set instance [get_full_name $register]
  set stage  ""
  set mapped 0
  set named  [regexp {(?:^|[.])([a-z]+_s[0-9]+)_} $instance -> stage]
  if {![regexp {^(u_baseline|u_equalizer|u_slicer|u_residual|u_erasure|u_lane\[[0-9]+\]\.u_fit)\.(.+)$} $instance -> unit local]} {
    incr outside
    if {!$named} {
      regexp {^[^.]+} $instance top
      regsub -all {\[[0-9]+\]} $top {[*]} top
      dict incr others $top
      continue
    }
  } elseif {!$named} {
    regsub {^u_lane\[[0-9]+\]\.} $unit {} unit
    regsub {\$.*$} $local {} local
    regsub {\[[0-9]+\]$} $local {} local
    set stage  [map_class $unit $local]
    set mapped 1
    if {$stage in {none ambiguous}} {
      regsub -all {\[[0-9]+\]} $instance {[*]} group
      regsub {\[\*\]\$.*$|\$.*$} $group {} group
      if {$stage eq "ambiguous"} {
        append group " in two map classes"
      }
      dict lappend unassigned $group $instance
      continue
    }
  }

  foreach pin [get_pins -of_objects $register -filter "direction == input"] {
    if {[get_property $pin is_clock] || [get_property $pin lib_pin_name] in {SE SI}} {
      continue
    }
    set name  [get_full_name $pin]
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} {
      continue
    }
    if {$stage eq "shadow"} {
      if {![dict exists $shadows $unit.$local]} {
        dict set shadows $unit.$local [list $slack 0 $name]
      }
      lassign [dict get $shadows $unit.$local] worst count worst_pin
      if {$slack < $worst} {
        set worst     $slack
        set worst_pin $name
      }
      dict set shadows $unit.$local [list $worst [incr count] $worst_pin]
      continue
    }
    if {![dict exists $stages $stage]} {
      dict set stages $stage [list $slack 0 0.0 0 0 $name]
    }
    lassign [dict get $stages $stage] worst failing total count from_map worst_pin
    if {$slack < $worst} {
      set worst     $slack
      set worst_pin $name
    }
    if {$slack < 0} {
      incr failing
      set total [expr {$total + $slack}]
    }
    incr count
    incr from_map $mapped
    dict set stages $stage [list $worst $failing $total $count $from_map $worst_pin]
  }
}

proc by_stage {a b} {
  regexp {^([a-z]+)_s([0-9]+)$} $a -> unit_a step_a
  regexp {^([a-z]+)_s([0-9]+)$} $b -> unit_b step_b
  set order [string compare $unit_a $unit_b]
  return [expr {$order != 0 ? $order : $step_a - $step_b}]
}

puts [format "%-10s %9s %9s %9s %9s  %s" stage "WNS (ps)" endpoints failing "TNS (ps)" "worst endpoint"]
foreach stage [lsort -command by_stage [dict keys $stages]] {
  lassign [dict get $stages $stage] worst failing total count from_map worst_pin
  puts [format "%-10s %9.1f %9d %9d %9.1f  %s" $stage $worst $count $failing $total $worst_pin]
}
if {![dict size $stages]} {
  puts "No stage registers found"
  exit 1
}

# The hand-off reads the stage table by column, so the endpoints placed
# by the map are listed in a table of their own.
puts ""
puts [format "%-10s %9s %9s" "map stage" endpoints "from map"]
foreach stage [lsort -command by_stage [dict keys $stages]] {
  lassign [dict get $stages $stage] worst failing total count from_map worst_pin
  if {$from_map || $stage in $arithmetic} {
    puts [format "%-10s %9d %9d" $stage $count $from_map]
  }
}

# Shadows are listed for the reader but judged by no stage.
puts ""
puts [format "%-28s %9s %9s  %s" shadow "WNS (ps)" endpoints "worst endpoint"]
foreach group [lsort [dict keys $shadows]] {
  lassign [dict get $shadows $group] worst count worst_pin
  puts [format "%-28s %9.1f %9d  %s" $group $worst $count $worst_pin]
}

set other_count 0
set other_units {}
foreach top [lsort [dict keys $others]] {
  incr other_count [dict get $others $top]
  lappend other_units "$top [dict get $others $top]"
}
puts "$outside registers of other units stay out of the band, $other_count of them without a stage ([join $other_units {, }])"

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

# ----------------------------------------------------------------------
# Band
# ----------------------------------------------------------------------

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
