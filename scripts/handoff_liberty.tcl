# ======================================================================
# handoff_liberty.tcl : timing model of the block for one corner
# ======================================================================

foreach name {HANDOFF_ODB HANDOFF_SPEF HANDOFF_LIBS HANDOFF_SDC HANDOFF_LIBRARY HANDOFF_LIBERTY
              HANDOFF_WORK PYTHON} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "handoff: $name is not set"
    exit 1
  }
}
foreach file [concat $::env(HANDOFF_LIBS) $::env(HANDOFF_ODB) $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC)] {
  if {![file readable $file]} {
    puts "handoff: cannot read $file"
    exit 1
  }
}

# ----------------------------------------------------------------------
# Design as sign-off loads it
# ----------------------------------------------------------------------

suppress_message STA 1212
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
set block  [ord::get_db_block]
set design [$block getName]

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
    puts "handoff: cannot read $spef: $error"
    puts [string trim $messages]
    exit 1
  }
  if {[regexp -line {^\[WARNING.*$} $messages first]} {
    puts "handoff: [regexp -all -line {^\[WARNING} $messages] warnings reading $spef, first: $first"
    exit 1
  }
}

read_parasitics $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
read_parasitics $::env(HANDOFF_SPEF)

# ----------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------

set raw $::env(HANDOFF_WORK)/[file tail $::env(HANDOFF_LIBERTY)].raw
# The writer keeps its library in memory, so the raw model takes a
# name of its own and the file read back below is the only one named
# HANDOFF_LIBRARY.
write_timing_model -library_name $::env(HANDOFF_LIBRARY)_raw -cell_name $design $raw

# Supplies become pg_pins and the area becomes the outline's.
set supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supplies [$net getName]:[string tolower [$net getSigType]]
  }
}
set die  [$block getDieArea]
set area [expr {[$die dx] * [$die dy] / double([$block getDbUnitsPerMicron]) ** 2}]
exec $::env(PYTHON) [file dirname [info script]]/handoff_liberty.py \
  --library $::env(HANDOFF_LIBRARY) --area $area --supplies [join $supplies ,] $raw $::env(HANDOFF_LIBERTY) >@ stdout 2>@ stderr

# ----------------------------------------------------------------------
# Read back
# ----------------------------------------------------------------------

# The written model must read and carry every signal port of the design.
read_liberty $::env(HANDOFF_LIBERTY)
set cell [get_lib_cells $::env(HANDOFF_LIBRARY)/$design]
if {$cell eq ""} {
  puts "handoff: $::env(HANDOFF_LIBERTY) has no cell $design"
  exit 1
}
set missing {}
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr ports
  if {[$cell find_liberty_port [$bterm getName]] eq "NULL"} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  puts "handoff: the model lacks [llength $missing] ports, first [lindex $missing 0]"
  exit 1
}
puts "[file tail $::env(HANDOFF_LIBERTY)]: $ports signal ports, read back"
