source $::env(FLOW_DIR)/settings.tcl

# DESIGN
# The placed database, or CHECK_DB. CHECK_CASE names a script that edits the design before the
# checks, as the bad inputs in tests/cases do.
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/3_place.odb"}]
read_db $database
if {[info exists ::env(CHECK_CASE)]} { source $::env(CHECK_CASE) }

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set passed 0
set failed 0
proc verdict {name ok detail} {
    global passed failed
    if {$ok} { incr passed } else { incr failed }
    puts [format "%-4s %-22s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
}
proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}

# OUTLINE
verdict outline [expr {abs($core_width - 327.24) < 0.001 && abs($core_height - 81.81) < 0.001 &&
    abs([um [$die dx]] - 329.40) < 0.001 && abs([um [$die dy]] - 83.97) < 0.001}] \
    [format "die %.2f x %.2f um, frozen at 329.40 x 83.97" [um [$die dx]] [um [$die dy]]]
set aspect [expr {$core_width / $core_height}]
verdict aspect [expr {abs($aspect - 4.0) < 0.04}] [format "core %.2f x %.2f um, %.3f:1" $core_width $core_height $aspect]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
verdict utilization [expr {$utilization >= 0.62 && $utilization <= 0.78}] \
    [format "placed cells, taps and macros %.1f%% of the core (62%% at synthesis)" [expr {100 * $utilization}]]

# MACROS
# Each lies in its share of the length (the accumulator's row of four may run 2% over), and its
# pins, all on one vertical edge, face the side that holds most of the cells they join.
set regions {
    fakeregfile_128x64,*u_combine_buffer* {0.08 0.28}
    fakeregfile_128x64,*u_fft* {0.28 0.70}
    fakeregfile_64x64,*u_fft* {0.28 0.70}
    fakeregfile_32x46,*u_fft* {0.28 0.70}
    fakeram_256x64,*u_accumulator* {0.68 0.94}
}
set misplaced {}
set turned_away {}
set split_pins {}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set share_low [expr {[um [expr {[$box xMin] - [$core xMin]}]] / $core_width}]
    set share_high [expr {[um [expr {[$box xMax] - [$core xMin]}]] / $core_width}]
    set region ""
    dict for {key span} $regions {
        lassign [split $key ,] region_master pattern
        if {$master eq $region_master && [string match $pattern $name]} { set region $span; break }
    }
    if {$region eq "" || $share_low < [lindex $region 0] - 0.005 || $share_high > [lindex $region 1] + 0.005} {
        lappend misplaced $name
    }

    set pin_x {}
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set west 0
    set east 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK}} continue
        lappend pin_x [expr {[[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]}]
        set net [$iterm getNet]
        if {$net eq "NULL" || [regexp {clk} [[$iterm getMTerm] getName]] || [llength [$net getITerms]] > 64} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {[[$cell getMaster] isBlock]} continue
            if {([[$cell getBBox] xMin] + [[$cell getBBox] xMax]) / 2.0 < $centre} { incr west } else { incr east }
        }
    }
    set pin_x [lsort -integer $pin_x]
    if {[lindex $pin_x end] - [lindex $pin_x 0] > 2 * $dbu} { lappend split_pins $name }
    set pins_west [expr {[lindex $pin_x 0] / 2.0 < $centre}]
    if {$west != $east && ($west > $east) != $pins_west} { lappend turned_away $name }
}
verdict macro_regions [expr {![llength $misplaced]}] "[llength $macros] macros; outside their share: $misplaced"
verdict macro_pin_edge [expr {![llength $split_pins]}] "pins off one vertical edge: $split_pins"
verdict macro_facing [expr {![llength $turned_away]}] "facing away from their logic: $turned_away"

# KEEP-OUTS
set halo [expr {int(round(($macro_halo - 0.01) * $dbu))}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            incr intruders
        }
    }
}
verdict keep_outs [expr {$intruders == 0}] "cells within $macro_halo um of a macro: $intruders"

