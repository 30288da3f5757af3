# ======================================================================
# fanout_clone.tcl : datapath register clones from the first placement
# ======================================================================

source [file join [file dirname [info script]] .. .. scripts band_stages.tcl]

set block    [ord::get_db_block]
set group    $::env(TAC_CLONE_LOADS)
set inverter [[ord::get_db] findMaster $::env(TAC_CLONE_INVERTER)]
if {$inverter eq "NULL"} {
  utl::error FLW 931 "No inverter master $::env(TAC_CLONE_INVERTER)"
}

# ----------------------------------------------------------------------
# Loads through buffers and inverters
# ----------------------------------------------------------------------

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)[^_]*_ASAP7} [[$inst getMaster] getName]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Returns {iterm inverted} for every load past the repeaters, and counts
# output ports in ::port_loads.
proc end_loads {net inverted} {
  set loads {}
  incr ::port_loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      lappend ::tree_repeaters [$inst getName]
      set next [output_of $inst]
      if {$next ne "NULL" && [$next getNet] ne "NULL"} {
        set flip [string match INV* [[$inst getMaster] getName]]
        lappend loads {*}[end_loads [$next getNet] [expr {$inverted ^ $flip}]]
        continue
      }
    }
    lappend loads [list $iterm $inverted]
  }
  return $loads
}

# ----------------------------------------------------------------------
# Split by place
# ----------------------------------------------------------------------

proc load_x {load} { lindex [[[lindex $load 0] getInst] getLocation] 0 }
proc load_y {load} { lindex [[[lindex $load 0] getInst] getLocation] 1 }
proc by_x {a b} { expr {[load_x $a] - [load_x $b]} }
proc by_y {a b} { expr {[load_y $a] - [load_y $b]} }

# Cuts the loads across their longer side into parts of at most $size,
# with the part counts of the two halves in proportion to their loads.
proc split_loads {loads size} {
  set count [expr {([llength $loads] + $size - 1) / $size}]
  if {$count <= 1} {
    return [list $loads]
  }
  set xs [lmap load $loads {load_x $load}]
  set ys [lmap load $loads {load_y $load}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set order [expr {$width >= $height ? "by_x" : "by_y"}]
  set sorted [lsort -command $order $loads]
  set first_count [expr {$count / 2}]
  set cut [expr {($first_count * [llength $loads] + $count - 1) / $count}]
  return [concat [split_loads [lrange $sorted 0 [expr {$cut - 1}]] $size] \
                 [split_loads [lrange $sorted $cut end] $size]]
}

proc centre {loads} {
  set x 0
  set y 0
  foreach load $loads {
    incr x [load_x $load]
    incr y [load_y $load]
  }
  set count [llength $loads]
  list [expr {$x / $count}] [expr {$y / $count}]
}

# ----------------------------------------------------------------------
# Registers over the limit
# ----------------------------------------------------------------------

set candidates {}
set tree_repeaters {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [band_stage_of [$inst getName]] stage
  if {$stage in {outside reset}} {
    continue
  }
  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    continue
  }
  set ::port_loads 0
  set loads [end_loads [$output getNet] 0]
  if {[llength $loads] + $::port_loads > $group} {
    lappend candidates [list $inst $loads]
  }
}

# ----------------------------------------------------------------------
# Clones
# ----------------------------------------------------------------------

# The part nearest the register keeps it. Every other part gets a clone
# under the register's name with a suffix, on the same D, clock and scan
# enable, placed at the part's centre. Loads that saw the register
# through an odd number of inverters get one inverter of their own.
set clones 0
set largest 0
foreach candidate $candidates {
  lassign $candidate inst loads
  set name   [$inst getName]
  set master [$inst getMaster]
  set parts  [split_loads $loads $group]
  set largest [expr {max($largest, [llength $loads])}]

  lassign [$inst getLocation] home_x home_y
  set keep 0
  set best -1
  for {set index 0} {$index < [llength $parts]} {incr index} {
    lassign [centre [lindex $parts $index]] x y
    set distance [expr {abs($x - $home_x) + abs($y - $home_y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
      set keep $index
    }
  }

  set number 0
  for {set index 0} {$index < [llength $parts]} {incr index} {
    if {$index == $keep} {
      continue
    }
    incr number
    set part [lindex $parts $index]
    set clone_name "${name}_clone$number"
    set clone [odb::dbInst_create $block $master $clone_name]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin ne "QN" && [$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        [$clone findITerm $pin] connect [$iterm getNet]
      }
    }
    set direct [odb::dbNet_create $block "${clone_name}_qn"]
    [$clone findITerm QN] connect $direct
    lassign [centre $part] x y
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED

    set flipped NULL
    foreach load $part {
      lassign $load iterm inverted
      set target $direct
      if {$inverted} {
        if {$flipped eq "NULL"} {
          set flip [odb::dbInst_create $block $inverter "${clone_name}_inv"]
          [$flip findITerm A] connect $direct
          set flipped [odb::dbNet_create $block "${clone_name}_q"]
          [$flip findITerm Y] connect $flipped
          $flip setLocation $x $y
          $flip setPlacementStatus PLACED
        }
        set target $flipped
      }
      $iterm disconnect
      $iterm connect $target
    }
    incr clones
  }
}

# ----------------------------------------------------------------------
# Repeaters left without loads
# ----------------------------------------------------------------------

set removed 1
set repeaters 0
while {$removed} {
  set removed 0
  foreach inst_name [lsort -unique $tree_repeaters] {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      continue
    }
    set output [output_of $inst]
    set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    incr repeaters
  }
}

global_connect
puts [format "Fanout clones: %d registers over %d loads (largest %d), %d clones, %d idle repeaters removed" \
  [llength $candidates] $group $largest $clones $repeaters]
