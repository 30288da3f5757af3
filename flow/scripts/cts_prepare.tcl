# ======================================================================
# cts_prepare.tcl : clock wires and SRAM clock pins before the tree
# ======================================================================

# The platform estimates clock wires at 51 ohm/um, while the tree is
# routed on M4 and above. M5's resistance (19 ohm/um) sizes the tree for
# the wires that it will have.
set_wire_rc -clock -layer M5

# The tree builder puts the SRAMs on a macro tree of their own, clocked
# well before the registers. Their clock pins leave the clock net here
# and hang on the register tree once it is built (cts_budgets.tcl).
set ::tac_sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL"} { error "cts_prepare: [$inst getName] has no clk pin" }
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "cts_prepare: [$inst getName]/clk is unconnected" }
    lappend ::tac_sram_clock_pins [list [$inst getName] [$net getName]]
    $iterm disconnect
}
puts "cts_prepare: [llength $::tac_sram_clock_pins] SRAM clock pins taken off the clock net"
if {[llength $::tac_sram_clock_pins] != 8} {
    error "cts_prepare: expected 8 SRAM clock pins, found [llength $::tac_sram_clock_pins]"
}