# PINS
set wrong_side {}
set wrong_layer {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side [expr {[string match res_* $name] ? "east" : "west"}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set at [dict get {west xMin east xMax} $side]
            if {[$box $at] != [$die $at]} { lappend wrong_side $name }
            if {[[$box getTechLayer] getName] ne $pin_layer} { lappend wrong_layer $name }
        }
    }
}
verdict pin_sides [expr {![llength $wrong_side]}] "off their edge (RE, clock, reset and scan west, results east): [lsort -unique $wrong_side]"
verdict pin_layer [expr {![llength $wrong_layer]}] "not on $pin_layer: [lsort -unique $wrong_layer]"

# LAYERS
# Signals stay on M1 to M7 by the flow's settings and the range stored in the database, and no
# grid wire lies above M7, where the modem's M8 and M9 grid runs.
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer M7] getRoutingLevel]
set above {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { lappend above [$net getName]/[$layer getName] }
        }
    }
}
set stored [$block getMaxRoutingLayer]
set routing_ok [expr {[[$tech findLayer $max_routing_layer] getRoutingLevel] <= $top_level &&
    ($stored <= 0 || $stored <= $top_level)}]
verdict routing_layers [expr {$routing_ok && ![llength $above]}] \
    "signals $min_routing_layer-$max_routing_layer, database up to level $stored; grid above M7: [lsort -unique $above]"
set supply_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] { foreach box [$bpin getBoxes] { lappend supply_pins [[$box getTechLayer] getName] } }
}
verdict supply_pins [expr {[lsort -unique $supply_pins] eq "M7"}] "supply pin layers: [lsort -unique $supply_pins]"

# SCAN CHAINS
# Each chain is followed from its scan_in pin through SI and QN to its scan_out pin.
set flops [lmap inst [$block getInsts] { expr {[string match SDF* [[$inst getMaster] getName]] ? [$inst getName] : [continue]} }]
set visited {}
set lengths {}
set broken {}
# Repairs may have put buffers or inverters into a hop, clock inverters among them, so all are
# followed.
proc through_repeaters {net visit} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set found [{*}$visit $iterm]
        if {$found ne ""} { return $found }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    set found [through_repeaters [$out getNet] $visit]
                    if {$found ne ""} { return $found }
                }
            }
        }
    }
    return ""
}
proc scan_input {iterm} { expr {[[$iterm getMTerm] getName] eq "SI" ? $iterm : ""} }
proc next_scan_input {net} { through_repeaters $net scan_input }
proc reaches_port {net port} {
    foreach bterm [$net getBTerms] { if {[$bterm getName] eq $port} { return 1 } }
    expr {[through_repeaters $net [list port_behind $port]] ne ""}
}
proc port_behind {port iterm} {
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} { return "" }
    foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            foreach bterm [[$out getNet] getBTerms] { if {[$bterm getName] eq $port} { return $bterm } }
        }
    }
    return ""
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set bterm [$block findBTerm scan_in\[$chain\]]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set count 0
    while {$net ne "NULL"} {
        set si [next_scan_input $net]
        if {$si eq ""} break
        set inst [$si getInst]
        if {[dict exists $visited [$inst getName]]} { lappend broken "loop in $chain"; break }
        dict set visited [$inst getName] $chain
        incr count
        set net [[$inst findITerm QN] getNet]
    }
    if {$net eq "NULL" || ![reaches_port $net scan_out\[$chain\]]} { lappend broken $chain }
    lappend lengths $count
}
set unchained [expr {[llength $flops] - [dict size $visited]}]
verdict scan_chains [expr {![llength $broken] && $unchained == 0}] \
    "$scan_chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops; broken: $broken; flops in no chain: $unchained"
set enable_loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]
verdict scan_enable_tree [expr {$enable_loads <= 64}] "scan_en pin drives $enable_loads pins directly"

puts "$passed passed, $failed failed"
if {$failed} { exit 1 }
