# ======================================================================
# eco_apply.tcl : ECO moves onto the routed database
# ======================================================================

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "eco_apply: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc stop {message} {
  puts "eco_apply: STOP $message"
  exit 1
}

set input_odb  [setting TAC_ECO_INPUT]
set swap_list  [setting TAC_ECO_SWAPS]
set output_odb [setting TAC_ECO_OUTPUT]
foreach file [list $input_odb $swap_list] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}

read_db $input_odb
set db    [ord::get_db]
set block [ord::get_db_block]

# Each line names an instance, its master on the routed database and
# its new master, which must keep the footprint.
set channel [open $swap_list]
set count 0
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 3} {
    stop "unparsed line in [file tail $swap_list]: $line"
  }
  lassign $fields name from to
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    stop "instance $name is not in [file tail $input_odb]"
  }
  if {[[$inst getMaster] getName] ne $from} {
    stop "$name is [[$inst getMaster] getName], not $from"
  }
  set master [$db findMaster $to]
  if {$master eq "NULL"} {
    stop "no master $to"
  }
  if {[$master getWidth] != [[$inst getMaster] getWidth] || [$master getHeight] != [[$inst getMaster] getHeight]} {
    stop "$to does not keep the footprint of $from"
  }
  if {![$inst swapMaster $master]} {
    stop "cannot swap $name to $to"
  }
  incr count
}
close $channel

write_db $output_odb
puts "eco_apply: $count moves on [file tail $input_odb], [file tail $output_odb] written"
