# ======================================================================
# erase_count.tcl : erasure-count ECO on the signed-off database
# ======================================================================

set project_dir [file dirname [file dirname [file normalize [info script]]]]

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "erase_count: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc stop {message} {
  puts "erase_count: STOP $message"
  exit 1
}

set input_odb  [setting TAC_COUNT_INPUT]
set patch_data [setting TAC_COUNT_PATCH]
set output_odb [setting TAC_COUNT_OUTPUT]
set report     [setting TAC_COUNT_REPORT]
set started    [clock seconds]
foreach file [list $input_odb $patch_data] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}
source $patch_data

# ----------------------------------------------------------------------
# Libraries, database and constraints
# ----------------------------------------------------------------------

define_corners slow fast
suppress_message STA 1212
foreach lib [setting SLOW_LIB_FILES] {
  read_liberty -corner slow $lib
}
foreach lib [setting FAST_LIB_FILES] {
  read_liberty -corner fast $lib
}
read_db $input_odb
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc [setting TAC_COUNT_SDC]
set_propagated_clock [all_clocks]
source [setting SET_RC_TCL]
set_thread_count [setting NUM_CORES]

set report_channel [open $report w]
proc note {text} {
  puts "erase_count: $text"
  puts $::report_channel $text
  flush $::report_channel
}

# ----------------------------------------------------------------------
# Names and netlist helpers
# ----------------------------------------------------------------------

# The database escapes the brackets of a Verilog escaped name.
proc db_name {name} {
  string map [list "\[" "\\\[" "\]" "\\\]"] $name
}

proc verilog_name {name} {
  string map [list "\\\[" "\[" "\\\]" "\]"] $name
}

proc plain_name {name} {
  regsub -all {[^A-Za-z0-9_]} $name _ plain
  return $plain
}

proc find_inst {name} {
  set inst [$::block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    foreach pair $::patch_renamed {
      lassign $pair base patch
      if {$patch eq $name} {
        set inst [$::block findInst [db_name $base]]
      }
    }
  }
  if {$inst eq "NULL"} {
    stop "instance $name is not in the database"
  }
  return $inst
}

# Registers named in the settings go by their RTL names, which
# synthesis extends with a $ suffix.
set register_by_rtl [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    regsub {\$.*$} [$inst getName] {} rtl
    dict set register_by_rtl [verilog_name $rtl] $inst
  }
}
proc find_register {rtl} {
  if {![dict exists $::register_by_rtl $rtl]} {
    stop "no register $rtl"
  }
  dict get $::register_by_rtl $rtl
}

proc master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    stop "no master $name"
  }
  return $master
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_register {inst} {
  regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set new_insts {}
set touched_nets {}
proc touch {net} {
  if {$net ne "NULL" && [lsearch -exact $::touched_nets $net] < 0} {
    lappend ::touched_nets $net
  }
}

proc create_inst {master_name name} {
  set inst [odb::dbInst_create $::block [master $master_name] $name]
  if {$inst eq "NULL"} {
    stop "cannot create $name"
  }
  lappend ::new_insts $inst
  return $inst
}

proc create_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  touch $net
  return $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    stop "[$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

set tie_count 0
proc tie_net {value} {
  set setting [expr {$value ? "TIEHI_CELL_AND_PORT" : "TIELO_CELL_AND_PORT"}]
  lassign [setting $setting] cell port
  set inst [create_inst $cell eco_tie_$::tie_count]
  set net [create_net eco_tie_net_$::tie_count]
  incr ::tie_count
  [$inst findITerm $port] connect $net
  return $net
}

# ----------------------------------------------------------------------
# Session for incremental routing
# ----------------------------------------------------------------------

# Routing stays incremental only in the session that started it, so every
# edit below happens between the two global_route calls.
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fillers
  }
}
remove_fillers
global_route -start_incremental
note "fillers removed: $fillers"

# ----------------------------------------------------------------------
# New cells from the patch netlist
# ----------------------------------------------------------------------

