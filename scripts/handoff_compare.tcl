# ======================================================================
# handoff_compare.tcl : Liberty views against the flat block
# ======================================================================

set design  hawkbit_tac
set mode    func
set corners {SS FF}

# Largest difference in port slack between a view and the flat block,
# on any port and check (ps). The reason is given in integration.rst.
set tolerance 5.0

# Ports that must show a path in every check, by group
set required {{cap inputs} {cap outputs} {det inputs} {det outputs} {csr inputs} {csr outputs}}

proc fail {message} {
  puts "compare: FAIL $message"
  exit 1
}

foreach name {RESULTS_DIR SIGNOFF_DIR HANDOFF_DIR COMPARE_OUT COMPARE_WORK FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set work    $::env(COMPARE_WORK)
set threads [expr {[info exists ::env(THREADS)] && $::env(THREADS) ne "" ? $::env(THREADS) : 2}]
set step    [expr {[info exists ::env(COMPARE_STEP)] ? $::env(COMPARE_STEP) : ""}]

# ----------------------------------------------------------------------
# Inputs of one corner
# ----------------------------------------------------------------------

proc inputs {corner} {
  global design mode
  set files [dict create \
    odb      $::env(RESULTS_DIR)/6_final.odb \
    spef     $::env(SIGNOFF_DIR)/parasitics/$corner.spef \
    sta      $::env(SIGNOFF_DIR)/timing/$mode/$corner/sta.tcl \
    view     $::env(HANDOFF_DIR)/$design.$mode.$corner.lib \
    min_view $::env(HANDOFF_DIR)/$design.$mode.$corner.min.lib \
    lef      $::env(HANDOFF_DIR)/$design.lef \
    view_sdc $::env(HANDOFF_DIR)/work/view.$mode.$corner.sdc \
    soc_sdc  $::env(HANDOFF_DIR)/$design.$mode.$corner.sdc \
    tech     $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef]
  dict for {key file} $files {
    if {![file isfile $file] || [file size $file] == 0} {
      fail "missing input $file"
    }
  }

  # Liberty list as sign-off loaded it
  set channel [open [dict get $files sta]]
  set text [read $channel]
  close $channel
  if {![regexp -line {^set ::so::libs \[list (.*)\]$} $text -> list] || [catch {llength $list}] || ![llength $list]} {
    fail "no Liberty list in [dict get $files sta]"
  }
  foreach lib $list {
    if {![file isfile $lib] || [file size $lib] == 0} {
      fail "missing Liberty $lib (from [dict get $files sta])"
    }
  }
  dict set files libs $list

  # Library names of the latest and earliest views
  foreach key {view min_view} {
    set channel [open [dict get $files $key]]
    set head [read $channel 4096]
    close $channel
    if {![regexp -line {^library\s*\(\s*"?([^\s")]+)"?\s*\)} $head -> library]} {
      fail "no library group in [dict get $files $key]"
    }
    dict set files ${key}_library $library
  }
  return $files
}

# Commands of an SDC, less comments and blank lines
proc sdc_commands {file} {
  set channel [open $file]
  set commands {}
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
      lappend commands $line
    }
  }
  close $channel
  return $commands
}

# The SDC is sourced in a namespace of its own, so that its variables
# (cap_inputs, clk_arrival ...) leave this script's alone.
proc apply_sdc {file} {
  namespace eval ::sdc [list source $file]
}

proc apply_commands {file pattern} {
  foreach command [lsearch -all -inline -regexp [sdc_commands $file] $pattern] {
    namespace eval ::sdc $command
  }
}

# Worst slack of the paths from or to one port, or none
proc port_slack {side args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side {*}$args] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return none
  }
  return [format %.3f $worst]
}

proc record_slack {channel variant} {
  foreach port [lsort -dictionary -index 0 [lmap port [all_inputs -no_clocks] { list [get_full_name $port] $port }]] {
    lassign $port name object
    puts $channel "slack $variant $name setup [port_slack max -from $object]"
    puts $channel "slack $variant $name hold [port_slack min -from $object]"
  }
  foreach port [lsort -dictionary -index 0 [lmap port [all_outputs] { list [get_full_name $port] $port }]] {
    lassign $port name object
    puts $channel "slack $variant $name max [port_slack max -to $object]"
    puts $channel "slack $variant $name min [port_slack min -to $object]"
  }
}

