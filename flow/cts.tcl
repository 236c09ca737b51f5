source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/load.tcl
read_db $build/3_place.odb
read_sdc $sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use
flow_hook constraints

# MACRO CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, clocked well before the flops. Their
# clock pins leave the tree while it is built. Each macro then gets a leaf buffer of its own,
# beside the leaf buffer nearest to it in the same clock branch and fed from the same net, so
# that it is clocked with its neighbouring flops without loading their leaf. A macro clock pin
# loads 25 fF, as much as 40 flops, so the buffer is BUFx16f for one pin and BUFx24 for two.
set macro_clock_buffers {BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pins {}
    set root ""
    foreach iterm [$inst getITerms] {
        if {![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set root [[$iterm getNet] getName]
        lappend pins $iterm
        $iterm disconnect
    }
    if {[llength $pins]} { lappend macro_clocks [list $inst $root $pins] }
}
puts "Clock: [llength $macro_clocks] macros held out of the tree"

# CLOCK GATES
# Every gate is a level of its registers' clock path, so it takes the flavour of the tree.
set gate_count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(ICG\w+_ASAP7_75t_)(L|R|SL)$} $master -> base]} continue
    $inst swapMaster [[ord::get_db] findMaster $base$clock_gate_flavour]
    incr gate_count
}
puts "Clock: $gate_count clock gates in ${clock_gate_flavour}VT"

# CLOCK TREE
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_size $cts_cluster_size -distance_between_buffers $cts_buffer_distance \
    -repair_clock_nets

foreach entry $macro_clocks {
    lassign $entry inst root_name pins
    set root [$block findNet $root_name]
    lassign [centre [[lindex $pins 0] getBBox]] x y
    set nearest ""
    set nearest_distance inf
    foreach leaf [leaf_nets $root] {
        foreach driver [$leaf getITerms] {
            if {![$driver isOutputSignal]} continue
            lassign [centre [[$driver getInst] getBBox]] dx dy
            set distance [expr {abs($dx - $x) + abs($dy - $y)}]
            if {$distance < $nearest_distance} {
                set nearest [$driver getInst]
                set nearest_distance $distance
            }
        }
    }
    set name [string map {. _ \\ {} [ _ ] _} [$inst getName]]
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    set feed [expr {$nearest eq "" ? $root : [[$nearest findITerm A] getNet]}]
    set master [[ord::get_db] findMaster [lindex $macro_clock_buffers [expr {[llength $pins] - 1}]]]
    set buffer [odb::dbInst_create $block $master clkbuf_$name]
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach iterm $pins { $iterm connect $net }
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
}
global_connect

set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets

# LEAF SIZES
# The builder's smallest driver, BUFx8, is sized for a full leaf of 30 pins, but over two
# fifths of the leaves hold fewer than 15 pins (345 of 792 on the 2.1 layout), and their edges
# are sharper than the full leaves' at a cost in energy. Each leaf of registers takes the
# smallest driver whose slowest edge at its pins stays within that of the full leaves (the mean
# over leaves of 25 pins or more, at SS), never one larger than the builder's.
# Left out of release 2.1 (leaf_sizing 0); run power-04 gives what it saved and cost.
if {$leaf_sizing} {
    set leaf_sizes {BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
    proc leaf_registers {inst} {
        set pins {}
        set out [$inst findITerm Y]
        if {$out eq "NULL" || [$out getNet] eq "NULL"} { return {} }
        foreach iterm [[$out getNet] getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            if {![string match SDF* [[$load getMaster] getName]]} { return {} }
            lappend pins [get_pins [$load getName]/CLK]
        }
        return $pins
    }
    proc leaf_slew {pins} {
        set worst 0
        foreach pin $pins { set worst [expr {max($worst, [get_property $pin slew_max])}] }
        return $worst
    }
    set leaf_drivers {}
    set full {}
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF\w+)_ASAP7_75t_SL$} [[$inst getMaster] getName] -> size]} continue
        set out [$inst findITerm Y]
        if {$out eq "NULL" || [$out getNet] eq "NULL" || [[$out getNet] getSigType] ne "CLOCK"} continue
        set pins [leaf_registers $inst]
        if {![llength $pins]} continue
        lappend leaf_drivers [list $inst $size $pins]
        if {[llength $pins] >= 25} { lappend full [leaf_slew $pins] }
    }
    set leaf_slew_target [expr {[tcl::mathop::+ {*}$full] / [llength $full]}]
    set resized 0
    foreach entry $leaf_drivers {
        lassign $entry inst size pins
        set largest [lsearch $leaf_sizes $size]
        if {$largest < 0} continue
        foreach candidate [lrange $leaf_sizes 0 [expr {$largest - 1}]] {
            replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */${candidate}_ASAP7_75t_SL] 0]
            if {[leaf_slew $pins] <= $leaf_slew_target} { incr resized; set size ""; break }
        }
        if {$size ne ""} { replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */${size}_ASAP7_75t_SL] 0] }
    }
    puts [format "Clock: %d of %d leaves take a smaller driver, slowest edge within %.1f ps" \
        $resized [llength $leaf_drivers] $leaf_slew_target]
}

# DRIVERS ABOVE THE LEAVES
# Smaller leaf drivers load the level above them less, so its drivers are sized again by the
# same rule: the smallest whose slowest edge at the buffers it drives stays within the full
# leaves' edge at their registers. Two passes, so that a driver sees its loads' new sizes.
# Left out of release 2.1 (upper_sizing 0); run power-04 gives what it cost.
if {$leaf_sizing && $upper_sizing} {
    proc driver_loads {inst} {
        set pins {}
        set out [$inst findITerm Y]
        if {$out eq "NULL" || [$out getNet] eq "NULL"} { return {} }
        foreach iterm [[$out getNet] getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            if {![regexp {^BUF} [[$load getMaster] getName]]} { return {} }
            lappend pins [get_pins [$load getName]/A]
        }
        return $pins
    }
    set upper_resized {}
    foreach pass {1 2} {
        foreach inst [$block getInsts] {
            if {![regexp {^(BUF\w+)_ASAP7_75t_SL$} [[$inst getMaster] getName] -> size]} continue
            set out [$inst findITerm Y]
            if {$out eq "NULL" || [$out getNet] eq "NULL" || [[$out getNet] getSigType] ne "CLOCK"} continue
            set pins [driver_loads $inst]
            if {![llength $pins]} continue
            set largest [lsearch $leaf_sizes $size]
            if {$largest < 0} continue
            foreach candidate [lrange $leaf_sizes 0 [expr {$largest - 1}]] {
                replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */${candidate}_ASAP7_75t_SL] 0]
                if {[leaf_slew $pins] <= $leaf_slew_target} { dict set upper_resized [$inst getName] 1; set size ""; break }
            }
            if {$size ne ""} { replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */${size}_ASAP7_75t_SL] 0] }
        }
    }
    puts "Clock: [dict size $upper_resized] drivers above the leaves take a smaller size"
}
detailed_placement

source $::env(FLOW_DIR)/scan_procs.tcl
source $::env(FLOW_DIR)/scan_order.tcl

# TIMING REPAIR BEHIND THE TREE
# Port budgets count from the mean arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement
repair_setup -setup_margin $setup_margin
source $::env(FLOW_DIR)/limit_slvt.tcl

# Copies join their source's leaf of the tree.
source $::env(FLOW_DIR)/clone_registers.tcl
estimate_parasitics -placement
repair_design
repair_hold $hold_margin
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_clock_skew
report_clock_latency -clock clk
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
report_design_area
source $::env(FLOW_DIR)/report_vt.tcl

write_db $build/4_cts.odb
write_verilog $build/4_cts.v