# New registers keep the patch's names and become scan flip-flops, as
# the flow's scan replacement makes them. Cone cells get an eco_ prefix,
# because the patch's generated names can repeat those of release 1.3.
set patch_inst [dict create]
foreach entry $patch_registers {
  lassign $entry name cell
  if {![regsub {^DFFHQN(x[0-9]_ASAP7_75t_)} $cell {SDFH\1} scan_cell]} {
    stop "register $name is $cell, which has no scan twin"
  }
  dict set patch_inst $name [create_inst $scan_cell [db_name $name]]
}
# The patch netlist is mapped at SS without the flow's repair, and its
# popcount and add missed setup by 109 ps at SS in RVT and LVT (first
# ECO run), so the cone takes the SLVT flavour of each cell.
foreach entry $patch_cells {
  lassign $entry name cell
  regsub {_(R|L)$} $cell {_SL} fast
  if {[$db findMaster $fast] eq "NULL"} {
    set fast $cell
  }
  dict set patch_inst $name [create_inst $fast eco_[plain_name $name]]
}

# Leaves are nets of release 1.3 (register outputs and ports) or the
# outputs of new registers.
set patch_net [dict create]
foreach entry $patch_leaves {
  lassign $entry net kind source pin
  switch $kind {
    register {
      set iterm [[find_inst $source] findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        stop "leaf $source/$pin has no net"
      }
      dict set patch_net $net [$iterm getNet]
    }
    port {
      set bterm [$block findBTerm $net]
      if {$bterm eq "NULL"} {
        stop "no port $net"
      }
      # New loads go behind the port's input buffer, which the sign-off
      # wants between every input port and logic.
      set port_net [$bterm getNet]
      set buffered ""
      foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
          set buffered [output_net [$iterm getInst]]
          break
        }
      }
      if {$buffered eq ""} {
        set buffer [create_inst BUFx2_ASAP7_75t_R eco_input_[plain_name $net]]
        connect $buffer A $port_net
        set buffered [create_net eco_input_net_[plain_name $net]]
        connect $buffer Y $buffered
      }
      dict set patch_net $net $buffered
    }
    constant {
      dict set patch_net $net [tie_net $source]
    }
    new {
      dict set patch_net $net [create_net eco_[plain_name $net]]
    }
    default {
      stop "leaf $net of unknown kind $kind"
    }
  }
}

foreach entry $patch_pins {
  lassign $entry name pin net
  if {![dict exists $patch_net $net]} {
    dict set patch_net $net [create_net eco_[plain_name $net]]
  }
  set target [dict get $patch_net $net]
  [[dict get $patch_inst $name] findITerm $pin] connect $target
  touch $target
}
note "patch cells: [llength $patch_registers] registers, [llength $patch_cells] cone cells"

# ----------------------------------------------------------------------
# Read terms of the changed registers
# ----------------------------------------------------------------------

# A changed register is a read-data register whose next state now also
# reads new registers. With a read taken (the read strobe of release 1.3)
# and the new word selected, its data bit is ORed into the old next state,
# which is zero for that word.
set strobe [find_register [setting TAC_COUNT_READ_STROBE]]
set selects {}
foreach entry $patch_changed {
  lassign $entry register reached
  foreach name $reached {
    set count 0
    foreach other $patch_changed {
      if {[lsearch -exact [lindex $other 1] $name] >= 0} {
        incr count
      }
    }
    if {$count == [llength $patch_changed] && [lsearch -exact $selects $name] < 0} {
      lappend selects $name
    }
  }
}
if {[llength $selects] != 1} {
  stop "expected one select register read by every changed register, found [llength $selects]"
}
set select [dict get $patch_inst [lindex $selects 0]]

set enable_n [create_inst OR2x2_ASAP7_75t_R eco_read_enable_n]
connect $enable_n A [[$strobe findITerm QN] getNet]
connect $enable_n B [[$select findITerm QN] getNet]
set enable_net [create_net eco_read_enable_n_net]
connect $enable_n Y $enable_net