proc record_ports {channel} {
  set data [lmap port [all_inputs -no_clocks] { get_full_name $port }]
  foreach port [lsort -dictionary [lmap port [all_inputs] { get_full_name $port }]] {
    puts $channel "port $port [expr {$port in $data ? "in" : "clock"}]"
  }
  foreach port [lsort -dictionary [lmap port [all_outputs] { get_full_name $port }]] {
    puts $channel "port $port out"
  }
}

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
    puts [string trim $messages]
    fail "cannot read $spef: $error"
  }
  if {[regexp -line {^\[WARNING.*$} $messages first]} {
    fail "[regexp -all -line {^\[WARNING} $messages] warnings reading $spef, first: $first"
  }
}

# ----------------------------------------------------------------------
# Flat block, as sign-off loads it
# ----------------------------------------------------------------------

if {$step eq "flat"} {
  set corner $::env(COMPARE_CORNER)
  set files [inputs $corner]

  suppress_message STA 1212
  foreach lib [dict get $files libs] {
    read_liberty $lib
  }
  read_db [dict get $files odb]
  read_parasitics [dict get $files spef]
  apply_sdc [dict get $files view_sdc]
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
  read_parasitics [dict get $files spef]

  set channel [open $work/compare.flat.$corner.txt w]
  record_ports $channel

  # Ports that the block leaves unconnected or ties off have no path.
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || ![llength [$net getITerms]]} {
      puts $channel "idle [$bterm getName] unconnected"
      continue
    }
    if {[$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set tied 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach mterm [[[$iterm getInst] getMaster] getMTerms] {
          if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
            set tied 0
          }
        }
      }
    }
    if {$tied} {
      puts $channel "idle [$bterm getName] tied"
    }
  }

  unset_timing_derate
  record_slack $channel plain
  apply_commands [dict get $files view_sdc] {^set_timing_derate\s}
  record_slack $channel derated
  apply_commands [dict get $files soc_sdc] {^set_driving_cell\s}
  record_slack $channel soc
  puts $channel end
  close $channel
  puts "compare: flat block at $corner recorded"
  exit 0
}

# ----------------------------------------------------------------------
# View alone, in a wrapper of one instance
# ----------------------------------------------------------------------

if {$step eq "view"} {
  set corner $::env(COMPARE_CORNER)
  set files [inputs $corner]

  # Sign-off's libraries come first, for the SoC SDC's drivers and so
  # that the session keeps their units. The earliest view is tied to
  # the latest by its cell name, as an SoC reads them.
  suppress_message STA 1212
  foreach lib [dict get $files libs] {
    read_liberty $lib
  }
  read_liberty -max [dict get $files view]
  read_liberty -min [dict get $files min_view]
  read_lef [dict get $files tech]
  read_lef [dict get $files lef]

  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    fail "[dict get $files lef] has no macro $design"
  }
  set cells [get_lib_cells -quiet */$design]
  if {[llength $cells] != 2} {
    fail "[llength $cells] Liberty cells named $design after reading both views"
  }
  set cell     [get_lib_cells -quiet [dict get $files view_library]/$design]
  set min_cell [get_lib_cells -quiet [dict get $files min_view_library]/$design]
  if {$cell eq "" || $min_cell eq ""} {
    fail "no cell $design in [file tail [dict get $files view]] or [file tail [dict get $files min_view]]"
  }

  # Wrapper ports, bus by bus
  set directions [dict create]
  set bits [dict create]
  set missing {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$mterm getName]
    if {[$cell find_liberty_port $name] eq "NULL" || [$min_cell find_liberty_port $name] eq "NULL"} {
      lappend missing $name
    }
    set base $name
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
      dict lappend bits $base $bit
    } elseif {![regexp {^\w+$} $name]} {
      fail "LEF pin $name is neither a plain name nor a bus bit"
    }
    dict set directions $base [string tolower [$mterm getIoType]]
  }
  if {[llength $missing]} {
    fail "the view lacks [llength $missing] LEF pins, first [lindex $missing 0]"
  }

  set declarations {}
  set connections {}
  foreach base [lsort [dict keys $directions]] {
    set range ""
    if {[dict exists $bits $base]} {
      set indices [lsort -integer [dict get $bits $base]]
      set low  [lindex $indices 0]
      set high [lindex $indices end]
      if {[llength $indices] != $high - $low + 1} {
        fail "bus $base has gaps in the LEF"
      }
      set range "\[$high:$low\] "
    }
    lappend declarations "  [dict get $directions $base] $range$base;"
    lappend connections ".$base\($base\)"
  }
  set wrapper $work/compare.wrapper.$corner.v
  set channel [open $wrapper w]
  puts $channel "module ${design}_wrapper ([join [lsort [dict keys $directions]] {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  $design view ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel

  read_verilog $wrapper
  link_design ${design}_wrapper
  apply_sdc [dict get $files view_sdc]

  # The clocks are propagated, from the pins with no driver. With ideal
  # clocks STA would take the view's clock tree path arcs off every arc,
  # as if the block's own tree were ideal too.
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }

  set channel [open $work/compare.view.$corner.txt w]
  record_ports $channel
  unset_timing_derate
  record_slack $channel plain
  apply_commands [dict get $files view_sdc] {^set_timing_derate\s}
  record_slack $channel derated

  # The hand-off notes tell the SoC not to derate the block's cell.
  set_timing_derate -early -cell_delay 1.0 [list $cell $min_cell]
  set_timing_derate -late  -cell_delay 1.0 [list $cell $min_cell]
  record_slack $channel exempt
  unset_timing_derate
  apply_commands [dict get $files view_sdc] {^set_timing_derate\s}

  apply_commands [dict get $files soc_sdc] {^set_driving_cell\s}
  record_slack $channel soc
  puts $channel end
  close $channel
  puts "compare: view at $corner recorded"
  exit 0
}

