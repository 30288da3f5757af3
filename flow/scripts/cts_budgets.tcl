# ======================================================================
# cts_budgets.tcl : SRAM clocks, scan relink, csr_clk, budgets, repair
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

# Each SRAM gets a clock buffer of its own beside its pin, fed from a
# net TAC_SRAM_CLOCK_LEVELS above the nearest register leaf. Hung on the
# leaf itself, the SRAM pin and the leaf's registers saw up to 187 ps of
# slew. Fed from one level above, the SRAM clock came 16 to 26 ps after
# the registers that write it (FF, release-1.1 at global route), and its
# 50 ps hold took 811 of the 1,702 hold buffers. Two levels above, it
# comes one buffer stage earlier.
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
    for {set level 1} {$level < $::env(TAC_SRAM_CLOCK_LEVELS)} {incr level} {
        set feed [::tac_input_net $feed]
    }

    set buffer [odb::dbInst_create $block $sram_buffer sram_clk_buffer_$count]
    set clock_net [odb::dbNet_create $block sram_clk_net_$count]
    $clock_net setSigType CLOCK
    $buffer setLocation [expr {$px - 4000}] [expr {$py - 500}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $clock_net
    $iterm connect $clock_net
    puts [format "cts_budgets: %s/clk buffered from %s, %d levels above leaf %s %.1f um away" \
              $inst_name [$feed getName] $::env(TAC_SRAM_CLOCK_LEVELS) [$best getName] [expr {$best_distance / 1000.0}]]
    incr count
}

# ----------------------------------------------------------------------
# Erasure error leaves delayed
# ----------------------------------------------------------------------

# The erasure unit's error registers (er_s8) capture from the equalizer,
# whose leaves the tree put 25 ps after the erasure unit's in release-1.2
# (median, SS, placement estimate and extraction alike). Their clock pins
# are split off their leaves behind delay buffers until their median
# arrival is TAC_ERASURE_CLOCK_DELAY later than the tree gave. The next
# stage, er_s9, launches from them and gives up the same amount.
uplevel #0 [list source [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] scripts band_stages.tcl]]

proc ::tac_latency {pin} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) \S+ clk \^ \(clock prop\)} [$path tag] -> scene] && [string match *slow* $scene]} {
                lappend times [expr {[$path arrival] * 1e12}]
            }
        }
        $paths finish
    }
    if {![llength $times]} { error "cts_budgets: no slow clk arrival at [get_full_name $pin]" }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

