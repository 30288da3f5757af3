# ======================================================================
# handoff_compare.tcl : Liberty views against the flat block
# ======================================================================

set design  hawkbit_tac
set modes   {func shift}
set corners {SS TT FF}

# Largest difference in port slack between a view and the flat block,
# on any port and check, both timed with the SDC's derates (ps). The
# integration notes give the reason (Hand-off views).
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
# Inputs of one mode and corner
# ----------------------------------------------------------------------

proc inputs {mode corner} {
  global design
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

# Input paths are searched to the port's own fanout, because a search
# that visits every endpoint of the block takes about a second.
proc record_slack {channel variant} {
  foreach port [lsort -dictionary -index 0 [lmap port [all_inputs -no_clocks] { list [get_full_name $port] $port }]] {
    lassign $port name object
    set fanout [get_fanout -from $object -endpoints_only -flat]
    foreach side {max min} check {setup hold} {
      set slack none
      if {[llength $fanout]} {
        set slack [port_slack $side -from $object -to $fanout]
      }
      puts $channel "slack $variant $name $check $slack"
    }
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
  set mode   $::env(COMPARE_MODE)
  set corner $::env(COMPARE_CORNER)
  set files  [inputs $mode $corner]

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

  set channel [open $work/compare.flat.$mode.$corner.txt w]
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

  # The view SDC carries sign-off's derates.
  record_slack $channel derated
  apply_commands [dict get $files soc_sdc] {^set_driving_cell\s}
  record_slack $channel soc
  puts $channel end
  close $channel
  puts "compare: flat block in $mode at $corner recorded"
  exit 0
}

# ----------------------------------------------------------------------
# View alone, in a wrapper of one instance
# ----------------------------------------------------------------------

if {$step eq "view"} {
  set mode   $::env(COMPARE_MODE)
  set corner $::env(COMPARE_CORNER)
  set files  [inputs $mode $corner]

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
  set wrapper $work/compare.wrapper.$mode.$corner.v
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

  set channel [open $work/compare.view.$mode.$corner.txt w]
  record_ports $channel
  record_slack $channel derated

  # The views carry the block's derates, and the hand-off notes tell the
  # SoC to exempt the block's cell from its own.
  set_timing_derate -early -cell_delay 1.0 [list $cell $min_cell]
  set_timing_derate -late  -cell_delay 1.0 [list $cell $min_cell]
  record_slack $channel exempt
  apply_commands [dict get $files soc_sdc] {^set_driving_cell\s}
  record_slack $channel soc
  puts $channel end
  close $channel
  puts "compare: view in $mode at $corner recorded"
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
foreach mode $modes {
  foreach corner $corners {
    set files [inputs $mode $corner]

    # The view SDC must be the SoC SDC less its drivers, and must carry
    # the derates.
    set view_commands [sdc_commands [dict get $files view_sdc]]
    set soc [lsearch -all -inline -not -regexp [sdc_commands [dict get $files soc_sdc]] {^set_driving_cell\s}]
    if {$soc ne $view_commands} {
      fail "[dict get $files view_sdc] is not [dict get $files soc_sdc] less its drivers"
    }
    if {![llength [lsearch -all -regexp $view_commands {^set_timing_derate\s}]]} {
      fail "[dict get $files view_sdc] sets no derates"
    }

    dict set views $mode,$corner [list [dict get $files view] [dict get $files view_library] \
                                      [dict get $files min_view] [dict get $files min_view_library]]
  }
}

# Up to THREADS runs at once, with one thread each
proc finish {run} {
  lassign $run pipe side mode corner log
  if {[catch {close $pipe}]} {
    set channel [open $log]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    puts [join [lrange [lsearch -all -inline -not -regexp $lines {STA-1212}] end-4 end] \n]
    fail "$side run in $mode at $corner failed, see $log"
  }
}

set running {}
foreach mode $modes {
  foreach corner $corners {
    foreach side {flat view} {
      if {[llength $running] >= $threads} {
        finish [lindex $running 0]
        set running [lrange $running 1 end]
      }
      set ::env(COMPARE_STEP)   $side
      set ::env(COMPARE_MODE)   $mode
      set ::env(COMPARE_CORNER) $corner
      set log $work/compare.$side.$mode.$corner.log
      file delete $work/compare.$side.$mode.$corner.txt
      puts "compare: $side in $mode at $corner"
      set pipe [open |[list openroad -threads 1 -no_init -exit $script >& $log] w]
      lappend running [list $pipe $side $mode $corner $log]
    }
  }
}
foreach run $running {
  finish $run
}
unset ::env(COMPARE_STEP) ::env(COMPARE_MODE) ::env(COMPARE_CORNER)

# ----------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------

# A case is MODE.CORNER. ports(side,case) holds {name direction ...},
# idle(case) {name state ...} and slack(side,case,variant,name,check) a
# value in ps or none.
proc read_record {side case} {
  global work ports slack idle
  set file $work/compare.$side.$case.txt
  if {![file isfile $file]} {
    fail "no record $file"
  }
  set channel [open $file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  if {[lindex $lines end] ne "end"} {
    fail "$file ends early"
  }
  set ports($side,$case) {}
  if {$side eq "flat"} {
    set idle($case) {}
  }
  set number 0
  foreach line [lrange $lines 0 end-1] {
    incr number
    if {[regexp {^port (\S+) (in|out|clock)$} $line -> name direction]} {
      dict set ports($side,$case) $name $direction
    } elseif {$side eq "flat" && [regexp {^idle (\S+) (unconnected|tied)$} $line -> name state]} {
      dict set idle($case) $name $state
    } elseif {[regexp {^slack (derated|exempt|soc) (\S+) (setup|hold|max|min) (-?\d+\.\d+|none)$} $line -> variant name check value]} {
      set slack($side,$case,$variant,$name,$check) $value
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

# Worst slack of each side, and the largest difference with its port
proc compare_ports {case view_variant block_variant check names} {
  global slack
  set found [dict create block "" view "" largest "" at - no_path {} one_sided {}]
  foreach name $names {
    foreach side {flat view} key [list flat,$case,$block_variant,$name,$check view,$case,$view_variant,$name,$check] {
      if {![info exists slack($key)]} {
        fail "no $check slack of $name in the $side record of $case"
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

# The reset pins are bound to one period with -ignore_clock_latency.
# The model writer turns that bound into a setup arc counted from the
# clock pin, so their rows differ by the clock insertion and are shown
# without a verdict.
set unchecked {resets}

set failures {}
set rows {}
set notes {}
set cases {}
set row_format     "%-6s %-6s %-14s %5s  %-5s %10s %10s %10s  %-14s %s"
set note_format    "%-6s %-6s %-14s %-5s %9s  %-14s %9s  %-14s"
set summary_format "%-6s %-6s %-6s %10s  %-14s %-5s %s"
foreach mode $modes {
  foreach corner $corners {
    set case $mode.$corner
    read_record flat $case
    read_record view $case
    set case_failures [llength $failures]
    set case_largest ""
    set case_at -
    set case_check -

    lassign [dict get $views $mode,$corner] view_file library min_file min_library
    if {$library ne "${design}_${mode}_$corner"} {
      lappend failures "$mode $corner view [file tail $view_file] holds library $library, not ${design}_${mode}_$corner"
    }
    if {$min_library ne "${design}_${mode}_${corner}_min"} {
      lappend failures "$mode $corner view [file tail $min_file] holds library $min_library, not ${design}_${mode}_${corner}_min"
    }

    set groups [dict create]
    dict for {name direction} $ports(flat,$case) {
      if {![dict exists $ports(view,$case) $name]} {
        lappend failures "$mode $corner port $name is missing from the view"
        continue
      }
      if {[dict get $ports(view,$case) $name] ne $direction} {
        lappend failures "$mode $corner port $name is $direction in the block and [dict get $ports(view,$case) $name] in the view"
        continue
      }
      if {$direction ne "clock"} {
        dict lappend groups [group_of $name $direction] $name
      }
    }
    dict for {name direction} $ports(view,$case) {
      if {![dict exists $ports(flat,$case) $name]} {
        lappend failures "$mode $corner port $name of the view is not a port of the block"
      }
    }
    foreach group $required {
      if {![dict exists $groups $group]} {
        lappend failures "$mode $corner the block has no $group"
      }
    }

    foreach group [lsort [dict keys $groups]] {
      set names [dict get $groups $group]
      foreach check [expr {[string match *outputs $group] ? {max min} : {setup hold}}] {
        set found [compare_ports $case exempt derated $check $names]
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
          if {![dict exists $idle($case) $name]} {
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
          lappend failures {*}[lmap finding $findings { string cat "$mode $corner $group $check: " $finding }]
        } elseif {$largest eq ""} {
          set result "no path"
        } else {
          set result PASS
        }
        if {$group ni $unchecked && $largest ne "" && ($case_largest eq "" || abs($largest) > abs($case_largest))} {
          set case_largest $largest
          set case_at $at
          set case_check $check
        }
        lappend rows [format $row_format $mode $corner $group [llength $names] $check [signed [dict get $found block]] \
                        [signed [dict get $found view]] [signed $largest] $at $result]

        set line [list $mode $corner $group $check]
        foreach {view_variant block_variant} {derated derated soc soc} {
          set found [compare_ports $case $view_variant $block_variant $check $names]
          lappend line [signed [dict get $found largest]] [dict get $found at]
        }
        lappend notes [format $note_format {*}$line]
      }
    }
    set count [expr {[llength $failures] - $case_failures}]
    lappend cases [format $summary_format $mode $corner [expr {$count ? "FAIL" : "PASS"}] [signed $case_largest] \
                     $case_at $case_check [expr {$count ? "$count findings" : ""}]]
  }
}

# ----------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------

set text [list \
  "$design Liberty views against the flat block" \
  "" \
  "Views        $::env(HANDOFF_DIR)" \
  "Database     $::env(RESULTS_DIR)/6_final.odb" \
  "Sign-off     $::env(SIGNOFF_DIR)"]
set label Liberty
foreach mode $modes {
  foreach corner $corners {
    lassign [dict get $views $mode,$corner] view_file library min_file min_library
    lappend text [format "%-12s %s, library %s (-max)" $label [file tail $view_file] $library]
    lappend text [format "%-12s %s, library %s (-min)" "" [file tail $min_file] $min_library]
    set label ""
  }
}
lappend text \
  "Tolerance    $tolerance ps on every port and check" \
  ""
foreach mode $modes {
  foreach corner $corners {
    if {[dict size $idle($mode.$corner)]} {
      set names [lmap {name state} $idle($mode.$corner) { string cat $name " (" $state ")" }]
      lappend text {*}[split [textwrap "Ports with no path in $mode at $corner, left unconnected or tied in the block: [join $names {, }]."] \n] ""
    }
  }
}
lappend text \
  "Largest difference of each mode and corner (ps), view less block, over" \
  "the checked rows below" \
  "" \
  [format $summary_format mode corner result difference "at port" check ""] \
  {*}$cases \
  "" \
  "Worst port slack (ps) of the block and of the view under the view SDC." \
  "Both are timed with the SDC's derates, which the views carry, so the" \
  "view's cell is exempt from them as the SoC is asked to do. The view is" \
  "read as its latest (-max) and earliest (-min) files. The block's clocks" \
  "are propagated, and the view's from its pins with no driver. The" \
  "difference is the view's slack less the block's, at the port where it" \
  "is largest. The reset rows are shown without a verdict, because the" \
  "view counts their bound from the clock pin." \
  "" \
  [format $row_format mode corner group ports check block view difference "at port" result] \
  {*}$rows \
  "" \
  "Largest difference (ps), view less block, when the SoC derates the" \
  "view's cell like any other (derated), and with the SoC SDC's port" \
  "drivers on both sides (drivers). Not checked." \
  "" \
  [format $note_format mode corner group check derated "at port" drivers "at port"] \
  {*}$notes \
  ""
set scope "[join $modes {, }] at [join $corners {, }]"
if {[llength $failures]} {
  lappend text {*}[lmap failure $failures { string cat "FAIL " $failure }] ""
  lappend text "Liberty views FAIL against the flat block, [llength $failures] findings"
} else {
  lappend text "Liberty views PASS against the flat block in $scope, within $tolerance ps"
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
puts "compare: Liberty views within $tolerance ps of the flat block in $scope"