if {$step ne ""} {
  fail "unknown COMPARE_STEP $step"
}

# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------

file mkdir $work
set script [file normalize [info script]]
set views {}
foreach corner $corners {
  set files [inputs $corner]

  # The view SDC must be the SoC SDC less its drivers.
  set soc [lsearch -all -inline -not -regexp [sdc_commands [dict get $files soc_sdc]] {^set_driving_cell\s}]
  if {$soc ne [sdc_commands [dict get $files view_sdc]]} {
    fail "[dict get $files view_sdc] is not [dict get $files soc_sdc] less its drivers"
  }

  dict set views $corner [list [dict get $files view] [dict get $files view_library] \
                              [dict get $files min_view] [dict get $files min_view_library]]
}

foreach corner $corners {
  foreach side {flat view} {
    set ::env(COMPARE_STEP)   $side
    set ::env(COMPARE_CORNER) $corner
    set log $work/compare.$side.$corner.log
    file delete $work/compare.$side.$corner.txt
    puts "compare: $side at $corner"
    if {[catch {exec openroad -threads $threads -no_init -exit $script >& $log}]} {
      set channel [open $log]
      set lines [split [string trim [read $channel]] \n]
      close $channel
      puts [join [lrange [lsearch -all -inline -not -regexp $lines {STA-1212}] end-4 end] \n]
      fail "$side run at $corner failed, see $log"
    }
  }
}
unset ::env(COMPARE_STEP) ::env(COMPARE_CORNER)

# ----------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------

