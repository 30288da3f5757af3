# ======================================================================
# clock_record.tcl : insertion delay and skew of clk and csr_clk
# ======================================================================

set failures {}
proc fail {message} {
  lappend ::failures $message
}
proc stop {message} {
  puts "CLOCK FAIL: $message"
  exit 1
}

if {[info exists ::env(RECORD_ODB)] && $::env(RECORD_ODB) ne ""} {
  set odb $::env(RECORD_ODB)
} elseif {[info exists ::env(RESULTS_DIR)]} {
  set odb $::env(RESULTS_DIR)/6_final.odb
} else {
  stop "neither RECORD_ODB nor RESULTS_DIR is set"
}
foreach name {SLOW_LIB_FILES FAST_LIB_FILES TAC_SDC_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach file [list $odb $::env(TAC_SDC_FILE) {*}$::env(SLOW_LIB_FILES) {*}$::env(FAST_LIB_FILES)] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}

# ----------------------------------------------------------------------
# Design at both corners
# ----------------------------------------------------------------------

# The FF and SS views of a few XOR and half-adder cells differ in their
# arcs, and the SRAM view serves both corners. The warnings are silenced.
suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1212

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Tree structure
# ----------------------------------------------------------------------

# A port that still feeds registers straight is taken as no tree at all.
set built 1
foreach clock {clk csr_clk} {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    stop "no net on the $clock port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT" && ![regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set built 0
    }
  }
}
if {!$built} {
  stop "[file tail $odb] holds no clock tree (a clock port drives sinks directly)"
}

# Walks a clock from its port through buffers, inverters and clock gates.
# Any other load ends the walk, so that data paths are never followed.
proc clock_tree {block port} {
  set tree      {}
  set registers {}
  set macros    {}
  set queue     [list [[$block findBTerm $port] getNet]]
  set seen      {}
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      set pin    [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        lappend macros [$inst getName]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]] ||
                ([string match ICG* [$master getName]] && $pin eq "CLK")} {
        lappend tree [$inst getName]
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[$master isSequential] && $pin eq "CLK"} {
        lappend registers [$inst getName]
      }
    }
  }
  return [list $tree $registers $macros]
}

foreach clock {clk csr_clk} {
  dict set trees $clock [clock_tree $block $clock]
}

set clk_tree [lindex [dict get $trees clk] 0]
set csr_tree [lindex [dict get $trees csr_clk] 0]
set shared 0
foreach name $csr_tree {
  if {$name in $clk_tree} {
    incr shared
  }
}
if {$shared} {
  fail "$shared cells lie on both the clk and the csr_clk tree"
}

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getName]
  }
}
foreach name $srams {
  if {$name ni [lindex [dict get $trees clk] 2]} {
    fail "SRAM $name is not clocked from the clk tree"
  }
  if {$name in [lindex [dict get $trees csr_clk] 2]} {
    fail "SRAM $name is clocked from the csr_clk tree"
  }
}

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

proc spef_for {corner odb} {
  set name SPEF_[string toupper $corner]
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    if {![file readable $::env($name)]} {
      stop "cannot read $::env($name)"
    }
    return $::env($name)
  }
  set beside [file rootname $odb].spef
  if {[file readable $beside]} {
    return $beside
  }
  return ""
}

# Files written by other tools may use another hierarchy divider, which
# is taken from the header and set back afterwards. A SPEF of another
# netlist reads with warnings only, so any warning fails the record.
proc read_corner_spef {corner file} {
  set channel [open $file]
  set divider /
  while {[gets $channel line] >= 0 && ![regexp {^\*(NAME_MAP|PORTS|D_NET)} $line]} {
    regexp {^\*DIVIDER\s+(\S)} $line -> divider
  }
  close $channel
  sta::set_path_divider $divider
  utl::redirectStringBegin
  read_spef -corner $corner $file
  set messages [utl::redirectStringEnd]
  sta::set_path_divider /
  set warnings [regexp -all -line {^\[WARNING} $messages]
  if {$warnings} {
    regexp -line {^\[WARNING.*$} $messages first
    stop "$warnings warnings reading [file tail $file], first: $first"
  }
}

set spefs {}
foreach corner {slow fast} {
  dict set spefs $corner [spef_for $corner $odb]
}
set spef_count [llength [lsearch -all -not -exact [dict values $spefs] ""]]
if {$spef_count == 1} {
  stop "SPEF given for one corner only ([dict get $spefs slow][dict get $spefs fast])"
}

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
# Clock wires are estimated at M5, as when the tree was built.
set_wire_rc -clock -layer M5

proc load_parasitics {} {
  if {$::spef_count} {
    foreach corner {slow fast} {
      read_corner_spef $corner [dict get $::spefs $corner]
    }
    return "SPEF [lsort -unique [lmap file [dict values $::spefs] {file tail $file}]]"
  }
  if {[grt::have_routes]} {
    estimate_parasitics -global_routing
    return "global-route estimate"
  }
  estimate_parasitics -placement
  return "placement estimate"
}

# Port delays count from the mean register arrival, so the parasitics
# come before the SDC and are read again after its loads.
load_parasitics
set ::clock_tree_built 1
read_sdc $::env(TAC_SDC_FILE)
set_propagated_clock [all_clocks]
set source [load_parasitics]

# ----------------------------------------------------------------------
# Latencies
# ----------------------------------------------------------------------

# Latency of one edge at a pin, per corner and clock, midway between the
# early and the late arrival, in ps.
proc pin_latency {pin edge} {
  set vertex [lindex [$pin vertices] 0]
  set times  {}
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> corner clock mark]} {
        continue
      }
      set origin [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
      dict lappend times "$corner $clock" [expr {([$path arrival] - $origin) * 1e12}]
    }
    $paths finish
  }
  set found {}
  dict for {key values} $times {
    dict set found {*}$key [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
  }
  return $found
}

