# ======================================================================
# scan_trace.tcl : scan chains as wired in a database
# ======================================================================

proc stop {message} {
  puts "SCAN TRACE FAIL: $message"
  exit 1
}

if {[info exists ::env(RECORD_ODB)] && $::env(RECORD_ODB) ne ""} {
  set odb $::env(RECORD_ODB)
} elseif {[info exists ::env(RESULTS_DIR)]} {
  set odb $::env(RESULTS_DIR)/6_final.odb
} else {
  stop "neither RECORD_ODB nor RESULTS_DIR is set"
}
foreach name {SCAN_TRACE_OUT TAC_SCAN_CHAINS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
if {![file readable $odb]} {
  stop "cannot read $odb"
}
read_db $odb
set block [ord::get_db_block]
set chain_count $::env(TAC_SCAN_CHAINS)

# ----------------------------------------------------------------------
# Netlist walks
# ----------------------------------------------------------------------

# Clock port behind a clock pin, through gates, buffers and inverters
proc clock_port {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        dict set inputs [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    if {[dict exists $inputs CLK]} {
      set net [dict get $inputs CLK]
    } elseif {[dict size $inputs] == 1} {
      set net [lindex [dict values $inputs] 0]
    } else {
      return ""
    }
  }
  return ""
}

# Scan inputs and the chain's scan_out reached from a net, through the
# buffers and inverters that repair and hold fixing put on a link. A
# link must reach exactly one of them, so a fork stops the trace.
proc link_ends {net index} {
  set ends     {}
  set frontier [list $net]
  for {set level 0} {$level < 8 && [llength $frontier]} {incr level} {
    set further {}
    foreach net $frontier {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$index\]"} {
          lappend ends END
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend ends $inst
        } elseif {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend further [$output getNet]
            }
          }
        }
      }
    }
    set frontier $further
  }
  return $ends
}

# ----------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------

set lines [list "chain\tposition\tclock\tinstance"]
set seen  {}
set total 0
for {set index 0} {$index < $chain_count} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    stop "no net on scan_in\[$index\]"
  }
  set net      [$port getNet]
  set position 0
  set clocks   {}
  while 1 {
    set ends [link_ends $net $index]
    if {[llength $ends] != 1} {
      set after [expr {$position ? "flop $position" : "scan_in"}]
      stop "chain $index reaches [llength $ends] scan inputs or outputs after $after"
    }
    set next [lindex $ends 0]
    if {$next eq "END"} {
      break
    }
    set name [$next getName]
    if {[dict exists $seen $name]} {
      stop "chain $index comes back to $name, first seen on chain [dict get $seen $name]"
    }
    dict set seen $name $index
    set clock_pin [$next findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      stop "$name on chain $index has no clock net"
    }
    set clock [clock_port [$clock_pin getNet]]
    if {$clock eq ""} {
      stop "$name on chain $index has no traceable clock"
    }
    dict incr clocks $clock
    lappend lines "$index\t$position\t$clock\t$name"
    set output [$next findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      stop "$name on chain $index drives no QN net"
    }
    set net [$output getNet]
    incr position
  }
  if {!$position} {
    stop "chain $index holds no flop"
  }
  incr total $position
  set clock_text {}
  dict for {clock count} $clocks {
    lappend clock_text "$count on $clock"
  }
  puts [format "chain %2d: %4d flops, %s" $index $position [join $clock_text {, }]]
}

set channel [open $::env(SCAN_TRACE_OUT) w]
puts $channel [join $lines \n]
close $channel
puts "[file tail $odb]: $total flops on $chain_count chains, written to $::env(SCAN_TRACE_OUT)"

# ----------------------------------------------------------------------
# Flow record
# ----------------------------------------------------------------------

# The flow records the order after the tree beside the database, and
# the placement order where no tree was built. Where either is present
# it must equal the trace, so that a stale record cannot stand for the
# chains of a later database.
set record ""
foreach name {scan_chains_cts.tsv scan_chains.tsv} {
  set file [file join [file dirname $odb] $name]
  if {[file readable $file]} {
    set record $file
    break
  }
}
if {$record eq ""} {
  puts "SCAN TRACE PASS: $total flops on $chain_count chains, no flow record beside [file tail $odb]"
  exit 0
}
set channel [open $record]
set recorded [split [string trimright [read $channel] \n] \n]
close $channel
if {$recorded ne $lines} {
  set line 0
  while {[lindex $recorded $line] eq [lindex $lines $line]} {
    incr line
  }
  stop "[file tail $record] differs from the trace at line [expr {$line + 1}]: record '[lindex $recorded $line]', traced '[lindex $lines $line]'"
}
puts "SCAN TRACE PASS: $total flops on $chain_count chains, equal to [file tail $record]"
