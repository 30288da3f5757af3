# ======================================================================
# area_record.tcl : area, leakage, slack and clock arrival by unit
# ======================================================================

proc stop {message} {
  puts "AREA FAIL: $message"
  exit 1
}

# A switch is unset, 0 or 1
proc flag {name} {
  if {![info exists ::env($name)] || $::env($name) in {"" 0}} {
    return 0
  }
  if {$::env($name) ne "1"} {
    stop "$name must be 0 or 1, not $::env($name)"
  }
  return 1
}

# Inputs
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
set want_slack [flag RECORD_SLACK]
set want_skew  [flag RECORD_SKEW]
if {$want_slack && $want_skew} {
  stop "RECORD_SLACK needs a database before the tree and RECORD_SKEW one after it, so only one may be set"
}
set record_sdc constraints/func.sdc
if {[info exists ::env(RECORD_SDC)] && $::env(RECORD_SDC) ne ""} {
  set record_sdc $::env(RECORD_SDC)
}
set spef ""
if {[info exists ::env(SPEF_SLOW)] && $::env(SPEF_SLOW) ne ""} {
  set spef $::env(SPEF_SLOW)
}

# The kit names its views by corner, so the TT list follows from the SS
# one. The SRAM view is typical only and serves both corners.
set slow_libs    $::env(SLOW_LIB_FILES)
set typical_libs [lmap file $slow_libs { string map {_SS_ _TT_} $file }]
set inputs [list $odb {*}$slow_libs {*}$typical_libs]
if {$want_slack || $want_skew} {
  lappend inputs $record_sdc
}
if {$spef ne ""} {
  lappend inputs $spef
}
foreach file $inputs {
  if {![file isfile $file] || ![file readable $file]} {
    stop "cannot read $file"
  }
}

# ----------------------------------------------------------------------
# Libraries and database
# ----------------------------------------------------------------------

# The SRAM view is read once per corner, and a few XOR and half-adder
# arcs differ between the corners. The warnings are silenced.
suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1212

define_corners ss tt
foreach file $slow_libs {
  read_liberty -corner ss $file
}
foreach file $typical_libs {
  read_liberty -corner tt $file
}
if {[catch {read_db $odb} message]} {
  stop "cannot read $odb ($message)"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$odb holds no block"
}
set microns [[[ord::get_db] getTech] getDbUnitsPerMicron]
set instances [$block getInsts]
if {![llength $instances]} {
  stop "$odb holds no instances"
}

proc um2 {area} {
  expr {$area / double($::microns * $::microns)}
}

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# A clock port that still feeds registers straight means no tree yet.
set clock_ports {clk csr_clk}
set tree_built 1
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    stop "no net on the $port port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal] && ![regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set tree_built 0
    }
  }
}
if {$want_slack && $tree_built} {
  stop "[file tail $odb] holds a clock tree, and RECORD_SLACK is for a placed database before it"
}
if {$want_skew && !$tree_built} {
  stop "[file tail $odb] holds no clock tree (a clock port drives sinks directly)"
}

# Timing needs every cell placed
if {$want_slack || $want_skew} {
  set unplaced 0
  foreach inst $instances {
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  if {$unplaced} {
    stop "$unplaced instances of [file tail $odb] are not placed, so no timing can be estimated"
  }
}

# Buffers and inverters on the clock nets, from the ports through clock
# gates. Any other load ends the walk.
set tree_cells {}
foreach port $clock_ports {
  set queue [list [[$block findBTerm $port] getNet]]
  set seen  {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        dict set tree_cells [$inst getId] 1
      } elseif {![string match ICG* $master] || [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
}

# ----------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------

set classes {flops clock_gates clock_tree hold buffers logic physical sram}
set class_titles {
  flops       flops
  clock_gates ICG
  clock_tree  tree
  hold        hold
  buffers     buf/inv
  logic       logic
  physical    physical
  sram        SRAM
}

# Hold repair names its buffers hold<N>. The tree class takes what the
# walk above found, so a buffer named clkbuf_* off the clock nets stays a
# buffer.
proc cell_class {inst} {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock]} {
    return sram
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_TIEHIGH CORE_TIELOW ENDCAP ENDCAP_PRE ENDCAP_POST} ||
      [regexp {^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)} $name]} {
    return physical
  }
  if {[string match ICG* $name]} {
    return clock_gates
  }
  if {[regexp {^(SDF|DFF|DLL|DHL|ASYNC)} $name]} {
    return flops
  }
  if {[dict exists $::tree_cells [$inst getId]]} {
    return clock_tree
  }
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    return hold
  }
  if {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
    return buffers
  }
  return logic
}