# ports(side,corner) holds {name direction ...}, idle(corner) {name state
# ...} and slack(side,corner,variant,name,check) a value in ps or none.
proc read_record {side corner} {
  global work ports slack idle
  set file $work/compare.$side.$corner.txt
  if {![file isfile $file]} {
    fail "no record $file"
  }
  set channel [open $file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  if {[lindex $lines end] ne "end"} {
    fail "$file ends early"
  }
  set ports($side,$corner) {}
  if {$side eq "flat"} {
    set idle($corner) {}
  }
  set number 0
  foreach line [lrange $lines 0 end-1] {
    incr number
    if {[regexp {^port (\S+) (in|out|clock)$} $line -> name direction]} {
      dict set ports($side,$corner) $name $direction
    } elseif {$side eq "flat" && [regexp {^idle (\S+) (unconnected|tied)$} $line -> name state]} {
      dict set idle($corner) $name $state
    } elseif {[regexp {^slack (plain|derated|exempt|soc) (\S+) (setup|hold|max|min) (-?\d+\.\d+|none)$} $line -> variant name check value]} {
      set slack($side,$corner,$variant,$name,$check) $value
    } else {
      fail "unparsed line $number of $file: $line"
    }
  }
}

proc group_of {name direction} {
  switch -regexp -- $name {
    {^(rst_n|csr_rst_n)$}   { return resets }
    {^(scan_en|scan_mode)$} { return {test controls} }
    {^cap_}                 { set interface cap }
    {^det_}                 { set interface det }
    {^csr_}                 { set interface csr }
    {^scan_(in|out)\[}      { set interface scan }
    default                 { fail "port $name belongs to no group" }
  }
  return "$interface [expr {$direction eq "in" ? "inputs" : "outputs"}]"
}

proc textwrap {text {width 72}} {
  set lines {}
  set line ""
  foreach word [split $text] {
    if {$line ne "" && [string length "$line $word"] > $width} {
      lappend lines $line
      set line $word
    } else {
      set line [string trimleft "$line $word"]
    }
  }
  lappend lines $line
  return [join $lines \n]
}

proc signed {value} {
  if {$value eq ""} {
    return -
  }
  return [format %+.2f $value]
}

# Worst slack of each side, and the largest difference with its port.
# The exempt view, which the SoC leaves without derates, is set against
# the derated block.
proc compare_ports {corner variant check names} {
  global slack
  set block_variant [expr {$variant eq "exempt" ? "derated" : $variant}]
  set found [dict create block "" view "" largest "" at - no_path {} one_sided {}]
  foreach name $names {
    foreach side {flat view} key [list flat,$corner,$block_variant,$name,$check view,$corner,$variant,$name,$check] {
      if {![info exists slack($key)]} {
        fail "no $check slack of $name in the $side record at $corner"
      }
      set value($side) $slack($key)
    }
    if {$value(flat) eq "none" && $value(view) eq "none"} {
      dict lappend found no_path $name
      continue
    }
    if {$value(flat) eq "none" || $value(view) eq "none"} {
      dict lappend found one_sided $name
      continue
    }
    foreach side {flat view} label {block view} {
      if {[dict get $found $label] eq "" || $value($side) < [dict get $found $label]} {
        dict set found $label $value($side)
      }
    }
    set difference [expr {$value(view) - $value(flat)}]
    if {[dict get $found largest] eq "" || abs($difference) > abs([dict get $found largest])} {
      dict set found largest $difference
      dict set found at $name
    }
  }
  return $found
}

# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------

# The reset pins are bound to one clk period with -ignore_clock_latency.
# The model writer turns that bound into a setup arc counted from the
# clock pin, so their rows differ by the clock insertion and are shown
# without a verdict.
set unchecked {resets}

set failures {}
set rows {}
set notes {}
set row_format  "%-6s %-14s %5s  %-5s %10s %10s %10s  %-14s %s"
set note_format "%-6s %-14s %-5s %9s  %-14s %9s  %-14s %9s  %-14s"
foreach corner $corners {
  read_record flat $corner
  read_record view $corner

  lassign [dict get $views $corner] view_file library min_file min_library
  if {$library ne "${design}_${mode}_$corner"} {
    lappend failures "$corner view [file tail $view_file] holds library $library, not ${design}_${mode}_$corner"
  }
  if {$min_library ne "${design}_${mode}_${corner}_min"} {
    lappend failures "$corner view [file tail $min_file] holds library $min_library, not ${design}_${mode}_${corner}_min"
  }

  set groups [dict create]
  dict for {name direction} $ports(flat,$corner) {
    if {![dict exists $ports(view,$corner) $name]} {
      lappend failures "$corner port $name is missing from the view"
      continue
    }
    if {[dict get $ports(view,$corner) $name] ne $direction} {
      lappend failures "$corner port $name is $direction in the block and [dict get $ports(view,$corner) $name] in the view"
      continue
    }
    if {$direction ne "clock"} {
      dict lappend groups [group_of $name $direction] $name
    }
  }
  dict for {name direction} $ports(view,$corner) {
    if {![dict exists $ports(flat,$corner) $name]} {
      lappend failures "$corner port $name of the view is not a port of the block"
    }
  }
  foreach group $required {
    if {![dict exists $groups $group]} {
      lappend failures "$corner the block has no $group"
    }
  }

  foreach group [lsort [dict keys $groups]] {
    set names [dict get $groups $group]
    foreach check [expr {[string match *outputs $group] ? {max min} : {setup hold}}] {
      set found [compare_ports $corner plain $check $names]
      set largest [dict get $found largest]
      set at [dict get $found at]
      set one_sided [dict get $found one_sided]
      set no_path [dict get $found no_path]
      set findings {}
      if {[llength $one_sided]} {
        lappend findings "a path on one side only at [llength $one_sided] ports, first [lindex $one_sided 0]"
      }
      set unexplained {}
      foreach name $no_path {
        if {![dict exists $idle($corner) $name]} {
          lappend unexplained $name
        }
      }
      if {$group in $required && [llength $unexplained]} {
        lappend findings "no path at [llength $unexplained] ports, first [lindex $unexplained 0]"
      }
      if {$largest ne "" && abs($largest) > $tolerance} {
        lappend findings "view [signed [dict get $found view]] ps, block [signed [dict get $found block]] ps,\
          largest difference [signed $largest] ps at $at"
      }
      if {$group in $unchecked} {
        set result -
      } elseif {[llength $findings]} {
        set result FAIL
        lappend failures {*}[lmap finding $findings { string cat "$corner $group $check: " $finding }]
      } elseif {$largest eq ""} {
        set result "no path"
      } else {
        set result PASS
      }
      lappend rows [format $row_format $corner $group [llength $names] $check [signed [dict get $found block]] \
                      [signed [dict get $found view]] [signed $largest] $at $result]

      set line [list $corner $group $check]
      foreach variant {derated exempt soc} {
        set found [compare_ports $corner $variant $check $names]
        lappend line [signed [dict get $found largest]] [dict get $found at]
      }
      lappend notes [format $note_format {*}$line]
    }
  }
}

# ----------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------

set text [list \
  "$design Liberty views against the flat block, $mode mode" \
  "" \
  "Views        $::env(HANDOFF_DIR)" \
  "Database     $::env(RESULTS_DIR)/6_final.odb" \
  "Sign-off     $::env(SIGNOFF_DIR)"]
foreach corner $corners {
  lassign [dict get $views $corner] view_file library min_file min_library
  lappend text [format "%-12s %s, library %s (-max)" "View $corner" [file tail $view_file] $library]
  lappend text [format "%-12s %s, library %s (-min)" "" [file tail $min_file] $min_library]
}
lappend text \
  "Tolerance    $tolerance ps on every port and check" \
  ""
foreach corner $corners {
  if {[dict size $idle($corner)]} {
    set names [lmap {name state} $idle($corner) { string cat $name " (" $state ")" }]
    lappend text {*}[split [textwrap "Ports with no path at $corner, left unconnected or tied in the block: [join $names {, }]."] \n] ""
  }
}
lappend text \
  "Worst port slack (ps) of the block and of the view under the view SDC" \
  "with no derates, which the model writer leaves out. The view is read" \
  "as its latest (-max) and earliest (-min) files. The block's clocks" \
  "are propagated, and the view's from its pins with no driver. The" \
  "difference is the view's slack less the block's, at the port where it" \
  "is largest. The reset rows are shown without a verdict, because the" \
  "view counts their one-period bound from the clock pin." \
  "" \
  [format $row_format corner group ports check block view difference "at port" result] \
  {*}$rows \
  "" \
  "Largest difference (ps), view less block, with the SDC's derates on" \
  "the block. The view's delay arcs are derated like any cell (derated)," \
  "or left without derates as the manifest asks of the SoC (exempt). The" \
  "last pair adds the SoC SDC's port drivers to the derated case. Not" \
  "checked." \
  "" \
  [format $note_format corner group check derated "at port" exempt "at port" drivers "at port"] \
  {*}$notes \
  ""
if {[llength $failures]} {
  lappend text {*}[lmap failure $failures { string cat "FAIL " $failure }] ""
  lappend text "Liberty views FAIL against the flat block, [llength $failures] findings"
} else {
  lappend text "Liberty views PASS against the flat block at [join $corners {, }], within $tolerance ps"
}

set channel [open $::env(COMPARE_OUT) w]
puts $channel [join $text \n]
close $channel
puts [join $text \n]
foreach failure $failures {
  puts "compare: FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "compare: Liberty views within $tolerance ps of the flat block at [join $corners {, }]"
