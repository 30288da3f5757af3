# ======================================================================
# handoff_timing.tcl : clock arrivals and port slack for one corner
# ======================================================================

foreach name {HANDOFF_ODB HANDOFF_SPEF HANDOFF_LIBS HANDOFF_SDC HANDOFF_ROOT HANDOFF_PORT_SLACK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "handoff: $name is not set"
    exit 1
  }
}
foreach file [concat $::env(HANDOFF_LIBS) $::env(HANDOFF_ODB) $::env(HANDOFF_SPEF)] {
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

# The port budgets follow the mean arrival, so the parasitics are read
# before the SDC and again after its loads are set.
read_parasitics $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
set here [pwd]
cd $::env(HANDOFF_ROOT)
source $::env(HANDOFF_SDC)
cd $here
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
read_parasitics $::env(HANDOFF_SPEF)

# ----------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------

if {[info exists ::env(HANDOFF_ARRIVALS)] && $::env(HANDOFF_ARRIVALS) ne ""} {
  set channel [open $::env(HANDOFF_ARRIVALS) w]
  foreach clock {clk csr_clk} {
    set arrival [mean_clock_arrival $clock]
    if {$arrival <= 0} {
      puts "handoff: no propagated arrival on $clock"
      exit 1
    }
    puts $channel [format "%-8s %.3f" $clock $arrival]
    puts [format "arrival %-8s %8.3f ps" $clock $arrival]
  }
  close $channel
}

# ----------------------------------------------------------------------
# Port slack
# ----------------------------------------------------------------------

proc worst_slack {side args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side {*}$args] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    puts "handoff: no $side path [join $args]"
    exit 1
  }
  return [format %.2f $worst]
}

set channel [open $::env(HANDOFF_PORT_SLACK) w]
foreach {label ports} [list inputs [list -from [all_inputs -no_clocks]] outputs [list -to [all_outputs]]] {
  foreach {side check} {max setup min hold} {
    set slack [worst_slack $side {*}$ports]
    puts $channel "$label $check $slack"
    puts "worst $check slack at the $label $slack ps"
  }
}
close $channel