# First component of a hierarchical name, with the escapes removed
# (u_lane\[0\].u_fit.basis\[3\] gives u_lane[0]).
proc name_prefix {name} {
  if {[regexp {^((?:[^.\\]|\\.)+)\.} $name -> head]} {
    return [string map {\\ {}} $head]
  }
  return ""
}

# Class, area and name prefix of every cell
set class_of  {}
set area_of   {}
set prefix_of {}
set units     {}
foreach inst $instances {
  set id     [$inst getId]
  set class  [cell_class $inst]
  set master [$inst getMaster]
  dict set class_of  $id $class
  dict set area_of   $id [expr {[$master getWidth] * [$master getHeight]}]
  dict set prefix_of $id [name_prefix [$inst getName]]
  if {$class in {flops clock_gates sram}} {
    set prefix [dict get $prefix_of $id]
    dict set units [expr {$prefix eq "" ? "top" : $prefix}] 1
  }
}
if {![dict size $units]} {
  stop "no register, clock gate or SRAM found"
}

# ----------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------

# Registers, clock gates and SRAMs keep the hierarchy in their names and
# define the units. Every other cell whose name starts with a unit
# belongs to it.
#
# A cell without a unit in its name (repair, port, hold and tree buffers,
# and most of the combinational cells of synthesis) is charged to the
# unit of the cells it drives, nearest loads first. With loads in several
# units, the unit with most loads takes it (the earlier name on a tie),
# and the cell is counted as split. Output ports form a unit of their own
# (ports). A cell with no charged load takes the unit of its driver, and
# a cell with no connection at all (taps, fill, decap) is left to the
# block.
# Named cells
set unit_of {}
foreach inst $instances {
  set id     [$inst getId]
  set prefix [dict get $prefix_of $id]
  if {[dict exists $units $prefix]} {
    dict set unit_of $id $prefix
  } elseif {$prefix eq "" && [dict get $class_of $id] in {flops clock_gates sram}} {
    dict set unit_of $id top
  }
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

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Units of the loads of one cell, as {unit count ...}.
proc load_units {inst} {
  set found {}
  foreach net [output_nets $inst] {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        dict incr found ports
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set id [[$iterm getInst] getId]
      if {[dict exists $::unit_of $id]} {
        dict incr found [dict get $::unit_of $id]
      }
    }
  }
  return $found
}

proc majority {counts} {
  set best ""
  foreach unit [lsort [dict keys $counts]] {
    if {$best eq "" || [dict get $counts $unit] > [dict get $counts $best]} {
      set best $unit
    }
  }
  return $best
}

# Charge by loads, nearest first
set split    {}
set frontier {}
foreach inst $instances {
  if {[dict exists $unit_of [$inst getId]]} {
    lappend frontier $inst
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
    set driver [net_driver [$bterm getNet]]
    if {$driver ne ""} {
      lappend frontier $driver
    }
  }
}
set visited_nets {}
while {[llength $frontier]} {
  set candidates {}
  foreach inst $frontier {
    foreach net [input_nets $inst] {
      if {[dict exists $visited_nets [$net getId]]} continue
      dict set visited_nets [$net getId] 1
      set driver [net_driver $net]
      if {$driver ne "" && ![dict exists $unit_of [$driver getId]]} {
        dict set candidates [$driver getId] $driver
      }
    }
  }
  set charged {}
  dict for {id inst} $candidates {
    set counts [load_units $inst]
    if {![dict size $counts]} continue
    dict set charged $id [majority $counts]
    if {[dict size $counts] > 1} {
      dict set split $id 1
    }
  }
  set frontier {}
  dict for {id unit} $charged {
    dict set unit_of $id $unit
    lappend frontier [dict get $candidates $id]
  }
}

# Charge by drivers
set changed 1
while {$changed} {
  set changed 0
  foreach inst $instances {
    set id [$inst getId]
    if {[dict exists $unit_of $id]} continue
    set counts {}
    foreach net [input_nets $inst] {
      set driver [net_driver $net]
      if {$driver ne "" && [dict exists $unit_of [$driver getId]]} {
        dict incr counts [dict get $unit_of [$driver getId]]
      }
    }
    if {[dict size $counts]} {
      dict set unit_of $id [majority $counts]
      set changed 1
    }
  }
}

