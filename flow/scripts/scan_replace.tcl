# ======================================================================
# scan_replace.tcl : plain flip-flops become scan flip-flops
# ======================================================================

# SDFH has two more pins than DFFHQN, so swapMaster refuses it. Each flop
# is rebuilt under its own name with its nets, and SE joins scan_en. SI
# stays open until the chains are stitched after placement. The reset
# synchronizer stages are DFFASRHQN, which has no scan twin, so they stay
# out of every chain.
set block       [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set replaced    0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regsub {^DFFHQN(x[0-9]_ASAP7_75t_)} $master_name {SDFH\1} scan_name]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    utl::error FLW 901 "No scan twin $scan_name for [$inst getName]"
  }

  set name  [$inst getName]
  set nets  {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr replaced
}

puts "Scan replacement: $replaced flip-flops"
