# ======================================================================
# fanout_record.tcl : loads driven by each datapath register
# ======================================================================
# usage: PLACED_ODB=... [RECORD_ODB=...] [FANOUT_LIMIT=24] openroad -no_init -exit scripts/fanout_record.tcl
# A datapath register is one that the band record places in a stage,
# among the shadows or in a status class. Its loads are counted past every buffer and
# inverter, up to the first cell that is neither, and output ports count
# as loads. RECORD_ODB, where given, names a later database.

source [file join [file dirname [info script]] band_stages.tcl]
source [file join [file dirname [info script]] band_status.tcl]

set limit 24
if {[info exists ::env(FANOUT_LIMIT)]} {
  set limit $::env(FANOUT_LIMIT)
}
if {[info exists ::env(RECORD_ODB)] && $::env(RECORD_ODB) ne ""} {
  set odb $::env(RECORD_ODB)
} else {
  set odb $::env(PLACED_ODB)
}
if {![file exists $odb]} {
  puts "FANOUT FAIL: no database $odb"
  exit 1
}
read_db $odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Loads past buffers and inverters
# ----------------------------------------------------------------------

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)[^_]*_ASAP7} [[$inst getMaster] getName]
}

proc end_loads {net depth} {
  if {$depth > 64} {
    puts "FANOUT FAIL: repeater chain deeper than 64 at [$net getName]"
    exit 1
  }
  set loads [llength [$net getBTerms]]
  set repeaters 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      incr repeaters
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lassign [end_loads [$output getNet] [expr {$depth + 1}]] more more_repeaters
          incr loads $more
          incr repeaters $more_repeaters
        }
      }
      continue
    }
    incr loads
  }
  list $loads $repeaters
}

# ----------------------------------------------------------------------
# Datapath registers
# ----------------------------------------------------------------------

set counted  0
set direct   0
set worst    0
set worst_name ""
set worst_repeaters 0
set over     {}
set classes  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set name [$inst getName]
  lassign [band_stage_of $name] stage
  if {[band_status_of $name] ne ""} {
    set stage status
  }
  if {$stage in {outside reset}} {
    continue
  }
  if {$stage in {none ambiguous}} {
    puts "FANOUT FAIL: register $name has no band class ($stage)"
    exit 1
  }
  dict incr classes [expr {$stage in {shadow status} ? $stage : "stage"}]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [end_loads [$iterm getNet] 0] loads repeaters
    incr counted
    if {!$repeaters} {
      incr direct
    }
    if {$loads > $worst} {
      set worst $loads
      set worst_name $name
      set worst_repeaters $repeaters
    }
    if {$loads > $limit} {
      lappend over [list $loads $name $repeaters]
    }
  }
}

if {$counted == 0} {
  puts "FANOUT FAIL: no datapath register found"
  exit 1
}
foreach class {stage shadow status} {
  set count($class) [expr {[dict exists $classes $class] ? [dict get $classes $class] : 0}]
}
puts [format "%s: %d datapath registers (%d in stages, %d shadows, %d status), %d outputs, %d without repeaters" \
  [file tail $odb] [expr {$count(stage) + $count(shadow) + $count(status)}] $count(stage) $count(shadow) \
  $count(status) $counted $direct]
foreach entry [lrange [lsort -integer -decreasing -index 0 $over] 0 29] {
  lassign $entry loads name repeaters
  puts [format "  over %d: %4d  %s (%d repeaters)" $limit $loads $name $repeaters]
}
set largest [format "largest fanout %d loads (%s, through %d repeaters)" $worst $worst_name $worst_repeaters]
if {[llength $over]} {
  puts "FANOUT FAIL: [llength $over] datapath register outputs drive more than $limit loads, $largest"
  exit 1
}
puts "FANOUT PASS: $largest, limit $limit"
