source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/load.tcl
read_db $build/6_2_recover.odb
set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl
set_dont_use $dont_use
flow_hook constraints

# ECO ROUND
# One round of repair on extracted wires of the routed database. Only new and resized cells
# move, and only the nets whose pins changed are routed again.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
remove_fillers
set block [ord::get_db_block]
foreach inst [$block getInsts] { if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED } }
global_route -start_incremental

# PORT REGISTERS ON THE TREE
# Port budgets count from the mean register arrival, so a port register clocked away from it
# gives up that much of its budget. The tree builder leaves whole leaves at the ends of the strip
# early or late, and only the routed tree shows it. The port registers are aimed port_target ps
# before the mean at the slow corner: that leaves the outputs' setup and the inputs' hold a few
# ps that their budgets at 625 ps lack, and keeps them well inside the 10 ps of the clock report.
# Each leaf of the free tree that holds port registers more than port_offset ps from the aim
# first gets the buffer size and flavour that brings them nearest to it. A port register still
# outside then moves to the nearest leaf within leaf_offset ps of the aim, at most leaf_room to a
# leaf. Resized leaf buffers and the leaves that lose or gain a register are routed again.
# Registers behind a clock gate stay where they are.
set port_target -5.0
set port_offset 3.0
set leaf_offset 2.0
set leaf_reach 30000
set leaf_room 4
set leaf_buffers [concat {*}[lmap size {2 3 4 4f 5 6f 8 10 12 12f 16f 24} {
    lmap vt {L R SL} { string cat BUFx${size}_ASAP7_75t_$vt }
}]]

proc clock_arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
    if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

proc clock_pin {inst} {
    get_pins [string map {\\ {}} [$inst getName]]/CLK
}

proc worst_offset {insts} {
    set worst 0.0
    foreach inst $insts {
        set offset [expr {[clock_arrival [clock_pin $inst]] - $::mean - $::port_target}]
        if {abs($offset) > abs($worst)} { set worst $offset }
    }
    return $worst
}

set by_name {}
foreach inst [$block getInsts] { dict set by_name [string map {\\ {}} [$inst getName]] $inst }
set total 0.0
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_clock_gate] || [[[dict get $by_name [get_full_name $cell]] getMaster] isBlock]} continue
    set total [expr {$total + [clock_arrival $pin]}]
    incr count
}
set mean [expr {$total / $count}]

set leaf_driver {}
foreach leaf [leaf_nets [$block findNet clk]] {
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} { dict set leaf_driver [$leaf getName] [$iterm getInst] }
    }
}

set port_pins [concat \
    [get_fanout -from [get_ports {re_tdata[*] re_tuser[*] re_tlast re_tvalid rst_n res_tready}] -endpoints_only] \
    [get_fanin -to [get_ports {re_tready res_tdata[*] res_tlast res_tvalid}] -startpoints_only]]
set port_leaves {}
foreach name [lsort -unique [lmap pin $port_pins { file dirname [get_full_name $pin] }]] {
    if {![dict exists $by_name $name]} continue
    set inst [dict get $by_name $name]
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set leaf [[$inst findITerm CLK] getNet]
    if {$leaf eq "NULL" || ![dict exists $leaf_driver [$leaf getName]]} continue
    dict lappend port_leaves [$leaf getName] $inst
}

# The leaf's other registers move with the port registers, so a size that takes any register
# of the leaf under the setup margin, or further under it, is passed over. On the first 2.1
# layout the descrambler's registers on two west leaves lost 8 ps to it.
proc leaf_setup {leaf_name} {
    set worst inf
    foreach iterm [[[ord::get_db_block] findNet $leaf_name] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set name [string map {\\ {}} [[$iterm getInst] getName]]
        foreach pin [get_pins -quiet [list $name/D $name/QN]] {
            set slack [get_property $pin slack_max]
            if {$slack ne "" && $slack < $worst} { set worst $slack }
        }
    }
    return $worst
}