set or_inputs [dict create]
foreach entry $patch_changed {
  lassign $entry register reached
  set data [lsearch -inline -all -exact -not $reached [lindex $selects 0]]
  if {[llength $data] != 1} {
    stop "$register reads [llength $data] new data registers"
  }
  set data_inst [dict get $patch_inst [lindex $data 0]]
  set term [create_inst NOR2x1_ASAP7_75t_R eco_term_[plain_name $register]]
  connect $term A $enable_net
  connect $term B [[$data_inst findITerm QN] getNet]
  set term_net [create_net eco_term_net_[plain_name $register]]
  connect $term Y $term_net
  dict lappend or_inputs $register $term_net
}

# ----------------------------------------------------------------------
# ID version
# ----------------------------------------------------------------------

# A bit that the new ID sets gets an OR input from the word-0 select. A
# bit that it clears loses the select's term: each gate input of that
# bit's cone driven by the select through buffers or inverters is tied
# to the value it has with the select low. That gate must serve no other
# endpoint, or the tie would change other bits too.
set id_old    [setting TAC_COUNT_ID_OLD]
set id_new    [setting TAC_COUNT_ID_NEW]
set id_select [find_register [setting TAC_COUNT_ID_SELECT]]
set data_name [setting TAC_COUNT_READ_DATA]

proc cone_insts {iterm} {
  set cone {}
  set nets [list [$iterm getNet]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[lsearch -exact $seen $net] >= 0} {
      continue
    }
    lappend seen $net
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[is_register $inst] || [lsearch -exact $cone $inst] >= 0} {
      continue
    }
    lappend cone $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend nets [$input getNet]
      }
    }
  }
  return $cone
}

# Nets that carry the select, each with its inversion from the QN pin
proc select_nets {inst} {
  set result [dict create]
  set work [list [list [[$inst findITerm QN] getNet] 1]]
  while {[llength $work]} {
    lassign [lindex $work end] net inverted
    set work [lrange $work 0 end-1]
    if {[dict exists $result $net]} {
      continue
    }
    dict set result $net $inverted
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      set name [[$load getMaster] getName]
      if {[regexp {^(BUF|HB)} $name]} {
        lappend work [list [output_net $load] $inverted]
      } elseif {[regexp {^INV} $name]} {
        lappend work [list [output_net $load] [expr {!$inverted}]]
      }
    }
  }
  return $result
}

proc endpoints_of {inst} {
  set ends {}
  set nets [list [output_net $inst]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [lsearch -exact $seen $net] >= 0} {
      continue
    }
    lappend seen $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_register $load]} {
        lappend ends $load
      } else {
        lappend nets [output_net $load]
      }
    }
    if {[llength [$net getBTerms]]} {
      lappend ends port
    }
  }
  lsort -unique $ends
}

# Moves the loads of net inside cone that serve only data_inst to
# another net, through buffers that serve more.
proc rewire {net target data_inst cone} {
  set moved 0
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {![$iterm isInputSignal] || [lsearch -exact $cone $load] < 0} continue
    if {[endpoints_of $load] eq [list $data_inst]} {
      touch $net
      $iterm disconnect
      $iterm connect $target
      touch $target
      incr moved
    } elseif {[is_buffer $load]} {
      incr moved [rewire [output_net $load] $target $data_inst $cone]
    } else {
      stop "[$load getName] takes the select's term to other bits"
    }
  }
  if {!$moved} {
    stop "no load of [$net getName] serves the bit alone"
  }
  return $moved
}