# Left to the block
set unconnected {}
foreach inst $instances {
  set id [$inst getId]
  if {![dict exists $unit_of $id]} {
    dict set unit_of $id block
    if {[dict get $class_of $id] ne "physical" || [string match TIE* [[$inst getMaster] getName]]} {
      dict incr unconnected [[$inst getMaster] getName]
    }
  }
}

# ----------------------------------------------------------------------
# Area by unit and class
# ----------------------------------------------------------------------

# Area and count per unit and class
set table {}
set count {}
foreach inst $instances {
  set id    [$inst getId]
  set key   [list [dict get $unit_of $id] [dict get $class_of $id]]
  dict incr table $key [dict get $area_of $id]
  dict incr count $key
}

# Summed apart from the table, in database units, so the check is exact
set block_area  0
set block_count 0
foreach inst $instances {
  set master [$inst getMaster]
  incr block_area [expr {[$master getWidth] * [$master getHeight]}]
  incr block_count
}

# Sum over one unit or class, or "*" for all
proc cell_sum {table unit class} {
  set sum 0
  dict for {key value} $table {
    if {($unit eq "*" || [lindex $key 0] eq $unit) && ($class eq "*" || [lindex $key 1] eq $class)} {
      incr sum $value
    }
  }
  return $sum
}

# Units by falling area
set unit_list [lsort -unique [lmap key [dict keys $table] {lindex $key 0}]]
set unit_list [lsort -command {apply {{a b} {
  set order [expr {[cell_sum $::table $b *] - [cell_sum $::table $a *]}]
  expr {$order > 0 ? 1 : $order < 0 ? -1 : [string compare $a $b]}
}}} $unit_list]

set table_area  [cell_sum $table * *]
set table_count [cell_sum $count * *]
if {$table_area != $block_area || $table_count != $block_count} {
  stop "table holds $table_count cells and [format %.3f [um2 $table_area]] um2, the block $block_count cells and [format %.3f [um2 $block_area]] um2"
}

# Record
set sram_area     [cell_sum $table * sram]
set standard_area [expr {$block_area - $sram_area}]
set die           [$block getDieArea]
set core          [$block getCoreArea]
puts "[file tail $odb] ($odb)"
puts [format "block %d cells, %.1f um2: standard cells %.1f um2, SRAMs %.1f um2; core %.1f um2, die %.1f um2" \
        $block_count [um2 $block_area] [um2 $standard_area] [um2 $sram_area] \
        [um2 [expr {[$core dx] * [$core dy]}]] [um2 [expr {[$die dx] * [$die dy]}]]]
puts ""

puts "Area by class, with the share of the standard-cell area"
puts [format "%-12s %8s %11s %9s" class cells "area um2" share]
foreach class $classes {
  set area [cell_sum $table * $class]
  set share [expr {$class eq "sram" ? "-" : [format %.1f%% [expr {100.0 * $area / $standard_area}]]}]
  puts [format "%-12s %8d %11.1f %9s" [dict get $class_titles $class] [cell_sum $count * $class] [um2 $area] $share]
}
puts [format "%-12s %8d %11.1f" total $block_count [um2 $block_area]]
puts ""

proc unit_rows {title table digits} {
  puts $title
  set line [format "%-16s" unit]
  foreach class $::classes {
    append line [format " %9s" [dict get $::class_titles $class]]
  }
  puts "$line [format %10s total]"
  foreach unit [concat $::unit_list total] {
    set name [expr {$unit eq "total" ? "*" : $unit}]
    set line [format "%-16s" $unit]
    foreach class $::classes {
      set value [cell_sum $table $name $class]
      append line [format " %9s" [expr {$digits ? [format %.1f [um2 $value]] : $value}]]
    }
    set value [cell_sum $table $name *]
    puts "$line [format %10s [expr {$digits ? [format %.1f [um2 $value]] : $value}]]"
  }
  puts ""
}
unit_rows "Area by unit and class (um2)" $table 1
unit_rows "Cells by unit and class" $count 0

set split_area 0
foreach id [dict keys $split] {
  incr split_area [dict get $area_of $id]
}
puts [format "%d cells (%.1f um2) drive loads of several units and are charged to the unit with most loads" \
        [dict size $split] [um2 $split_area]]