set rerouted {}
set resized 0
dict for {leaf_name insts} $port_leaves {
    set before [worst_offset $insts]
    if {abs($before) <= $port_offset} continue
    set driver [dict get $leaf_driver $leaf_name]
    set driver_name [string map {\\ {}} [$driver getName]]
    set original [[$driver getMaster] getName]
    set best $original
    set best_offset $before
    set floor [expr {min([leaf_setup $leaf_name], $eco_setup_margin)}]
    foreach master $leaf_buffers {
        if {[get_lib_cells -quiet */$master] eq ""} continue
        replace_cell [get_cells $driver_name] [lindex [get_lib_cells */$master] 0]
        set offset [worst_offset $insts]
        if {abs($offset) < abs($best_offset) && [leaf_setup $leaf_name] >= $floor} {
            set best $master
            set best_offset $offset
        }
    }
    replace_cell [get_cells $driver_name] [lindex [get_lib_cells */$best] 0]
    if {$best eq $original} continue
    $driver setPlacementStatus PLACED
    incr resized
    if {[regsub {_ASAP7_75t_\w+$} $best {}] ne [regsub {_ASAP7_75t_\w+$} $original {}]} {
        foreach iterm [$driver getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { dict set rerouted [[$iterm getNet] getName] 1 }
        }
    }
    puts [format "Clock: leaf %s of %d port registers, %s to %s, %+.1f to %+.1f ps" $leaf_name [llength $insts] \
        $original $best $before $best_offset]
}

# OUTPUT REGISTERS
# A register that launches to an output port then gets the size and flavour that give it the
# best score below, if it is short of the repairs' margins.
set output_registers [lsort -unique [lmap pin [get_fanin -to [get_ports {re_tready res_tdata[*] res_tlast res_tvalid}] \
    -startpoints_only] { file dirname [get_full_name $pin] }]]
set register_kinds [concat {*}[lmap size {1 2 3 4} { lmap vt {L R SL} { string cat SDFHx${size}_ASAP7_75t_$vt } }]]

# The score is the least of the launch paths' setup slack and the capture's setup and hold
# slack, each less its repair margin, since res_tready's paths end at the same registers.
proc register_score {name} {
    set score inf
    set launch [lindex [find_timing_paths -from [get_cells $name] -path_delay max -corner slow] 0]
    if {$launch ne ""} { set score [expr {[get_property $launch slack] - $::eco_setup_margin}] }
    set arrive [lindex [find_timing_paths -to [get_pins $name/D] -path_delay max -corner slow] 0]
    if {$arrive ne ""} { set score [expr {min($score, [get_property $arrive slack] - $::eco_setup_margin)}] }
    set capture [lindex [find_timing_paths -to [get_pins $name/D] -path_delay min -corner fast] 0]
    if {$capture ne ""} { set score [expr {min($score, [get_property $capture slack] - $::eco_hold_margin)}] }
    return $score
}

set sized 0
foreach name $output_registers {
    if {![dict exists $by_name $name]} continue
    set inst [dict get $by_name $name]
    set original [[$inst getMaster] getName]
    if {![string match SDFH* $original]} continue
    set best $original
    set best_score [register_score $name]
    if {$best_score >= 0} continue
    foreach master $register_kinds {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
        set score [register_score $name]
        if {$score > $best_score} {
            set best $master
            set best_score $score
        }
    }
    replace_cell [get_cells $name] [lindex [get_lib_cells */$best] 0]
    if {$best eq $original} continue
    $inst setPlacementStatus PLACED
    incr sized
}
puts "Clock: $sized output registers resized"

