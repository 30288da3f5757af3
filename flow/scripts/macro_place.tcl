# ======================================================================
# macro_place.tcl : SRAM groups in the two south corners
# ======================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# The spine between the two columns of a group takes the SRAM pins. The
# gap between stacked SRAMs holds both halos and keeps the upper SRAM's
# M4 pins on the M4 track pitch (48 nm).
set spine     [expr {round(20.0 * $dbu)}]
set stack_gap [expr {round(4.032 * $dbu)}]
set halo      [expr {round(2.0 * $dbu)}]

# ----------------------------------------------------------------------
# Banks by name
# ----------------------------------------------------------------------

set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {^u_(raw|out)_bank\\?\[([0-3])\\?\]} [$inst getName] -> group index]} {
    utl::error FLW 911 "Macro [$inst getName] belongs to no SRAM group"
  }
  dict set banks $group $index $inst
}
foreach group {raw out} {
  if {![dict exists $banks $group] || [dict size [dict get $banks $group]] != 4} {
    utl::error FLW 912 "The $group group does not hold four banks"
  }
}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# Bank i sits in column i mod 2 (0 outer) and row i / 2 (0 south). Pins
# lie on the west edge in R0, so the west column of each group is
# mirrored (MY) to turn its pins to the spine. The output group is the
# mirror image of the raw group.
set master [[dict get $banks raw 0] getMaster]
set width  [$master getWidth]
set height [$master getHeight]

set column_x [dict create \
  raw [list [$core xMin] [expr {[$core xMin] + $width + $spine}]] \
  out [list [expr {[$core xMax] - $width}] [expr {[$core xMax] - 2 * $width - $spine}]]]

dict for {group members} $banks {
  dict for {index inst} $members {
    set column [expr {$index % 2}]
    set row    [expr {$index / 2}]
    set x      [lindex [dict get $column_x $group] $column]
    set y      [expr {[$core yMin] + $row * ($height + $stack_gap)}]
    set west   [expr {($group eq "raw") == ($column == 0)}]

    $inst setOrient [expr {$west ? "MY" : "R0"}]
    $inst setLocation $x $y
    odb::dbBox_create $inst $halo $halo $halo $halo
    $inst setPlacementStatus FIRM
  }
}

# ----------------------------------------------------------------------
# Spines
# ----------------------------------------------------------------------

# The spines carry some 550 SRAM nets out to the logic. Soft blockages
# keep global placement out of them and still admit repair buffers.
foreach group {raw out} {
  set x_low  [tcl::mathfunc::min {*}[dict get $column_x $group]]
  set x_low  [expr {$x_low + $width + $halo}]
  set x_high [expr {$x_low + $spine - 2 * $halo}]
  set blockage [odb::dbBlockage_create $block $x_low [$core yMin] $x_high \
                  [expr {[$core yMin] + 2 * $height + $stack_gap}]]
  $blockage setSoft
}

foreach group {raw out} {
  dict for {index inst} [dict get $banks $group] {
    set box [$inst getBBox]
    puts [format "Macro %-28s %-3s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
}
