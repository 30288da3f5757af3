# ======================================================================
# cts_budgets.tcl : SRAM clocks, csr_clk insertion, port budgets, repair
# ======================================================================

set block [ord::get_db_block]
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ----------------------------------------------------------------------

# The nets of a clock tree that clock registers, found from the root net
# through the tree's buffers and inverters. Clock gates end the search,
# since an SRAM runs on the free clock.
proc ::tac_leaf_nets {root} {
    set leaves {}
    set queue [list $root]
    set seen {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
                }
            } elseif {[regexp {^(SDF|DFF)} $master]} {
                incr registers
            }
        }
        if {$registers > 0} { lappend leaves $net }
    }
    return $leaves
}

proc ::tac_driver_xy {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            set box [[$iterm getInst] getBBox]
            return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    error "cts_budgets: net [$net getName] has no driver"
}

proc ::tac_input_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} continue
        foreach input [[$iterm getInst] getITerms] {
            if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL"} { return [$input getNet] }
        }
    }
    error "cts_budgets: no buffer drives [$net getName]"
}

if {![info exists ::tac_sram_clock_pins] || [llength $::tac_sram_clock_pins] != 8} {
    error "cts_budgets: the SRAM clock pins were not recorded before the tree (cts_prepare.tcl)"
}

# Each SRAM gets a clock buffer of its own beside its pin, fed from the
# net one level above the nearest register leaf. Hung on the leaf itself,
# the SRAM pin and the leaf's registers saw up to 187 ps of slew.
set sram_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set leaf_cache {}
set count 0
foreach entry $::tac_sram_clock_pins {
    lassign $entry inst_name root_name
    if {![dict exists $leaf_cache $root_name]} {
        set root [$block findNet $root_name]
        if {$root eq "NULL"} { error "cts_budgets: clock net $root_name is gone" }
        dict set leaf_cache $root_name [::tac_leaf_nets $root]
    }
    set leaves [dict get $leaf_cache $root_name]
    if {![llength $leaves]} { error "cts_budgets: no register leaf under $root_name" }
    set iterm [[$block findInst $inst_name] findITerm clk]
    lassign [$iterm getAvgXY] ok px py
    if {!$ok} { error "cts_budgets: $inst_name/clk has no location" }
    set best ""
    set best_distance 0
    foreach net $leaves {
        lassign [::tac_driver_xy $net] x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set feed [::tac_input_net $best]

    set buffer [odb::dbInst_create $block $sram_buffer sram_clk_buffer_$count]
    set clock_net [odb::dbNet_create $block sram_clk_net_$count]
    $clock_net setSigType CLOCK
    $buffer setLocation [expr {$px - 4000}] [expr {$py - 500}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $clock_net
    $iterm connect $clock_net
    puts [format "cts_budgets: %s/clk buffered from %s, above leaf %s %.1f um away" \
              $inst_name [$feed getName] [$best getName] [expr {$best_distance / 1000.0}]]
    incr count
}

# ----------------------------------------------------------------------
# csr_clk matched to the insertion delay of clk
# ----------------------------------------------------------------------

# The two clocks are synchronous, and the register interface loads the
# shadow registers on clk from csr_clk. The csr_clk tree is small, so
# buffers at its root bring its mean arrival up to that of clk at the
# slow corner.
set root_buffer BUFx4_ASAP7_75t_L
set csr_port [$block findBTerm csr_clk]
lassign [$csr_port getFirstPinLocation] ok port_x port_y
estimate_parasitics -placement
set clk_mean [mean_clock_arrival clk slow]
set csr_mean [mean_clock_arrival csr_clk slow]
puts [format "cts_budgets: mean arrival clk %.1f ps, csr_clk %.1f ps at the slow corner" $clk_mean $csr_mean]
set added 0
while {$csr_mean < $clk_mean - 10.0} {
    if {$added >= 40} { error "cts_budgets: 40 buffers did not bring csr_clk to clk" }
    set port_net [$csr_port getNet]
    insert_buffer -buffer_cell $root_buffer -net [$port_net getName] \
        -location [list [expr {$port_x / 1000.0}] [expr {$port_y / 1000.0 - 1.0}]] \
        -buffer_name csr_clk_delay_$added -net_name csr_clk_delay_net_$added
    incr added
    estimate_parasitics -placement
    set csr_mean [mean_clock_arrival csr_clk slow]
}
puts [format "cts_budgets: %d buffers at the csr_clk root, mean arrival now %.1f ps against %.1f ps" \
          $added $csr_mean $clk_mean]

# ----------------------------------------------------------------------
# Port budgets and repair
# ----------------------------------------------------------------------

# The port delays count from the mean clock arrival, which exists only
# once the tree is built, so the SDC is read again here.
source $::env(TAC_SDC_FILE)

detailed_placement
estimate_parasitics -placement
report_clock_latency -clocks {clk csr_clk}
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
