# ======================================================================
# check_floorplan.tcl : floorplan, pins, scan chains and layers
# ======================================================================

# Reads the floorplan (FLOORPLAN_ODB) and the placed design (PLACED_ODB)
# with the chain record of the flow (RESULTS_DIR/scan_chains.tsv).
set failures {}
proc fail {message} {
  lappend ::failures $message
}

set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(FLOORPLAN_ODB)
read_db $::env(PLACED_ODB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# ----------------------------------------------------------------------
# Starting utilization and outline
# ----------------------------------------------------------------------

# Cells, taps and macros over the core, with no fill or decap, counted on
# the floorplan after scan replacement and tap insertion.
set start_block [[$floorplan_db getChip] getBlock]
set start_core  [$start_block getCoreArea]
set used 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / (double([$start_core dx]) * [$start_core dy])}]

# The outline is fixed, so a netlist that grows can miss the planned
# utilization. Such a miss stands open while signoff/pending lists it
# under the key utilization, and fails otherwise.
set open_items {}
set utilization_listed 0
if {[catch {open signoff/pending} channel]} {
  fail "cannot read signoff/pending"
} else {
  while {[gets $channel line] >= 0} {
    if {[regexp {^utilization\s} $line]} {
      set utilization_listed 1
    }
  }
  close $channel
}
if {abs($utilization - $::env(TAC_UTILIZATION)) > 1.0} {
  set finding [format "starting utilization %.2f%%, planned %s%%" $utilization $::env(TAC_UTILIZATION)]
  if {$utilization_listed} {
    lappend open_items $finding
  } else {
    fail $finding
  }
} elseif {$utilization_listed} {
  fail "signoff/pending lists utilization, but it is met"
}

# The outline is fixed, so any other die or core fails.
foreach {name box setting} [list die $die $::env(TAC_DIE_AREA) core $core $::env(TAC_CORE_AREA)] {
  set have [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  set want {}
  foreach value $setting {
    lappend want [format %.3f $value]
  }
  if {[llength $want] != 4} {
    fail "no fixed $name outline in the settings ($setting)"
  } elseif {$have ne $want} {
    fail "$name is ($have) um, fixed at ($want)"
  }
}

set aspect [expr {double([$core dx]) / [$core dy]}]
if {abs($aspect - $::env(TAC_ASPECT)) > 0.01 || [$die dx] <= [$die dy]} {
  fail [format "core %s x %s um is not %s:1 and wider than tall" [um [$core dx]] [um [$core dy]] $::env(TAC_ASPECT)]
}

# ----------------------------------------------------------------------
# Macro groups
# ----------------------------------------------------------------------

set halo [expr {round(2.0 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {^u_(raw|out)_bank\\?\[([0-3])\\?\]} [$inst getName] -> group index]} {
    fail "macro [$inst getName] is in no group"
    continue
  }
  dict set macros $group $index $inst
  set box [$inst getHalo]
  if {$box eq "NULL" || [$box xMin] < $halo || [$box yMin] < $halo ||
      [$box xMax] < $halo || [$box yMax] < $halo} {
    fail "macro [$inst getName] lacks a 2 um halo"
  }
}

foreach group {raw out} {
  if {![dict exists $macros $group] || [dict size [dict get $macros $group]] != 4} {
    fail "the $group group does not hold four macros"
    continue
  }
  set left  {}
  set right {}
  set x_low  [$core xMax]
  set x_high [$core xMin]
  set y_low  [$core yMax]
  dict for {index inst} [dict get $macros $group] {
    set box    [$inst getBBox]
    set x_low  [expr {min($x_low, [$box xMin])}]
    set x_high [expr {max($x_high, [$box xMax])}]
    set y_low  [expr {min($y_low, [$box yMin])}]
  }
  set middle [expr {($x_low + $x_high) / 2}]

  # flush with the south edge and with its own side of the core
  if {$y_low != [$core yMin]} {
    fail "the $group group is not flush with the south core edge"
  }
  if {($group eq "raw" && $x_low != [$core xMin]) || ($group eq "out" && $x_high != [$core xMax])} {
    fail "the $group group is not flush with its corner of the core"
  }

  # pins facing the spine, which runs down the middle of the group
  dict for {index inst} [dict get $macros $group] {
    set box   [$inst getBBox]
    set pin_x 0.0
    set pins  0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin_x [expr {$pin_x + [[$iterm getBBox] xMin]}]
      incr pins
    }
    set pin_x  [expr {$pin_x / $pins}]
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    if {($pin_x - $centre) * ($middle - $centre) <= 0} {
      fail "macro [$inst getName] ([$inst getOrient]) does not face the spine"
    }
  }
  set spine [expr {$x_high - $x_low - 2 * [[[dict get $macros $group 0] getMaster] getWidth]}]
  if {abs($spine - 20.0 * $dbu) > 1.0 * $dbu} {
    fail "the $group spine is [um $spine] um wide"
  }
}

