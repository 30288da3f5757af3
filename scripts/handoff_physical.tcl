# ======================================================================
# handoff_physical.tcl : abstract LEF and final netlists of the block
# ======================================================================

foreach name {HANDOFF_ODB HANDOFF_OUT HANDOFF_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "handoff: $name is not set"
    exit 1
  }
}
if {![file readable $::env(HANDOFF_ODB)]} {
  puts "handoff: cannot read $::env(HANDOFF_ODB)"
  exit 1
}
set out $::env(HANDOFF_OUT)

read_db $::env(HANDOFF_ODB)
set block  [ord::get_db_block]
set design [$block getName]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]

proc microns {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc rect {box} {
  return "[microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}

# ----------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------

# Cells without a signal pin (taps, fill, decap) stay in the netlist with
# supplies, which LVS reads, and are left out of the logical one.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $out/$design.v
write_verilog -include_pwr_gnd $out/$design.pg.v
puts "netlists: [llength $physical] physical-only masters left out of $design.v"

# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------

# Every layer that the block uses is blocked over the whole outline (the
# writer starts its boxes at the lowest shape, 1.5 um above the edge). The
# supply grid (M8, M9) is then described by its own shapes, so that the
# SoC can route over the block between the straps.
set raw_lef $::env(HANDOFF_WORK)/abstract.lef
write_abstract_lef -bloat_occupied_layers $raw_lef

set grid_layers {M8 M9}
set supplies {}
array set grid {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  lappend supplies [$net getName]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set layer [[$box getTechLayer] getName]
        if {$layer in {M8 M9}} {
          set grid($layer,[rect $box]) [$net getName]
        }
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      lassign [$box getViaXY] x y
      foreach shape [$via getBoxes] {
        set layer [[$shape getTechLayer] getName]
        if {$layer in {M8 V8 M9}} {
          set corners [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
                            [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
          set grid($layer,[join [lmap value $corners { microns $value }]]) [$net getName]
        }
      }
    }
  }
}

# The supply pins are the M9 straps (pdngen -pins M9). A pin that the
# abstract writer dropped is added here from the odb pins.
set pin_shapes {}
set pin_boxes  {}
foreach supply $supplies {
  set bterm [$block findBTerm $supply]
  if {$bterm eq "NULL"} {
    puts "handoff: the supply net $supply has no pin"
    exit 1
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      lappend boxes [list $layer [rect $box]]
      if {$layer eq "M9"} {
        lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {![llength [lsearch -all -index 0 $boxes M9]]} {
    puts "handoff: $supply has no pin shape on M9"
    exit 1
  }
  dict set pin_shapes $supply $boxes
}

# M9 shapes inside a supply pin are the pin itself, and an obstruction
# over them would hide it from the router.
foreach key [array names grid M9,*] {
  lassign [lmap value [lindex [split $key ,] 1] { expr {round($value * $dbu)} }] x0 y0 x1 y1
  foreach box $pin_boxes {
    lassign $box px0 py0 px1 py1
    if {$x0 >= $px0 && $y0 >= $py0 && $x1 <= $px1 && $y1 <= $py1} {
      unset grid($key)
      break
    }
  }
}

set channel [open $raw_lef]
set text [read $channel]
close $channel

# Supply pins missing from the abstract
set added {}
dict for {supply boxes} $pin_shapes {
  if {[regexp "\n  PIN $supply\n" $text]} {
    continue
  }
  set use [expr {[[$block findNet $supply] getSigType] eq "POWER" ? "POWER" : "GROUND"}]
  set pin "  PIN $supply\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n"
  foreach layer [lsort -unique [lmap box $boxes { lindex $box 0 }]] {
    append pin "      LAYER $layer ;\n"
    foreach box [lsearch -all -inline -index 0 $boxes $layer] {
      append pin "        RECT  [lindex $box 1] ;\n"
    }
  }
  append pin "    END\n  END $supply\n"
  set at [string first "\n  OBS\n" $text]
  if {$at < 0} {
    puts "handoff: the abstract has no OBS section"
    exit 1
  }
  set text [string replace $text $at $at "\n$pin"]
  lappend added $supply
}

# Grid obstructions in place of the full-outline ones on M8 and M9
set obs_start [string first "\n  OBS\n" $text]
set obs_end   [string first "\n  END\n" $text $obs_start]
if {$obs_start < 0 || $obs_end < 0} {
  puts "handoff: cannot find the OBS section of the abstract"
  exit 1
}
set kept {}
set layer ""
foreach line [split [string range $text [expr {$obs_start + 7}] [expr {$obs_end - 1}]] \n] {
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer] && $layer ni $grid_layers} {
    lappend kept $line "     RECT  [rect $die] ;"
  }
}
foreach layer {M8 V8 M9} {
  set rects [lsort [lmap key [array names grid $layer,*] { lindex [split $key ,] 1 }]]
  if {![llength $rects]} {
    continue
  }
  lappend kept "    LAYER $layer ;"
  foreach box $rects {
    lappend kept "     RECT  $box ;"
  }
}
set text "[string range $text 0 [expr {$obs_start + 6}]][join $kept \n][string range $text $obs_end end]"

set pins [regexp -all "\n  PIN " $text]
if {$pins != [llength [$block getBTerms]]} {
  puts "handoff: the abstract has $pins pins for [llength [$block getBTerms]] ports"
  exit 1
}
set channel [open $out/$design.lef w]
puts -nonewline $channel $text
close $channel

# ----------------------------------------------------------------------
# Pin edges
# ----------------------------------------------------------------------

# Streams sit on the west (cap_) and east (det_) edges, every other
# signal on the north edge.
set misplaced 0
set layers {}
set edges {west 0 east 0 north 0 south 0}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[string match cap_* $name]} {
    set wanted west
  } elseif {[string match det_* $name]} {
    set wanted east
  } else {
    set wanted north
  }
  set found {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict incr layers [[$box getTechLayer] getName]
      if {[$box xMin] == [$die xMin]} {
        lappend found west
      } elseif {[$box xMax] == [$die xMax]} {
        lappend found east
      } elseif {[$box yMax] == [$die yMax]} {
        lappend found north
      } elseif {[$box yMin] == [$die yMin]} {
        lappend found south
      } else {
        lappend found inside
      }
    }
  }
  if {[lsort -unique $found] ne $wanted} {
    puts "handoff: $name lies on [join [lsort -unique $found] {, }], expected $wanted"
    incr misplaced
  } else {
    dict incr edges $wanted
  }
}
puts "pins: [dict get $edges west] west, [dict get $edges east] east, [dict get $edges north] north,\
  [dict get $edges south] south, [join [lmap {layer count} $layers { format "%d on %s" $count $layer }] {, }]"