set leaves {}
dict for {leaf_name driver} $leaf_driver {
    set sink ""
    foreach iterm [[$block findNet $leaf_name] getITerms] {
        if {![$iterm isOutputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} { set sink [$iterm getInst]; break }
    }
    if {$sink eq ""} continue
    dict set leaves $leaf_name [list [expr {[clock_arrival [clock_pin $sink]] - $mean - $port_target}] {*}[centre [$driver getBBox]]]
}

set moved 0
set added {}
dict for {leaf_name insts} $port_leaves {
    foreach inst $insts {
        set offset [expr {[clock_arrival [clock_pin $inst]] - $mean - $port_target}]
        if {abs($offset) <= $port_offset} continue
        set name [string map {\\ {}} [$inst getName]]
        lassign [centre [$inst getBBox]] x y
        set best ""
        set best_distance $leaf_reach
        dict for {candidate figures} $leaves {
            lassign $figures candidate_offset dx dy
            if {abs($candidate_offset) > $leaf_offset} continue
            if {[dict exists $added $candidate] && [dict get $added $candidate] >= $leaf_room} continue
            set distance [expr {abs($dx - $x) + abs($dy - $y)}]
            if {$distance < $best_distance} {
                set best $candidate
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            puts [format "Clock: %s at %+.1f ps has no leaf near the mean within reach" $name $offset]
            continue
        }
        set clock_iterm [$inst findITerm CLK]
        $clock_iterm disconnect
        $clock_iterm connect [$block findNet $best]
        dict incr added $best
        dict set rerouted $leaf_name 1
        dict set rerouted $best 1
        incr moved
        puts [format "Clock: %s moved from %s (%+.1f ps) to %s (%+.1f ps), %.1f um" $name $leaf_name $offset \
            $best [lindex [dict get $leaves $best] 0] [expr {$best_distance / 1000.0}]]
    }
}
foreach name [dict keys $rerouted] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts [format "Clock: mean register arrival %.1f ps at the slow corner, %d leaf buffers changed, %d port registers moved" \
    $mean $resized $moved]

# SETUP REPAIR
# Sign-off takes another register near the mean as the reference of res_tready's budget, and
# read its paths 2 to 3 ps under the flow's. The round repairs them against 10 ps more.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 365 [get_ports res_tready]
repair_setup -setup_margin $eco_setup_margin
read_sdc $sdc
source $::env(FLOW_DIR)/limit_slvt.tcl

# HOLD REPAIR
repair_hold $eco_hold_margin
detailed_placement
foreach inst [$block getInsts] { if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED } }
global_route -end_incremental
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $build/6_3_eco_drc.rpt -verbose 0

# HOLD BUFFERS THAT NO LONGER SERVE
# Hold repair only adds, and in this round it judged the nets that the round had changed without
# their wires, so it padded paths that are long enough once routed (two buffers of 63 ps at SS
# on res_tready's paths, with 21 and 39 ps of hold slack left at FF). On the routed wires each
# hold buffer goes whose hold slack, less its own delay at FF, keeps the hold margin. They go
# one at a time, so that a path never loses two on one reading. A net that a removal joins has
# no wires until it is routed again, which reads its hold as shorter than it is, so a second
# pass on the routed result takes what the first left (a delay cell with 46 ps of hold slack on
# the first reading and 59 ps once routed, on an RE input).
foreach pass {1 2} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    global_route -start_incremental
    set needless 0
    foreach cell [get_cells -quiet {hold* input_hold*}] {
        set name [get_full_name $cell]
        set input [get_pins -quiet $name/A]
        set output [get_pins -quiet $name/Y]
        if {![llength $input] || ![llength $output]} continue
        # A buffer off every timed path reads no arrival, and stays.
        if {[catch {expr {max([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise],
                [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}} delay]} continue
        if {[get_property $output slack_min] - $delay < $eco_hold_margin} continue
        remove_buffers $name
        incr needless
    }
    puts "Hold: $needless hold buffers no longer needed, removed in pass $pass"
    global_route -end_incremental
    detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
        -output_drc $build/6_3_eco_drc.rpt -verbose 0
}
filler_placement $fill_cells
global_connect
write_db $build/6_3_eco.odb

# REPORTS
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