# The output group mirrors the raw group about the core's centre line.
if {[dict exists $macros raw] && [dict exists $macros out]} {
  dict for {index raw} [dict get $macros raw] {
    if {![dict exists $macros out $index]} {
      continue
    }
    set out [dict get $macros out $index]
    set west [expr {[[$raw getBBox] xMin] - [$core xMin]}]
    set east [expr {[$core xMax] - [[$out getBBox] xMax]}]
    if {$west != $east || [[$raw getBBox] yMin] != [[$out getBBox] yMin] ||
        [$raw getOrient] eq [$out getOrient]} {
      fail "macro [$out getName] is not the mirror image of [$raw getName]"
    }
  }
}

# Rows stop at the halos. Once the placement is legal (every cell on a
# row), no cell may enter a halo either. Global placement still overlaps
# macros, so its cells are left to the legalizer.
set keep_outs {}
dict for {group members} $macros {
  dict for {index inst} $members {
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                         [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
proc in_keep_out {box} {
  foreach zone $::keep_outs {
    lassign $zone x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      return 1
    }
  }
  return 0
}
set row_heights {}
foreach row [$block getRows] {
  dict set row_heights [[$row getBBox] yMin] 1
  if {[in_keep_out [$row getBBox]]} {
    fail "row [$row getName] enters a macro halo"
  }
}
set cells     0
set off_rows  0
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  incr cells
  if {![dict exists $row_heights [$box yMin]]} {
    incr off_rows
  } elseif {[in_keep_out $box]} {
    incr intruders
  }
}
if {$off_rows == 0 && $intruders} {
  fail "$intruders cells lie within a macro halo"
} elseif {$off_rows} {
  puts "note: $off_rows of $cells cells are not yet legalized, so only rows were held to the halos"
}

# ----------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box  [$bterm getBBox]
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } else {
    set side south
  }
  set wanted [expr {[string match cap_* $name] ? "west" : [string match det_* $name] ? "east" : "north"}]
  if {$side ne $wanted} {
    fail "pin $name is on the $side edge, not the $wanted"
  }
}

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

# Clock port behind a clock pin, through gates, buffers and inverters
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

# The chain as wired: from scan_in through each SI, QN to the next SI,
# and out at scan_out. Buffers and inverters that placement and repair
# put on a link are searched through, a few levels deep.
proc next_link {net index} {
  set frontier [list $net]
  for {set level 0} {$level < 8 && [llength $frontier]} {incr level} {
    set further {}
    foreach net $frontier {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$index\]"} {
          return END
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return $inst
        }
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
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
  return ""
}

proc traced_chain {block index} {
  set flops {}
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  while {$net ne "NULL" && [llength $flops] < 100000} {
    set next [next_link $net $index]
    if {$next eq "END"} {
      return $flops
    }
    if {$next eq ""} {
      break
    }
    lappend flops [$next getName]
    set net [[$next findITerm QN] getNet]
  }
  return [linsert $flops 0 BROKEN]
}