set select_nets [select_nets $id_select]
set select_q [[$id_select findITerm QN] getNet]
for {set bit 0} {$bit < 32} {incr bit} {
  set was [expr {($id_old >> $bit) & 1}]
  set is  [expr {($id_new >> $bit) & 1}]
  if {$was == $is} {
    continue
  }
  set data_inst [find_register [format $data_name $bit]]
  set register [verilog_name [$data_inst getName]]
  if {$is} {
    set term [create_inst NOR2x1_ASAP7_75t_R eco_id_term_$bit]
    connect $term A [[$strobe findITerm QN] getNet]
    connect $term B $select_q
    set term_net [create_net eco_id_term_net_$bit]
    connect $term Y $term_net
    dict lappend or_inputs $register $term_net
    note "ID bit $bit set: OR input on [$data_inst getName] from [$id_select getName]"
    continue
  }
  set ties {}
  set shared 0
  foreach inst [cone_insts [$data_inst findITerm D]] {
    if {[is_buffer $inst] || [regexp {^INV} [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || ![dict exists $select_nets $net]} {
        continue
      }
      if {[endpoints_of $inst] ne [list $data_inst]} {
        note "ID bit $bit: [$inst getName] carries the word-0 select to [llength [endpoints_of $inst]] endpoints"
        incr shared
      }
      # With the select low, QN is 1.
      lappend ties [list $iterm [expr {[dict get $select_nets $net] ? 1 : 0}]]
    }
  }
  if {![llength $ties]} {
    stop "no gate input of [$data_inst getName] carries the word-0 select"
  }
  # A gate that serves this bit alone has its select input tied. A gate
  # shared with other bits keeps its input, and the loads of its output
  # inside this bit's cone take the gate's value with the select low
  # (for a two-input AND, OR, NAND or NOR that is a constant or the other
  # input), so the other bits keep the term.
  set cone [cone_insts [$data_inst findITerm D]]
  foreach tie $ties {
    lassign $tie iterm value
    set gate [$iterm getInst]
    if {[endpoints_of $gate] eq [list $data_inst]} {
      touch [$iterm getNet]
      $iterm disconnect
      $iterm connect [tie_net $value]
      note "ID bit $bit cleared: [$gate getName]/[[$iterm getMTerm] getName] tied to $value"
      continue
    }
    set master [[$gate getMaster] getName]
    if {![regexp {^(AND|OR|NAND|NOR)2x} $master -> function]} {
      stop "[$gate getName] ($master) carries the word-0 select to other bits"
    }
    set other ""
    foreach input [$gate getITerms] {
      if {[$input isInputSignal] && $input ne $iterm} {
        set other [$input getNet]
      }
    }
    set passes [expr {$function in {AND NAND} ? $value == 1 : $value == 0}]
    set inverts [expr {$function in {NAND NOR}}]
    if {!$passes} {
      set cofactor [tie_net [expr {$function in {AND NOR} ? 0 : 1}]]
    } elseif {!$inverts} {
      set cofactor $other
    } else {
      set inverter [create_inst INVx1_ASAP7_75t_R eco_id_invert_$bit]
      connect $inverter A $other
      set cofactor [create_net eco_id_invert_net_$bit]
      connect $inverter Y $cofactor
    }
    set moved [rewire [output_net $gate] $cofactor $data_inst $cone]
    note "ID bit $bit cleared: [$gate getName] ($master) is shared, $moved of its loads in the bit's cone take [$cofactor getName]"
  }
}

# ----------------------------------------------------------------------
# OR inputs at the changed registers
# ----------------------------------------------------------------------

dict for {register inputs} $or_inputs {
  set inst [find_inst $register]
  set d_pin [$inst findITerm D]
  set old_d [$d_pin getNet]
  set count [expr {[llength $inputs] + 1}]
  set gate [create_inst [expr {$count == 2 ? "OR2x2_ASAP7_75t_R" : "OR3x1_ASAP7_75t_R"}] eco_or_[plain_name $register]]
  connect $gate A $old_d
  foreach pin {B C} net $inputs {
    if {$net ne ""} {
      connect $gate $pin $net
    }
  }
  set new_d [create_net eco_d_[plain_name $register]]
  connect $gate Y $new_d
  connect $inst D $new_d
}
note "changed registers: [dict size $or_inputs]"

# ----------------------------------------------------------------------
# Placement targets
# ----------------------------------------------------------------------

# Each new cell goes to the mean of the pins it connects to, found by
# relaxation with the cells of release 1.3 fixed. Ports and nets of more
# than 24 pins (scan enable, clocks) take no part.
set target [dict create]
proc net_members {net} {
  if {[llength [$net getBTerms]] || [$net getSigType] ne "SIGNAL"} {
    return {}
  }
  set members [lmap iterm [$net getITerms] {$iterm getInst}]
  if {[llength $members] > 24} {
    return {}
  }
  return $members
}

proc relax {fixed} {
  set start_x 0
  set start_y 0
  set count 0
  foreach inst $::new_insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL"} continue
      foreach member [net_members [$iterm getNet]] {
        if {[lsearch -exact $::new_insts $member] < 0} {
          lassign [center $member] x y
          incr start_x $x
          incr start_y $y
          incr count
        }
      }
    }
  }
  if {$count == 0} {
    stop "the new cells touch no placed cell"
  }
  foreach inst $::new_insts {
    if {![dict exists $fixed $inst]} {
      dict set ::target $inst [list [expr {$start_x / $count}] [expr {$start_y / $count}]]
    } else {
      dict set ::target $inst [dict get $fixed $inst]
    }
  }
  for {set round 0} {$round < 40} {incr round} {
    foreach inst $::new_insts {
      if {[dict exists $fixed $inst]} continue
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} continue
        foreach member [net_members [$iterm getNet]] {
          if {$member eq $inst} continue
          if {[dict exists $::target $member]} {
            lassign [dict get $::target $member] x y
          } else {
            lassign [center $member] x y
          }
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
      if {$count} {
        dict set ::target $inst [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
      }
    }
  }
}
relax {}

