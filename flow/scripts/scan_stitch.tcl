# ======================================================================
# scan_stitch.tcl : scan chains stitched by placement
# ======================================================================

set block       [ord::get_db_block]
set chain_count $::env(TAC_SCAN_CHAINS)

# ----------------------------------------------------------------------
# Clock domain of each scan flop
# ----------------------------------------------------------------------

# Walks a clock net back through clock gates, buffers and inverters to
# the clock port that feeds it.
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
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

set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    utl::error FLW 921 "Scan flop [$inst getName] has no clock port"
  }
  dict lappend domains $clock $inst
}

# ----------------------------------------------------------------------
# Chains per domain
# ----------------------------------------------------------------------

# The SDC times the last TAC_CSR_SCAN_CHAINS ports on csr_clk and the
# others on clk, so the chains are numbered that way.
set csr_chains $::env(TAC_CSR_SCAN_CHAINS)
set chains_of  [dict create clk [expr {$chain_count - $csr_chains}] csr_clk $csr_chains]
foreach clock [dict keys $domains] {
  if {![dict exists $chains_of $clock]} {
    utl::error FLW 922 "Scan flops on $clock, which has no chains"
  }
}

# ----------------------------------------------------------------------
# Order by placement
# ----------------------------------------------------------------------

# A domain is cut into strips of equal count from west to east. Each
# chain runs down the west half of its strip and back up the east half,
# so that both of its ends lie near the north edge with the scan pins.
proc by_x {a b} { expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]} }
proc by_y {a b} { expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]} }

set chains {}
foreach clock {clk csr_clk} {
  set flops [lsort -command by_x [dict get $domains $clock]]
  set count [dict get $chains_of $clock]
  set total [llength $flops]
  for {set strip 0} {$strip < $count} {incr strip} {
    set first  [expr {($strip * $total) / $count}]
    set last   [expr {(($strip + 1) * $total) / $count - 1}]
    set member [lrange $flops $first $last]
    set half   [expr {[llength $member] / 2}]
    set down   [lreverse [lsort -command by_y [lrange $member 0 [expr {$half - 1}]]]]
    set up     [lsort -command by_y [lrange $member $half end]]
    lappend chains [list $clock [concat $down $up]]
  }
}

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------

# SDFH has only QN, so every stage inverts what it shifts. The tie cells
# that drove scan_out in the RTL are removed.
proc output_net {block flop name} {
  set iterm [$flop findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $block $name]
  }
  return [$iterm getNet]
}

set record [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $record "chain\tposition\tclock\tinstance"

set index 0
foreach chain $chains {
  lassign $chain clock flops

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  if {[$scan_in getNet] eq "NULL"} {
    $scan_in connect [odb::dbNet_create $block "scan_in\[$index\]"]
  }
  set previous [$scan_in getNet]

  set position 0
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [output_net $block $flop "scan_link_${index}_$position"]
    puts $record "$index\t$position\t$clock\t[$flop getName]"
    incr position
  }

  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tied     [$scan_out getNet]
  $scan_out disconnect
  if {$tied ne "NULL"} {
    set ties {}
    foreach iterm [$tied getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      }
    }
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  $scan_out connect $previous

  puts [format "Scan chain %2d: %4d flops on %s" $index [llength $flops] $clock]
  incr index
}
close $record