if {[dict size $unconnected]} {
  set total 0
  foreach master [dict keys $unconnected] {
    incr total [dict get $unconnected $master]
  }
  puts "$total cells other than taps, fill and decap have no charged load or driver and stay with the block ([lrange [lsort [dict keys $unconnected]] 0 4])"
}
puts ""

# Masters by drive strength, flavour aside
proc master_rows {title wanted} {
  set masters     {}
  set master_area {}
  foreach inst $::instances {
    set id [$inst getId]
    if {[dict get $::class_of $id] ni $wanted} continue
    regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {} base
    dict incr masters $base
    dict set master_area $base [expr {([dict exists $master_area $base] ? [dict get $master_area $base] : 0) + [dict get $::area_of $id]}]
  }
  puts $title
  puts [format "%-16s %8s %11s" master cells "area um2"]
  set by_area [list apply {{areas a b} {
    expr {[dict get $areas $b] > [dict get $areas $a] ? 1 : [dict get $areas $b] < [dict get $areas $a] ? -1 : [string compare $a $b]}
  }} $master_area]
  foreach base [lsort -command $by_area [dict keys $masters]] {
    puts [format "%-16s %8d %11.1f" $base [dict get $masters $base] [um2 [dict get $master_area $base]]]
  }
  puts ""
}
master_rows "Buffers, inverters and hold buffers by master" {buffers hold}
if {[cell_sum $count * clock_tree]} {
  master_rows "Clock tree by master" {clock_tree}
}

# ----------------------------------------------------------------------
# Leakage at TT
# ----------------------------------------------------------------------

# Taps, fill and decap have no Liberty view in the kit, so they get no
# leakage figure. Any other cell without a view fails the record.
set typical    [sta::find_scene tt]
set leakage    {}
set unit_leak  {}
set flavour_of {}
set source_of  {}
set viewed     {}
set missing    {}
set sta_cells  [get_cells *]
if {[llength $sta_cells] != $block_count} {
  stop "the timer sees [llength $sta_cells] cells, the block $block_count"
}
foreach cell $sta_cells {
  set inst  [sta::sta_to_db_inst $cell]
  set id    [$inst getId]
  set class [dict get $class_of $id]
  set name  [[$inst getMaster] getName]
  if {$class eq "sram"} {
    set flavour SRAM
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> suffix]} {
    set flavour [dict get {R RVT L LVT SL SLVT} $suffix]
  } else {
    stop "master $name of [$inst getName] has no flavour suffix"
  }
  if {$class ne "physical"} {
    set source $flavour
  } elseif {[regexp {^TIE} $name]} {
    set source tie
  } else {
    set source other
  }
  dict set flavour_of $id $flavour
  dict set source_of  $id $source
  if {[$cell liberty_cell] eq "NULL"} {
    if {$class ne "physical" || $source eq "tie"} {
      dict incr missing $name
    }
    continue
  }
  dict incr viewed $source
  set power [lindex [sta::instance_power $cell $typical] 2]
  dict set leakage $source [expr {([dict exists $leakage $source] ? [dict get $leakage $source] : 0.0) + $power}]
  set unit [dict get $unit_of $id]
  dict set unit_leak $unit [expr {([dict exists $unit_leak $unit] ? [dict get $unit_leak $unit] : 0.0) + $power}]
}
if {[dict size $missing]} {
  stop "[dict size $missing] masters have no TT Liberty view ([lrange [lsort [dict keys $missing]] 0 4])"
}
set total_leakage [tcl::mathop::+ 0.0 {*}[dict values $leakage]]
if {$total_leakage <= 0.0} {
  stop "no leakage found at TT"
}

puts "Leakage at TT by source"
puts [format "%-18s %8s %8s %13s %8s" source cells viewed "leakage uW" share]
set source_titles {
  SRAM  "SRAM macros"
  RVT   "RVT logic"
  LVT   "LVT logic"
  SLVT  "SLVT logic"
  tie   "tie cells"
  other "taps, fill, decap"
}
foreach {source title} $source_titles {
  set cells [llength [lsearch -all -exact [dict values $source_of] $source]]
  set seen  [expr {[dict exists $viewed $source] ? [dict get $viewed $source] : 0}]
  if {$seen} {
    set value [dict get $leakage $source]
    puts [format "%-18s %8d %8d %13.4f %7.2f%%" $title $cells $seen [expr {$value * 1e6}] [expr {100.0 * $value / $total_leakage}]]
  } else {
    puts [format "%-18s %8d %8d %13s %8s" $title $cells 0 - -]
  }
}
puts [format "%-18s %8d %8d %13.4f" total $block_count [tcl::mathop::+ {*}[dict values $viewed]] [expr {$total_leakage * 1e6}]]
puts "(viewed: cells with a TT Liberty view, the only ones with a leakage figure)"
puts ""