puts "abstract: [microns [$die dx]] x [microns [$die dy]] um, supply pins [join [dict keys $pin_shapes] {, }] on M9,\
  [llength [array names grid M8,*]] M8 and [llength [array names grid V8,*]] V8 grid shapes\
  [expr {[llength $added] ? ", added [join $added {, }]" : ""}]"
if {$misplaced} {
  puts "handoff: $misplaced pins off their edge"
  exit 1
}

# ----------------------------------------------------------------------
# Read back
# ----------------------------------------------------------------------

# The abstract is read back as a library on the same tech.
set library [read_lef -library $out/$design.lef]
set master  [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  puts "handoff: $design.lef holds no macro $design"
  exit 1
}
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  puts "handoff: the abstract is [microns [$master getWidth]] x [microns [$master getHeight]] um"
  exit 1
}
if {[llength [$master getMTerms]] != [llength [$block getBTerms]]} {
  puts "handoff: the abstract has [llength [$master getMTerms]] pins for [llength [$block getBTerms]] ports"
  exit 1
}
foreach supply [dict keys $pin_shapes] {
  set layers {}
  foreach mpin [[$master findMTerm $supply] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  if {[lsort -unique $layers] ne "M9"} {
    puts "handoff: $supply reads back on [lsort -unique $layers]"
    exit 1
  }
}
puts "abstract read back: [llength [$master getMTerms]] pins, [llength [$master getObstructions]] obstructions"