# ----------------------------------------------------------------------
# Scan: new flip-flops into their own leaf's chain segment
# ----------------------------------------------------------------------

proc clock_leaves {net} {
  set leaves {}
  set work [list $net]
  set seen {}
  while {[llength $work]} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    if {[lsearch -exact $seen $net] >= 0} continue
    lappend seen $net
    set sinks 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [lsearch -exact $::new_insts $inst] >= 0} continue
      if {[[$iterm getMTerm] getName] eq "CLK" && [is_register $inst]} {
        incr sinks
      } elseif {[regexp {^(BUF|INV|CLK)} [[$inst getMaster] getName]] && [output_net $inst] ne "NULL"} {
        lappend work [output_net $inst]
      }
    }
    if {$sinks} {
      lappend leaves $net
    }
  }
  return $leaves
}

# The register driving a scan input, through buffers
proc chain_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[is_register $inst]} {
      return $inst
    }
    if {![is_buffer $inst]} {
      return NULL
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
        break
      }
    }
  }
  return NULL
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

set groups [dict create]
foreach entry $patch_registers {
  lassign $entry name cell kind source pin
  dict lappend groups [list $kind $source $pin] [dict get $patch_inst $name]
}

set anchors [dict create]
set scan_en_net ""
dict for {clock registers} $groups {
  lassign $clock kind source pin
  if {$kind eq "port"} {
    set root [[$block findBTerm $source] getNet]
  } else {
    set root [[[find_inst $source] findITerm $pin] getNet]
  }
  set sum_x 0
  set sum_y 0
  foreach register $registers {
    lassign [dict get $target $register] x y
    incr sum_x $x
    incr sum_y $y
  }
  set middle [list [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]]

  # Nearest link whose two ends share one leaf; delayed leaves are
  # skipped because their registers are clocked late on purpose.
  set best ""
  foreach leaf [clock_leaves $root] {
    if {[string match *clk_net_* [$leaf getName]]} continue
    foreach iterm [$leaf getITerms] {
      set sink [$iterm getInst]
      if {[[$iterm getMTerm] getName] ne "CLK" || [$sink findITerm SI] eq "NULL"} continue
      if {[lsearch -exact $new_insts $sink] >= 0} continue
      set previous [chain_source [$sink findITerm SI]]
      if {$previous eq "NULL" || [[$previous findITerm CLK] getNet] ne $leaf} continue
      lassign [center $sink] x1 y1
      lassign [center $previous] x2 y2
      set link_middle [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
      set cost [distance $link_middle $middle]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $leaf $previous $sink $link_middle]
      }
    }
  }
  if {$best eq ""} {
    stop "no chain link within one leaf of [$root getName]"
  }
  lassign $best cost leaf previous sink link_middle
  note "scan: [llength $registers] flip-flops on leaf [$leaf getName] between [$previous getName] and [$sink getName], [format %.1f [expr {$cost / double($dbu)}]] um from their cone"

  set ordered [lsort -dictionary [lmap r $registers {$r getName}]]
  set link_net [[$sink findITerm SI] getNet]
  set enable_net [[$sink findITerm SE] getNet]
  set chain_net $link_net
  foreach name $ordered {
    set register [$block findInst $name]
    connect $register SI $chain_net
    connect $register SE $enable_net
    connect $register CLK $leaf
    set chain_net [[$register findITerm QN] getNet]
    dict set anchors $register $link_middle
  }
  connect $sink SI $chain_net
}
relax $anchors

