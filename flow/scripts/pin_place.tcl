# ======================================================================
# pin_place.tcl : port edges by interface
# ======================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Streams enter above their SRAM group, from 5 um over its halo to 5 um
# short of the north corner.
proc group_top {block pattern} {
  set top 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      set top [expr {max($top, [[$inst getBBox] yMax])}]
    }
  }
  return $top
}

set corner   [expr {5.0 * $dbu}]
set raw_top  [expr {[group_top $block u_raw_bank*] + 2.0 * $dbu + $corner}]
set out_top  [expr {[group_top $block u_out_bank*] + 2.0 * $dbu + $corner}]
set die_top  [expr {[$die yMax] - $corner}]

set west_ports  {}
set east_ports  {}
set north_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  } elseif {[string match cap_* $name]} {
    lappend west_ports $name
  } elseif {[string match det_* $name]} {
    lappend east_ports $name
  } else {
    lappend north_ports $name
  }
}

set_io_pin_constraint -pin_names $west_ports \
  -region [format "left:%.3f-%.3f" [expr {$raw_top / double($dbu)}] [expr {$die_top / double($dbu)}]]
set_io_pin_constraint -pin_names $east_ports \
  -region [format "right:%.3f-%.3f" [expr {$out_top / double($dbu)}] [expr {$die_top / double($dbu)}]]
set_io_pin_constraint -pin_names $north_ports -region top:*

puts "Pins: [llength $west_ports] west, [llength $east_ports] east, [llength $north_ports] north"