sta::worst_slack_cmd max
sta::worst_slack_cmd min

# {{corner clock kind} {ps ...}} with kind "registers" or "SRAMs"
set latencies {}
set unclocked 0
foreach edge {rise fall} {
  foreach pin [all_registers -edge_triggered -clock_pins -${edge}_clock [all_clocks]] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    set found [pin_latency $pin $edge]
    if {![dict size $found]} {
      incr unclocked
    }
    dict for {corner clocks} $found {
      dict for {clock time} $clocks {
        dict lappend latencies [list $corner $clock registers] $time
      }
    }
  }
}
foreach name $srams {
  set pin [get_pins -quiet $name/clk]
  if {![llength $pin]} {
    fail "SRAM $name has no clk pin"
    continue
  }
  set found [pin_latency $pin rise]
  if {![dict size $found]} {
    fail "no clock arrives at $name/clk"
  }
  dict for {corner clocks} $found {
    dict for {clock time} $clocks {
      dict lappend latencies [list $corner $clock SRAMs] $time
    }
  }
}
if {$unclocked} {
  fail "$unclocked register clock pins see no propagated clock"
}

# report_clock_skew of this OpenSTA fails when given -clocks, so every
# clock is reported and the clock's own section is picked out.
proc skew_figure {clock corner side} {
  sta::redirect_string_begin
  report_clock_skew -$side -scenes $corner -digits 1
  set text [sta::redirect_string_end]
  set section ""
  foreach line [split $text \n] {
    regexp {^Clock (\S+)} $line -> section
    if {$section eq $clock && [regexp "^\\s*(-?\[0-9.\]+) $side skew" $line -> value]} {
      return $value
    }
  }
  fail "report_clock_skew gave no $side skew for $clock at $corner"
  return n/a
}

# ----------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------

puts "[file tail $odb], $source, propagated clocks"
puts [format "clk tree %d cells and %d registers, csr_clk tree %d cells and %d registers, %d shared, %d of %d SRAMs on clk" \
        [llength $clk_tree] [llength [lindex [dict get $trees clk] 1]] \
        [llength $csr_tree] [llength [lindex [dict get $trees csr_clk] 1]] \
        $shared [llength [lindex [dict get $trees clk] 2]] [llength $srams]]
puts ""
puts [format "%-8s %-6s %-9s %6s %9s %9s %9s %9s %9s %9s" \
        clock corner sinks count "min (ps)" "mean (ps)" "max (ps)" "spread" "setup" "hold"]

set means {}
foreach corner {slow fast} {
  foreach clock {clk csr_clk} {
    foreach kind {registers SRAMs} {
      set key [list $corner $clock $kind]
      if {![dict exists $latencies $key]} {
        if {$kind eq "registers" || $clock eq "clk"} {
          fail "no $kind of $clock timed at $corner"
        }
        continue
      }
      set values [dict get $latencies $key]
      set low    [tcl::mathfunc::min {*}$values]
      set high   [tcl::mathfunc::max {*}$values]
      set mean   [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      if {$kind eq "registers"} {
        dict set means $corner $clock $mean
        set setup [skew_figure $clock $corner setup]
        set hold  [skew_figure $clock $corner hold]
      } else {
        set setup ""
        set hold  ""
      }
      puts [format "%-8s %-6s %-9s %6d %9.1f %9.1f %9.1f %9.1f %9s %9s" \
              $clock $corner $kind [llength $values] $low $mean $high [expr {$high - $low}] $setup $hold]
    }
  }
}

# The 20 ps of the integration notes bind the two clock pins at the block
# boundary and are carried as inter-clock uncertainty. The mismatch of
# the two trees inside the block is timed on the propagated clocks, so it
# is recorded against that figure but judged only under a given limit.
puts ""
set match_limit ""
if {[info exists ::env(CLOCK_MATCH_LIMIT)] && $::env(CLOCK_MATCH_LIMIT) ne ""} {
  set match_limit $::env(CLOCK_MATCH_LIMIT)
}
foreach corner {slow fast} {
  if {![dict exists $means $corner clk] || ![dict exists $means $corner csr_clk]} {
    continue
  }
  set offset [expr {[dict get $means $corner csr_clk] - [dict get $means $corner clk]}]
  puts [format "mean insertion of csr_clk against clk at %-4s %+7.1f ps (pin skew allowed to the SoC 20 ps)" $corner $offset]
  if {$match_limit ne "" && abs($offset) > $match_limit} {
    fail [format "csr_clk is %+.1f ps from clk at %s, limit %s ps" $offset $corner $match_limit]
  }
}

foreach failure $failures {
  puts "CLOCK FAIL: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "CLOCK PASS: both trees built and apart, every sink timed[expr {$match_limit ne "" ? ", csr_clk within $match_limit ps of clk" : ""}]"