# ----------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------

# Every cell of release 1.3 is locked, so only new cells move. The
# statuses are restored afterwards, and the count of moved cells is
# checked against the positions read at the start.
proc legalize {cells} {
  set status [dict create]
  set before [dict create]
  foreach inst [$::block getInsts] {
    if {[lsearch -exact $cells $inst] >= 0} continue
    dict set before $inst [$inst getLocation]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set status $inst PLACED
      $inst setPlacementStatus LOCKED
    }
  }
  foreach inst $cells {
    lassign [dict get $::target $inst] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  dict for {inst placement} $status {
    $inst setPlacementStatus $placement
  }
  set moved 0
  dict for {inst location} $before {
    if {[$inst getLocation] ne $location} {
      incr moved
    }
  }
  set worst 0
  foreach inst $cells {
    set worst [expr {max($worst, [distance [center $inst] [dict get $::target $inst]])}]
  }
  note "legalized [llength $cells] new cells, largest move [format %.2f [expr {$worst / double($::dbu)}]] um, cells of release 1.3 moved: $moved"
  if {$moved} {
    stop "legalization moved $moved cells of release 1.3"
  }
}
legalize $new_insts

# ----------------------------------------------------------------------
# Timing of the new paths and hold repair
# ----------------------------------------------------------------------

# Placement estimate, before routing. Margins are the flow's: 12 ps, 25 ps
# from clk to csr_clk, 20 ps on chain links between leaves.
set margin_default [setting HOLD_SLACK_MARGIN]
set margin_capture [setting TAC_CSR_CAPTURE_HOLD_MARGIN]
set margin_leaves  [setting TAC_SCAN_LEAF_HOLD_MARGIN]
set hold_cell      [setting TAC_COUNT_HOLD_BUFFER]

