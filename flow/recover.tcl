source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/load.tcl
read_db $build/6_1_fill.odb
set ::clock_tree_built 1

# Slack is judged in the functional mode of sign-off. Its scan_en held low selects the scan
# flops' functional setup arcs, which are longer for RVT flops than the arcs that the flow's
# free scan_en gives. Slower flavours only add to hold slack, and shift mode has nanoseconds
# of setup in hand.
read_sdc [file dirname $::env(FLOW_DIR)]/constraints/func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use
flow_hook constraints

# SLACK BEFORE
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set setup_before [worst_slack -max -corner slow]
set hold_before [worst_slack -min -corner fast]
remove_fillers

# CANDIDATES
# Only the flavour changes. The three flavours of a cell share one footprint and one set of pin
# shapes, so the routes stand. A change of size moves pins, and the clock and signal nets that
# the router then lays anew cost more setup slack than the smaller cells save.
# The margin keeps the slowest paths as routed, and leaves room for the ECO round's hold buffers.
# A step of flavour costs a few ps at the slow corner, so a cell within 3 ps of the margin is
# left as it is.
set recover_margin 15
set recover_step 3
proc worst_pin_slack {cell} {
    set worst 1e9
    foreach pin [get_pins -of_objects $cell] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Cells on port paths keep their flavour. Their slack counts from a reference register near the
# mean clock arrival, which sign-off and the modem each pick again, and the choice moves it by
# up to 15 ps.
set port_cells {}
set data_inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
foreach cell [concat [get_fanout -from $data_inputs -only_cells] [get_fanin -to [all_outputs] -only_cells]] {
    dict set port_cells [get_full_name $cell] 1
}

set block [ord::get_db_block]

# So does the buffer tree of scan_en. Both sign-off modes hold scan_en constant, which leaves
# these cells without slack here, but the flow times them against the two cycles that the scan
# controller gives the enable.
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
        if {[dict exists $port_cells [$inst getName]]} continue
        dict set port_cells [$inst getName] 1
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
    }
}

set candidates {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base]} continue
    if {[regexp {^(TAPCELL|DECAP)} $master] || [$inst isDoNotTouch]} continue
    set clock_driver 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock_driver 1 }
    }
    if {$clock_driver || [dict exists $port_cells [$inst getName]]} continue
    set cell [get_cells [$inst getName]]
    set slack [worst_pin_slack $cell]
    if {$slack < $recover_margin + $recover_step} continue
    set group [expr {[string match SDF* $base] ? "register" : "logic"}]
    lappend candidates [list $cell $slack $base $group]
}
set candidates [lsort -real -decreasing -index 1 $candidates]

# FLAVOUR SWAPS
# Cells change in batches, with one timing update for each. The cells of a batch that leave a
# path under the margin go back and are tried again in smaller batches, down to one at a time,
# because the update after a single swap takes as long as one after hundreds.
proc swap_flavour {cells from to} {
    foreach entry $cells {
        lassign $entry cell base
        replace_cell $cell [lindex [get_lib_cells */${base}_ASAP7_75t_$to] 0]
    }
    set failed {}
    foreach entry $cells {
        if {[worst_pin_slack [lindex $entry 0]] < $::recover_margin} { lappend failed $entry }
    }
    foreach entry $failed {
        lassign $entry cell base
        replace_cell $cell [lindex [get_lib_cells */${base}_ASAP7_75t_$from] 0]
    }
    set moved [expr {[llength $cells] - [llength $failed]}]
    if {[llength $cells] == 1} { return $moved }
    set retry {}
    foreach entry $failed {
        if {[worst_pin_slack [lindex $entry 0]] >= $::recover_margin + $::recover_step} { lappend retry $entry }
    }
    set failed $retry
    if {![llength $failed]} { return $moved }
    set size [expr {max(1, [llength $failed] / 4)}]
    for {set first 0} {$first < [llength $failed]} {incr first $size} {
        incr moved [swap_flavour [lrange $failed $first [expr {$first + $size - 1}]] $from $to]
    }
    return $moved
}

# Registers go first, because their clock pins switch every cycle and each of their swaps saves
# several times what a logic cell does. SLVT cells step to LVT before any cell steps to RVT, so
# that as many as possible leave SLVT.
set batch 500
set swaps {}
foreach group {register logic} {
    foreach {from to} {SL L L R} {
        set cells {}
        foreach entry $candidates {
            lassign $entry cell slack base cell_group
            if {$cell_group ne $group} continue
            if {[string match *_$from [get_property $cell ref_name]]} { lappend cells [list $cell $base] }
        }
        set moved 0
        for {set first 0} {$first < [llength $cells]} {incr first $batch} {
            incr moved [swap_flavour [lrange $cells $first [expr {$first + $batch - 1}]] $from $to]
        }
        lappend swaps [format "%-8s %4s to %-4s %6d of %6d" $group ${from}VT ${to}VT $moved [llength $cells]]
    }
}

