# ======================================================================
# vt_record.tcl : threshold-voltage mix of the standard cells
# ======================================================================

if {[info exists ::env(RECORD_ODB)] && $::env(RECORD_ODB) ne ""} {
  set odb $::env(RECORD_ODB)
} elseif {[info exists ::env(RESULTS_DIR)]} {
  set odb $::env(RESULTS_DIR)/6_final.odb
} else {
  puts "VT FAIL: neither RECORD_ODB nor RESULTS_DIR is set"
  exit 1
}
if {![file readable $odb]} {
  puts "VT FAIL: cannot read $odb"
  exit 1
}
set limit 25.0
if {[info exists ::env(SLVT_LIMIT)] && $::env(SLVT_LIMIT) ne ""} {
  set limit $::env(SLVT_LIMIT)
}
read_db $odb

# ----------------------------------------------------------------------
# Cells by flavour
# ----------------------------------------------------------------------

# Taps, fill and decap carry no logic and stay out of the count, and so
# do the SRAMs.
set flavours {R RVT L LVT SL SLVT SRAM SRAM}
set cells    {}
set area     {}
set physical 0
set unknown  {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} ||
      [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr physical
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $name -> suffix]} {
    dict incr unknown $name
    continue
  }
  set flavour [dict get $flavours $suffix]
  dict incr cells $flavour
  dict set area $flavour [expr {([dict exists $area $flavour] ? [dict get $area $flavour] : 0.0) +
                                [$master getWidth] * [$master getHeight] / 1e6}]
}

if {[dict size $unknown]} {
  puts "VT FAIL: [dict size $unknown] masters of no known flavour ([lrange [dict keys $unknown] 0 4])"
  exit 1
}
set total      [tcl::mathop::+ 0 {*}[dict values $cells]]
set total_area [tcl::mathop::+ 0.0 {*}[dict values $area]]
if {$total == 0} {
  puts "VT FAIL: no standard cells in [file tail $odb]"
  exit 1
}

# ----------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------

puts "[file tail $odb], $total logic cells, $physical taps, fill and decap left out"
puts [format "%-6s %8s %8s %11s %8s" flavour cells share "area (um2)" share]
foreach flavour {RVT LVT SLVT SRAM} {
  set count [expr {[dict exists $cells $flavour] ? [dict get $cells $flavour] : 0}]
  set used  [expr {[dict exists $area $flavour] ? [dict get $area $flavour] : 0.0}]
  puts [format "%-6s %8d %7.1f%% %11.1f %7.1f%%" $flavour $count \
          [expr {100.0 * $count / $total}] $used [expr {100.0 * $used / $total_area}]]
}

set slvt  [expr {[dict exists $cells SLVT] ? [dict get $cells SLVT] : 0}]
set share [expr {100.0 * $slvt / $total}]
if {$share > $limit} {
  puts [format "VT FAIL: SLVT holds %.1f%% of the cells, limit %s%%" $share $limit]
  exit 1
}
puts [format "VT PASS: SLVT holds %.1f%% of the cells, limit %s%%" $share $limit]