proc sta_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Worst slack over both corners: find_timing_paths gives the first
# corner's path alone unless it is named.
proc path_slack {delay through to} {
  if {$through eq $to} {
    set slack [get_property $to [expr {$delay eq "max" ? "slack_max" : "slack_min"}]]
    return [expr {$slack eq "" ? "INF" : $slack}]
  }
  set worst INF
  foreach corner {slow fast} {
    if {$through eq $to} {
      set paths [find_timing_paths -path_delay $delay -corner $corner -to $to -group_path_count 1]
    } else {
      set paths [find_timing_paths -path_delay $delay -corner $corner -through $through -to $to -group_path_count 1]
    }
    if {[llength $paths]} {
      set slack [get_property [lindex $paths 0] slack]
      if {$worst eq "INF" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  return $net
}

# New paths: each one's last new pin and its endpoint
set new_paths {}
foreach inst $new_insts {
  if {[is_register $inst]} {
    lappend new_paths [list D [$inst findITerm D] [$inst findITerm D] $margin_default]
    lappend new_paths [list SI [$inst findITerm SI] [$inst findITerm SI] $margin_default]
  }
}
dict for {register inputs} $or_inputs {
  set inst [find_inst $register]
  set gate [$block findInst eco_or_[plain_name $register]]
  foreach pin {B C} net $inputs {
    if {$net eq ""} continue
    set driver [[driver_of $net] getInst]
    set margin [expr {[string match eco_term_* [$driver getName]] ? $margin_capture : $margin_default}]
    lappend new_paths [list READ [$gate findITerm $pin] [$inst findITerm D] $margin]
  }
}
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [lsearch -exact $new_insts $inst] >= 0} continue
  set source [chain_source $si]
  if {$source ne "NULL" && [lsearch -exact $new_insts $source] >= 0} {
    set margin [expr {[clock_of $source] eq [clock_of $inst] ? $margin_default : $margin_leaves}]
    lappend new_paths [list SI $si $si $margin]
  }
}

proc report_new_paths {title} {
  estimate_parasitics -placement
  set worst_setup INF
  set worst_hold INF
  set short {}
  foreach path $::new_paths {
    lassign $path kind through to margin
    set setup [path_slack max [sta_pin $through] [sta_pin $to]]
    set hold  [path_slack min [sta_pin $through] [sta_pin $to]]
    if {$setup ne "INF" && ($worst_setup eq "INF" || $setup < $worst_setup)} { set worst_setup $setup }
    if {$hold ne "INF" && ($worst_hold eq "INF" || $hold < $worst_hold)} { set worst_hold $hold }
    if {$hold ne "INF" && $hold < $margin} {
      lappend short [list $through $hold $margin]
    }
  }
  note [format "%s: %d new paths, worst setup %s ps, worst hold %s ps, %d below their hold margin" \
          $title [llength $::new_paths] $worst_setup $worst_hold [llength $short]]
  # The estimate read 480 ps where the sign-off found -109 ps before the
  # corners were timed apart, so a new path keeps 30 ps of setup here.
  if {$worst_setup ne "INF" && $worst_setup < 30} {
    stop "a new path has $worst_setup ps of setup slack on the estimate"
  }
  return $short
}

# A hold buffer goes in front of the pin that ends the new path, so
# only that path gets slower.
set hold_buffers {}
for {set round 1} {$round <= 6} {incr round} {
  set short [report_new_paths "hold round $round"]
  if {![llength $short]} break
  foreach item $short {
    lassign $item iterm slack margin
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] ok x y
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $hold_cell -net [get_nets [$net getName]] \
      -load_pins [sta_pin $iterm] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name hold -net_name eco_hold_net]]
    lappend new_insts $buffer
    lappend hold_buffers $buffer
    dict set target $buffer [list $x $y]
    touch $net
    touch [output_net $buffer]
  }
  legalize $hold_buffers
}
set short [report_new_paths "after hold repair"]
if {[llength $short]} {
  stop "[llength $short] new paths still below their hold margin"
}
note "hold buffers added: [llength $hold_buffers]"

# ----------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------

foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
set destroyed 0
set routed {}
foreach net $touched_nets {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  lappend routed [$net getName]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
note "nets touched: [llength $routed], wires taken off: $destroyed"
set channel [open [file rootname $report].nets w]
puts $channel [join $routed \n]
close $channel

global_route -end_incremental
note "incremental global route done after [expr {[clock seconds] - $started}] s"
detailed_route -output_drc [file rootname $report].drc -verbose 1
note "detailed route done after [expr {[clock seconds] - $started}] s"

# New long nets can break the antenna rule again.
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas]
  note "antenna check $round: $violations nets"
  if {!$violations} break
  repair_antennas
  detailed_route -output_drc [file rootname $report].drc -verbose 1
}

# ----------------------------------------------------------------------
# Fill and write
# ----------------------------------------------------------------------

filler_placement [setting FILL_CELLS]
global_connect
check_placement
set added [expr {[llength $new_insts]}]
note "cells added: $added (registers [llength $patch_registers], hold buffers [llength $hold_buffers], ties $tie_count)"
write_db $output_odb
note "written [file tail $output_odb] after [expr {[clock seconds] - $started}] s"
close $report_channel