proc ::tac_median {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    expr {$count % 2 ? [lindex $sorted [expr {$count / 2}]] : ([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}
}

proc ::tac_error_median {pins} {
    sta::worst_slack_cmd max
    ::tac_median [lmap pin $pins { ::tac_latency $pin }]
}

# Registers are matched by their STA names, because the database
# escapes the brackets that the stage map reads.
proc ::tac_error_clock_pins {} {
    set pins {}
    foreach register [all_registers -edge_triggered] {
        if {[lindex [band_stage_of [get_full_name $register]] 0] eq "er_s8"} {
            lappend pins {*}[get_pins -of_objects $register -filter "is_clock == 1"]
        }
    }
    return $pins
}

# Splits the clock pins off their leaves behind delay buffers, a level at
# a time, until their median arrival is $delay later than the tree gave.
# A level is added while the median falls short of the target by more
# than half of what the last level gave.
proc ::tac_delay_clock {label pins delay} {
    set delay_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
    estimate_parasitics -placement
    set tree_median [::tac_error_median $pins]
    set target [expr {$tree_median + $delay}]
    set level 0
    set median $tree_median
    set tolerance 2.0
    while {$median < $target - $tolerance} {
        if {$level >= 8} { error "cts_budgets: eight delay levels did not bring $label to $target ps" }
        set groups {}
        foreach pin $pins {
            dict lappend groups [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
        }
        set index 0
        dict for {net group} $groups {
            set sum_x 0
            set sum_y 0
            foreach pin $group {
                lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
                incr sum_x $x
                incr sum_y $y
            }
            set count [llength $group]
            insert_buffer -buffer_cell [$delay_buffer getName] -net $net -load_pins $group \
                -location [list [expr {$sum_x / $count / 1000.0}] [expr {$sum_y / $count / 1000.0}]] \
                -buffer_name ${label}_clk_delay_${level}_$index -net_name ${label}_clk_net_${level}_$index
            incr index
        }
        incr level
        estimate_parasitics -placement
        set previous $median
        set median [::tac_error_median $pins]
        set tolerance [expr {max(2.0, ($median - $previous) / 2.0)}]
        puts [format "cts_budgets: %s clock level %d on %d leaves, median arrival %.1f ps (tree %.1f, target %.1f)" \
                  $label $level $index $median $tree_median $target]
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[string match ${label}_clk_net_* [$net getName]]} { $net setSigType CLOCK }
    }
}

set error_pins [::tac_error_clock_pins]
if {![llength $error_pins]} { error "cts_budgets: no er_s8 register found" }
puts "cts_budgets: [llength $error_pins] er_s8 registers"
set_propagated_clock [all_clocks]
::tac_delay_clock er_s8 $error_pins $::env(TAC_ERASURE_CLOCK_DELAY)

# ----------------------------------------------------------------------
# Lane point copies delayed
# ----------------------------------------------------------------------

# Once the point and its tags reach the lanes from copies placed beside
# them, lane_s0 holds only a copy and a compare and sat 310 ps above
# zero slack on a trial tree, far over the band. The copies' clock is
# delayed by TAC_BROADCAST_CLOCK_DELAY, which lane_s0 gives up and their
# own inputs in rs_s12 gain. Their fanout clones are delayed with them.
# Synthesis merges the copy of the last tag with the sequencer's, so
# that one keeps the tree's clock.
set broadcast_pins {}
foreach register [all_registers -edge_triggered] {
    if {[regexp {^u_residual[.](rs_s12_lane_|lane_pt_)} [get_full_name $register]]} {
        lappend broadcast_pins {*}[get_pins -of_objects $register -filter "is_clock == 1"]
    }
}
if {![llength $broadcast_pins]} {
    error "cts_budgets: no lane point copy found"
}
puts "cts_budgets: [llength $broadcast_pins] lane point copies"
::tac_delay_clock rs_s12_lane $broadcast_pins $::env(TAC_BROADCAST_CLOCK_DELAY)

# ----------------------------------------------------------------------
# Scan chains dealt out by clock leaf
# ----------------------------------------------------------------------

# Chains stitched by placement alone changed leaf, and often clock tree,
# at 3,690 of their 8,714 links in run final-1, and hold repair made up
# the skew there with up to six buffers a link. Now that the leaves
# exist, the flops of each clock are dealt out to its chains leaf by leaf
# in strips from west to east, so that a link crosses leaves only where
# its chain moves on to the next leaf. Each chain keeps its length and
# its end flops, and with them its scan ports.
proc ::tac_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::tac_by_x {a b} { expr {[lindex [::tac_centre $a] 0] - [lindex [::tac_centre $b] 0]} }

# The flops of one leaf from the one nearest to the last flop placed,
# each time on to the nearest that is left.
proc ::tac_walk {from flops} {
    set path {}
    lassign [::tac_centre $from] x y
    while {[llength $flops]} {
        set best 0
        set best_distance -1
        set index 0
        foreach inst $flops {
            lassign [::tac_centre $inst] fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set inst [lindex $flops $best]
        set flops [lreplace $flops $best $best]
        lappend path $inst
        lassign [::tac_centre $inst] x y
    }
    return $path
}

# Leaf groups of a list of flops, each as {leaf x y members}, with the
# mean location of the members.
proc ::tac_leaf_groups {flops} {
    set members {}
    foreach inst $flops {
        dict lappend members [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set groups {}
    dict for {leaf list} $members {
        set sum_x 0
        set sum_y 0
        foreach inst $list {
            lassign [::tac_centre $inst] x y
            incr sum_x $x
            incr sum_y $y
        }
        lappend groups [list $leaf [expr {$sum_x / [llength $list]}] [expr {$sum_y / [llength $list]}] $list]
    }
    return $groups
}

set record [open $::env(RESULTS_DIR)/scan_chains.tsv]
gets $record
set chain_flops {}
set chain_clock {}
while {[gets $record line] >= 0} {
    lassign [split $line \t] chain position clock name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "cts_budgets: scan flop $name of chain $chain is gone" }
    dict lappend chain_flops $chain $inst
    dict set chain_clock $chain $clock
}
close $record

foreach clock {clk csr_clk} {
    set chains [lsort -integer [dict keys [dict filter $chain_clock value $clock]]]
    set pool {}
    foreach chain $chains {
        lappend pool {*}[lrange [dict get $chain_flops $chain] 1 end-1]
    }
    set dealt {}
    foreach group [lsort -integer -index 1 [::tac_leaf_groups $pool]] {
        lappend dealt {*}[lsort -command ::tac_by_x [lindex $group 3]]
    }

    # Within a chain the leaves west of the middle are visited going
    # south and the others going north, so that both ends stay by the
    # scan pins on the north edge.
    set first 0
    foreach chain $chains {
        set flops  [dict get $chain_flops $chain]
        set count  [expr {[llength $flops] - 2}]
        set groups [lsort -integer -index 1 [::tac_leaf_groups [lrange $dealt $first [expr {$first + $count - 1}]]]]
        incr first $count
        set half   [expr {[llength $groups] / 2}]
        set order  [list [lindex $flops 0]]
        foreach group [concat [lsort -integer -decreasing -index 2 [lrange $groups 0 [expr {$half - 1}]]] \
                              [lsort -integer -index 2 [lrange $groups $half end]]] {
            lappend order {*}[::tac_walk [lindex $order end] [lindex $group 3]]
        }
        lappend order [lindex $flops end]
        dict set chain_flops $chain $order
    }
}

# Relink every scan input to the QN net of its new predecessor. A buffer
# that placement put on an old link and that now drives nothing is
# removed.
set old_nets {}
dict for {chain flops} $chain_flops {
    foreach inst [lrange $flops 1 end] {
        set si [$inst findITerm SI]
        lappend old_nets [$si getNet]
        $si disconnect
    }
}
dict for {chain flops} $chain_flops {
    set previous [lindex $flops 0]
    foreach inst [lrange $flops 1 end] {
        [$inst findITerm SI] connect [[$previous findITerm QN] getNet]
        set previous $inst
    }
}
set removed 0
set destroyed {}
while {[llength $old_nets]} {
    set old_nets [lassign $old_nets net]
    if {[dict exists $destroyed $net] || [llength [$net getBTerms]]} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads || $driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    dict set destroyed $net 1
    lappend old_nets $input
    incr removed
}

# The placement record stays as it is, since the floorplan check traces
# the chains on the placed database against it. The order from here on
# is recorded beside it.
set record [open $::env(RESULTS_DIR)/scan_chains_cts.tsv w]
puts $record "chain\tposition\tclock\tinstance"
set links 0
set ::tac_leaf_links {}
foreach chain [lsort -integer [dict keys $chain_flops]] {
    set position 0
    set previous ""
    foreach inst [dict get $chain_flops $chain] {
        puts $record "$chain\t$position\t[dict get $chain_clock $chain]\t[$inst getName]"
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {$previous ne "" && $leaf ne $previous} {
            incr links
            lappend ::tac_leaf_links "[$inst getName]/SI"
        }
        set previous $leaf
        incr position
    }
}
close $record
puts "cts_budgets: scan chains relinked by leaf, $links links between leaves, $removed link buffers removed"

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

# Hold repair works to HOLD_SLACK_MARGIN everywhere. The SRAM inputs and
# the paths from clk to csr_clk read up to 23 ps worse at sign-off than
# at global route in run final-1, against 12 ps elsewhere, so they get
# the rest of their own margin as a minimum delay. The 4_cts.sdc written
# after this hook carries it on to the repair at global route.
set sram_inputs {}
foreach entry $::tac_sram_clock_pins {
    foreach pin [get_pins -of_objects [get_cells [lindex $entry 0]] -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ne "clk"} { lappend sram_inputs $pin }
    }
}
set sram_extra [expr {$::env(TAC_SRAM_HOLD_MARGIN) - $::env(HOLD_SLACK_MARGIN)}]
set csr_extra  [expr {$::env(TAC_CSR_CAPTURE_HOLD_MARGIN) - $::env(HOLD_SLACK_MARGIN)}]
set_min_delay $sram_extra -to $sram_inputs
set_min_delay $csr_extra  -from [get_clocks clk] -to [get_clocks csr_clk]
puts [format "cts_budgets: %d SRAM inputs and clk to csr_clk held %s and %s ps over the margin" \
          [llength $sram_inputs] $sram_extra $csr_extra]

# A scan link between two leaves read up to 12.3 ps worse at sign-off than
# at global route in run final-1, and one within a leaf at most 6 ps, so
# only the links between leaves get more.
set leaf_extra [expr {$::env(TAC_SCAN_LEAF_HOLD_MARGIN) - $::env(HOLD_SLACK_MARGIN)}]
set leaf_pins  {}
foreach name $::tac_leaf_links {
    lappend leaf_pins {*}[get_pins -quiet $name]
}
if {[llength $leaf_pins] != [llength $::tac_leaf_links]} {
    error "cts_budgets: [llength $::tac_leaf_links] scan links between leaves, [llength $leaf_pins] pins found"
}
set_min_delay $leaf_extra -to $leaf_pins
puts [format "cts_budgets: %d scan links between leaves held %s ps over the margin" [llength $leaf_pins] $leaf_extra]

detailed_placement
estimate_parasitics -placement
report_clock_latency -clocks {clk csr_clk}
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