# Logic cells by flavour, counted as for the SLVT limit
set logic_cells   0
set logic_area    0
set flavour_cells {RVT 0 LVT 0 SLVT 0}
set flavour_area  {RVT 0 LVT 0 SLVT 0}
foreach id [dict keys $flavour_of] {
  if {[dict get $class_of $id] in {physical sram}} continue
  set flavour [dict get $flavour_of $id]
  dict incr flavour_cells $flavour
  dict incr flavour_area  $flavour [dict get $area_of $id]
  incr logic_cells
  incr logic_area [dict get $area_of $id]
}
if {!$logic_cells} {
  stop "no logic cells in [file tail $odb]"
}
puts "Logic cells by flavour (taps, fill, decap, tie and SRAMs left out)"
puts [format "%-8s %8s %8s %11s %8s %13s" flavour cells share "area um2" share "leakage uW"]
foreach flavour {RVT LVT SLVT} {
  set cells [dict get $flavour_cells $flavour]
  set area  [dict get $flavour_area $flavour]
  set power -
  if {[dict exists $leakage $flavour]} {
    set power [format %.4f [expr {[dict get $leakage $flavour] * 1e6}]]
  }
  puts [format "%-8s %8d %7.1f%% %11.1f %7.1f%% %13s" $flavour $cells [expr {100.0 * $cells / $logic_cells}] \
          [um2 $area] [expr {100.0 * $area / $logic_area}] $power]
}
puts ""

puts "Leakage at TT by unit"
puts [format "%-16s %13s %8s" unit "leakage nW" share]
foreach unit $unit_list {
  if {![dict exists $unit_leak $unit]} continue
  set value [dict get $unit_leak $unit]
  puts [format "%-16s %13.3f %7.2f%%" $unit [expr {$value * 1e9}] [expr {100.0 * $value / $total_leakage}]]
}
puts ""

# ----------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------

