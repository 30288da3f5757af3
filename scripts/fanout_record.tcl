# ======================================================================
# fanout_record.tcl : loads driven by each datapath register
# ======================================================================
# usage: PLACED_ODB=... [RECORD_ODB=...] [FANOUT_LIMIT=24] openroad -no_init -exit scripts/fanout_record.tcl
# Datapath registers are the stage-named ones (unit prefix, then sN).
# RECORD_ODB, where given, names a later database than the placed one.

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

# register outputs
set counted 0
set worst 0
set worst_name ""
set over {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} {
    continue
  }
  set name [$inst getName]
  if {![regexp {(^|\.)[a-z]+_s[0-9]+_} $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    incr counted
    if {$loads > $worst} {
      set worst $loads
      set worst_name $name
    }
    if {$loads > $limit} {
      lappend over "$loads $name"
    }
  }
}

if {$counted == 0} {
  puts "FANOUT FAIL: no stage-named register found"
  exit 1
}
puts [format "datapath register outputs %d, largest fanout %d (%s)" $counted $worst $worst_name]
foreach entry [lsort -integer -decreasing -index 0 $over] {
  puts "  over $limit: $entry"
}
if {[llength $over]} {
  puts "FANOUT FAIL: [llength $over] datapath registers drive more than $limit loads"
  exit 1
}
puts "FANOUT PASS: no datapath register drives more than $limit loads"