set record [open $::env(RESULTS_DIR)/scan_chains.tsv]
gets $record
set recorded {}
while {[gets $record line] >= 0} {
  lassign [split $line \t] chain position clock instance
  dict lappend recorded $chain $instance
}
close $record

set chain_count $::env(TAC_SCAN_CHAINS)
if {[dict size $recorded] != $chain_count} {
  fail "[dict size $recorded] chains recorded, $chain_count planned"
}
set flops_total 0
set longest 0
for {set index 0} {$index < $chain_count} {incr index} {
  set flops [traced_chain $block $index]
  if {[lindex $flops 0] eq "BROKEN"} {
    fail "chain $index is broken after [expr {[llength $flops] - 1}] flops"
    continue
  }
  if {![dict exists $recorded $index] || $flops ne [dict get $recorded $index]} {
    fail "chain $index differs from its record"
  }
  set clocks {}
  foreach name $flops {
    set inst [$block findInst $name]
    dict set clocks [clock_port [[$inst findITerm CLK] getNet]] 1
    if {[string match *sync_stage* $name]} {
      fail "chain $index holds the synchronizer stage $name"
    }
  }
  set wanted [expr {$index < $chain_count - $::env(TAC_CSR_SCAN_CHAINS) ? "clk" : "csr_clk"}]
  if {[dict keys $clocks] ne $wanted} {
    fail "chain $index shifts on [dict keys $clocks], where the SDC times it on $wanted"
  }
  incr flops_total [llength $flops]
  set longest [expr {max($longest, [llength $flops])}]
  puts [format "chain %2d: %4d flops on %s" $index [llength $flops] [dict keys $clocks]]
}

# Shift time follows the longest chain, which may exceed an even split by
# at most 10% where the clock domains do not divide evenly.
set even [expr {int(ceil(double($flops_total) / $chain_count))}]
if {$longest > 1.1 * $even} {
  fail "the longest chain holds $longest flops, an even split $even"
}
set unchained 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] &&
      [[$inst findITerm SI] getNet] eq "NULL"} {
    incr unchained
  }
}
if {$unchained} {
  fail "$unchained scan flops are in no chain"
}

# ----------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------

if {$::env(MIN_ROUTING_LAYER) ne "M2" || $::env(MAX_ROUTING_LAYER) ne "M7"} {
  fail "signals route on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not M2 to M7"
}
set signal_layers {M2 M3 M4 M5 M6 M7}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ne "M9"} {
          fail "supply pin [$bterm getName] on $layer"
        }
      } elseif {$layer ni $signal_layers} {
        fail "signal pin [$bterm getName] on $layer"
      }
    }
  }
}

# Rails on M1 and M2 and straps on M8 and M9. On M3 to M7 the supplies
# hold only the pads of via stacks, none longer than 1 um.
set long_pad [expr {round(1.0 * $dbu)}]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer in {M3 M4 M5 M6 M7} && max([$box getDX], [$box getDY]) > $long_pad} {
        fail "[$net getName] has a strap on $layer at [um [$box xMin]] [um [$box yMin]]"
        break
      }
      if {$layer ni {M1 M2 M3 M4 M5 M6 M7 M8 M9}} {
        fail "[$net getName] has a wire on $layer"
      }
    }
  }
}
foreach layer {M8 M9} {
  set found 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer && max([$box getDX], [$box getDY]) > $long_pad} {
          set found 1
        }
      }
    }
  }
  if {!$found} {
    fail "no supply straps on $layer"
  }
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

puts [format "starting utilization %.2f%%, core %s x %s um, %d scan flops, longest chain %d" \
        $utilization [um [$core dx]] [um [$core dy]] $flops_total $longest]
foreach item $open_items {
  puts "CHECK OPEN: $item, listed in signoff/pending"
}
foreach failure $failures {
  puts "CHECK FAIL: $failure"
}
if {[llength $failures]} {
  puts "CHECK FAILED: [llength $failures] findings"
  exit 1
}
puts "CHECK PASS: floorplan, pins, scan chains and layers"