if {!$want_slack && !$want_skew} {
  puts "AREA PASS: [file tail $odb], $block_count cells in [llength $unit_list] units, table equal to the block"
  exit 0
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
    read_spef -corner ss $::spef
    set messages [utl::redirectStringEnd]
    sta::set_path_divider /
    set warnings [regexp -all -line {^\[WARNING} $messages]
    if {$warnings} {
      regexp -line {^\[WARNING.*$} $messages first
      stop "$warnings warnings reading [file tail $::spef], first: $first"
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
if {[catch {read_sdc $record_sdc} message]} {
  stop "cannot read $record_sdc ($message)"
}
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
set parasitics [load_parasitics]
puts "[file tail $record_sdc] at SS, $parasitics, [expr {$tree_built ? "propagated" : "ideal"}] clocks"
puts ""

proc median {values} {
  set values [lsort -real $values]
  set middle [expr {[llength $values] / 2}]
  if {[llength $values] % 2} {
    return [lindex $values $middle]
  }
  return [expr {([lindex $values [expr {$middle - 1}]] + [lindex $values $middle]) / 2.0}]
}

# Unit of a timer pin's instance, or "" when it is no flip-flop
proc register_unit {pin} {
  set id [[sta::sta_to_db_inst [$pin instance]] getId]
  if {[dict get $::class_of $id] ne "flops"} {
    return ""
  }
  return [dict get $::unit_of $id]
}

set flop_count [cell_sum $count * flops]

# ----------------------------------------------------------------------
# Setup slack at placement
# ----------------------------------------------------------------------

if {$want_slack} {
  # The functional data pin of each flip-flop. Scan and asynchronous
  # pins are left out.
  set pins     {}
  set pin_unit {}
  foreach pin [all_registers -data_pins] {
    if {[get_property $pin lib_pin_name] ne "D"} continue
    set unit [register_unit $pin]
    if {$unit eq ""} continue
    lappend pins $pin
    dict set pin_unit [get_full_name $pin] $unit
  }
  if {[llength $pins] != $flop_count} {
    stop "[llength $pins] data pins found for $flop_count flip-flops"
  }

  # One path per endpoint at SS alone, since the TT corner is loaded for
  # leakage and a pin's own slack property takes the worse of the two.
  set ends [find_timing_paths -path_delay max -scenes ss -to $pins \
              -group_path_count [expr {2 * [llength $pins]}] -endpoint_path_count 1]
  set slack_of {}
  foreach end $ends {
    set name  [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![dict exists $pin_unit $name]} {
      stop "path end at $name, which is no register data pin"
    }
    if {![dict exists $slack_of $name] || $slack < [dict get $slack_of $name]} {
      dict set slack_of $name $slack
    }
  }
  if {![dict size $slack_of]} {
    stop "no setup path ends at a register data pin"
  }

  # Bins
  set bins {
    "<0"      -1e30 0
    "0-50"    0     50
    "50-100"  50    100
    "100-150" 100   150
    "150-200" 150   200
    "200-300" 200   300
    "300-400" 300   400
    ">400"    400   1e30
  }

  set unit_slacks {}
  set untimed     {}
  dict for {name unit} $pin_unit {
    if {[dict exists $slack_of $name]} {
      dict lappend unit_slacks $unit [dict get $slack_of $name]
    } else {
      dict incr untimed $unit
    }
  }

  puts "Setup slack of register data pins at SS (ps), by unit"
  set line [format "%-16s %6s" unit pins]
  foreach {title low high} $bins {
    append line [format " %7s" $title]
  }
  puts "$line [format "%7s %8s %8s" untimed worst median]"
  set every {}
  foreach unit [concat [lsort [dict keys $unit_slacks]] total] {
    if {$unit eq "total"} {
      set slacks $every
      set lost [tcl::mathop::+ 0 {*}[dict values $untimed]]
    } else {
      set slacks [dict get $unit_slacks $unit]
      lappend every {*}$slacks
      set lost [expr {[dict exists $untimed $unit] ? [dict get $untimed $unit] : 0}]
    }
    set line [format "%-16s %6d" $unit [expr {[llength $slacks] + $lost}]]
    foreach {title low high} $bins {
      set inside 0
      foreach slack $slacks {
        if {$slack >= $low && $slack < $high} {
          incr inside
        }
      }
      append line [format " %7d" $inside]
    }
    puts "$line [format "%7d %8.1f %8.1f" $lost [tcl::mathfunc::min {*}$slacks] [median $slacks]]"
  }
  puts ""

  # Cells on paths with room to spare, by the worst slack at their
  # output. That slack is the worse of SS and TT, which the register
  # pins above show to be the SS figure.
  set same 0
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[dict exists $slack_of $name] && abs([get_property $pin slack_max] - [dict get $slack_of $name]) < 0.05} {
      incr same
    }
  }
  puts "register data pins whose own slack equals the SS path slack: $same of [dict size $slack_of]"
  set wide {}
  foreach pin [get_pins -of_objects $sta_cells -filter "direction == output"] {
    set id    [[sta::sta_to_db_inst [$pin instance]] getId]
    set class [dict get $class_of $id]
    if {$class ni {buffers hold logic}} continue
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF" || $slack > 1e20} {
      set band untimed
    } elseif {$slack > 200} {
      set band wide
    } else {
      set band near
    }
    if {[dict exists $wide $id] && [dict get $wide $id] ne "untimed"} continue
    dict set wide $id $band
  }
  puts "Cells by worst slack at their outputs"
  puts [format "%-10s %18s %18s %18s" class "200 ps or less" "over 200 ps" untimed]
  foreach class {buffers hold logic} {
    set line [format "%-10s" [dict get $class_titles $class]]
    foreach band {near wide untimed} {
      set cells 0
      set area  0
      dict for {id found} $wide {
        if {$found eq $band && [dict get $class_of $id] eq $class} {
          incr cells
          incr area [dict get $area_of $id]
        }
      }
      append line [format " %7d %10.1f" $cells [um2 $area]]
    }
    puts $line
  }
  puts "(cells, um2)"
  puts ""
  if {$same != [dict size $slack_of]} {
    puts "note: at [expr {[dict size $slack_of] - $same}] register pins the slack property is not the SS figure"
  }
  puts "AREA PASS: [file tail $odb], $block_count cells in [llength $unit_list] units, table equal to the block, [dict size $slack_of] of [llength $pins] register data pins timed"
  exit 0
}

# ----------------------------------------------------------------------
# Clock arrival after the tree
# ----------------------------------------------------------------------

# Latency of one edge at a register clock pin at SS, midway between the
# early and the late arrival, in ps, as {clock ps}.
proc pin_latency {pin edge} {
  set vertex [lindex [$pin vertices] 0]
  set times  {}
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> scene clock mark]} continue
      if {$scene ne "ss"} continue
      set origin [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
      dict lappend times $clock [expr {([$path arrival] - $origin) * 1e12}]
    }
    $paths finish
  }
  set found {}
  dict for {clock values} $times {
    dict set found $clock [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
  }
  return $found
}

