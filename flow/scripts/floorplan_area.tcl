# ======================================================================
# floorplan_area.tcl : design area on the fixed outline
# ======================================================================

# The floorplan's repair swaps Vt, and the stock floorplan step sets no
# dont-use list, so without this it picks SLVT cells, which are loaded
# for the band swap alone.
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The floorplan's own repair takes out nearly all synthesis buffers, so
# they and the dead logic go first and the area below is the one placed.
eliminate_dead_logic
remove_buffers

# ----------------------------------------------------------------------
# Areas as sign-off counts them
# ----------------------------------------------------------------------

# Every DFFHQN becomes its SDFH twin in scan replacement, so it is
# counted at that size here.
set cell_area  0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regsub {^DFFHQN(x[0-9]_ASAP7_75t_)} [$master getName] {SDFH\1} scan_name]} {
    set master [[ord::get_db] findMaster $scan_name]
    incr flop_count
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ----------------------------------------------------------------------
# Planned utilization
# ----------------------------------------------------------------------

# The outline is fixed in config.mk. Taps stand at both row ends and
# every 50 um along a row.
lassign $::env(CORE_AREA) x0 y0 x1 y1
set width  [expr {$x1 - $x0}]
set height [expr {$y1 - $y0}]

foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_area   [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]
set taps       [expr {($height / $row_height) * (2 + $width / 50.0)}]

puts [format "Floorplan: cells %.1f um2 (%d flops as scan), macros %.1f um2, taps about %.0f" \
        $cell_area $flop_count $macro_area $taps]
puts [format "Floorplan: core %.3f x %.3f um, %.1f%% planned" $width $height \
        [expr {100.0 * ($cell_area + $macro_area + $taps * $tap_area) / ($width * $height)}]]