# CLOCK TREE DRIVERS
# The tree's drivers are SLVT for the arrival that the inputs' hold at the pins needs, but an
# SLVT buffer draws about a third more energy a toggle than an LVT one. A driver steps to LVT
# where the registers and SRAMs below it keep the margin: its edge comes a few ps later to all
# of them alike, so only paths that leave its part of the tree lose slack, and paths that enter
# it gain. A leaf is judged on its own sinks. A driver above the leaves is judged on the sinks
# of its whole branch that lie within a step of the margin, each of which must keep the margin
# or, if already under it, its slack. Hold at the fast corner must keep the tree stage's margin
# on every sink, or its slack if already under it.
# Left out of release 2.1 (recover_tree_drivers 0); run power-04 gives what it saved and cost.
if {$recover_tree_drivers} {
    proc tree_walk {net} {
        global tree_leaves tree_upper tree_sinks
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV|ICG)} $master] && [[$iterm getMTerm] getName] in {A CLK}} {
                set below {}
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend below {*}[tree_walk [$out getNet]] }
                }
                if {![string match ICG* $master]} {
                    dict set tree_sinks [$inst getName] $below
                }
                lappend sinks {*}$below
            } else {
                lappend sinks [get_cells [$inst getName]]
                dict set ::tree_direct [$net getName] 1
            }
        }
        return $sinks
    }
    set tree_sinks {}
    set ::tree_direct {}
    tree_walk [[$block findBTerm clk] getNet]
    set tree_leaves {}
    set tree_upper {}
    dict for {name sinks} $tree_sinks {
        set inst [$block findInst $name]
        if {![string match *_SL [[$inst getMaster] getName]]} continue
        set direct 0
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [dict exists $::tree_direct [[$out getNet] getName]]} { set direct 1 }
        }
        if {$direct} { lappend tree_leaves $inst } else { lappend tree_upper $inst }
    }
    proc worst_hold {cell} {
        set worst 1e9
        foreach pin [get_pins -of_objects $cell] {
            set slack [get_property $pin slack_min]
            if {$slack ne "" && $slack < $worst} { set worst $slack }
        }
        return $worst
    }
    proc tree_swap {inst sinks to} {
        regexp {^(.*)_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> base
        replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */${base}_ASAP7_75t_$to] 0]
    }
    proc try_tree_driver {inst sinks} {
        set before {}
        foreach cell $sinks { lappend before [list $cell [worst_pin_slack $cell] [worst_hold $cell]] }
        tree_swap $inst $sinks L
        foreach entry $before {
            lassign $entry cell setup hold
            if {[worst_pin_slack $cell] < min($::recover_margin, $setup) ||
                [worst_hold $cell] < min($::hold_margin, $hold)} {
                tree_swap $inst $sinks SL
                return 0
            }
        }
        return 1
    }
    set moved_leaves 0
    foreach inst $tree_leaves {
        set sinks [dict get $tree_sinks [$inst getName]]
        set ok 1
        foreach cell $sinks { if {[worst_pin_slack $cell] < $recover_margin + $recover_step} { set ok 0; break } }
        if {$ok} { incr moved_leaves [try_tree_driver $inst $sinks] }
    }
    lappend swaps [format "%-8s %4s to %-4s %6d of %6d" "leaves" SLVT LVT $moved_leaves [llength $tree_leaves]]
    # Drivers above the leaves, from the leaves up, judged on the sinks near the margin.
    set sink_slack {}
    foreach inst $tree_upper {
        foreach cell [dict get $tree_sinks [$inst getName]] {
            set name [get_full_name $cell]
            if {![dict exists $sink_slack $name]} { dict set sink_slack $name [worst_pin_slack $cell] }
        }
    }
    set near {}
    foreach inst $tree_upper {
        set sinks {}
        foreach cell [dict get $tree_sinks [$inst getName]] {
            if {[dict get $sink_slack [get_full_name $cell]] < $recover_margin + $recover_step} { lappend sinks $cell }
        }
        lappend near [list $inst $sinks]
    }
    set moved_upper 0
    foreach entry $near {
        lassign $entry inst sinks
        incr moved_upper [try_tree_driver $inst $sinks]
    }
    lappend swaps [format "%-8s %4s to %-4s %6d of %6d" "tree" SLVT LVT $moved_upper [llength $tree_upper]]
}

# REPORT
# Wires are unchanged, so the extracted parasitics still hold.
set setup_after [worst_slack -max -corner slow]
set hold_after [worst_slack -min -corner fast]
puts "Recovery: flavour swaps, no size changes, margin $recover_margin ps"
foreach line $swaps { puts "Recovery: $line" }
puts [format "Recovery: worst setup at slow %+.1f ps before, %+.1f ps after" $setup_before $setup_after]
puts [format "Recovery: worst hold at fast %+.1f ps before, %+.1f ps after" $hold_before $hold_after]
source $::env(FLOW_DIR)/report_vt.tcl

# FILLERS
# A filler takes the flavour of the cell on its left, so the rows are filled again.
filler_placement $fill_cells
global_connect
check_placement
write_db $build/6_2_recover.odb