# Arrivals by unit and clock
sta::worst_slack_cmd max
set arrivals {}
set timed     0
set unclocked {}
foreach edge {rise fall} {
  foreach pin [all_registers -edge_triggered -clock_pins -${edge}_clock [all_clocks]] {
    set unit [register_unit $pin]
    if {$unit eq ""} continue
    set found [pin_latency $pin $edge]
    if {![dict size $found]} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    incr timed
    dict for {clock time} $found {
      dict lappend arrivals [list $unit $clock] $time
    }
  }
}
if {[llength $unclocked]} {
  stop "[llength $unclocked] register clock pins see no propagated clock at SS, first [lindex $unclocked 0]"
}
if {$timed != $flop_count} {
  stop "$timed register clock pins timed for $flop_count flip-flops"
}

# Offsets count from the median of all registers of the same clock, so
# the skew between two units is the difference of their offsets.
set clock_median {}
foreach clock [lsort -unique [lmap key [dict keys $arrivals] {lindex $key 1}]] {
  set values {}
  dict for {key times} $arrivals {
    if {[lindex $key 1] eq $clock} {
      lappend values {*}$times
    }
  }
  dict set clock_median $clock [median $values]
}

puts "Clock arrival at register clock pins at SS (ps), by unit"
puts [format "%-16s %-8s %6s %8s %8s %8s %8s %8s" unit clock pins min median max spread offset]
foreach key [lsort -index 0 [lsort -index 1 [dict keys $arrivals]]] {
  lassign $key unit clock
  set times [dict get $arrivals $key]
  set low   [tcl::mathfunc::min {*}$times]
  set high  [tcl::mathfunc::max {*}$times]
  set mid   [median $times]
  puts [format "%-16s %-8s %6d %8.1f %8.1f %8.1f %8.1f %+8.1f" $unit $clock [llength $times] \
          $low $mid $high [expr {$high - $low}] [expr {$mid - [dict get $clock_median $clock]}]]
}
dict for {clock mid} $clock_median {
  puts [format "median of every %s register %.1f ps" $clock $mid]
}
puts ""

# The erasure unit reads its own copy of the equalizer output, so its
# skew against the equalizer is the one most often asked for. Least is
# the earliest capture against the latest launch, which setup loses when
# negative, and most the reverse, which hold loses when positive.
set pairs {{u_equalizer u_erasure} {u_equalizer u_slicer} {u_slicer u_erasure} {u_baseline u_equalizer}}
set shown 0
foreach pair $pairs {
  lassign $pair from to
  if {![dict exists $arrivals [list $from clk]] || ![dict exists $arrivals [list $to clk]]} continue
  if {!$shown} {
    puts "Capture minus launch arrival between units on clk (ps)"
    puts [format "%-28s %9s %9s %9s" "launch to capture" median least most]
    set shown 1
  }
  set launch  [dict get $arrivals [list $from clk]]
  set capture [dict get $arrivals [list $to clk]]
  puts [format "%-28s %+9.1f %+9.1f %+9.1f" "$from to $to" [expr {[median $capture] - [median $launch]}] \
          [expr {[tcl::mathfunc::min {*}$capture] - [tcl::mathfunc::max {*}$launch]}] \
          [expr {[tcl::mathfunc::max {*}$capture] - [tcl::mathfunc::min {*}$launch]}]]
}
if {$shown} {
  puts ""
}

puts "AREA PASS: [file tail $odb], $block_count cells in [llength $unit_list] units, table equal to the block, $timed register clock pins timed"
