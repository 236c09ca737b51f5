source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/report_parasitics.tcl

# FILES
set database [expr {[info exists ::env(REPORT_DB)] ? $::env(REPORT_DB) : "$build/final/$top.odb"}]
set power_file [expr {[info exists ::env(POWER_INSTANCES)] ? $::env(POWER_INSTANCES) : ""}]
set report $::env(REPORT_DIR)/tree.txt
file delete $report
foreach file [concat [list $database $::env(REPORT_SDC)] $power_file] {
    if {![file exists $file]} { puts "FAIL missing $file"; exit 1 }
}

# DESIGN AT SS
define_corners slow
foreach file [corner_libraries SS] { read_liberty -corner slow $file }
read_db $database
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set parasitics [load_parasitics $database slow]
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# CLOCK NETWORK
# Every buffer, inverter and gate on the network gets a stage: the gates above it, and its level
# counted from clk or from the last gate, or "gate" for a gate. Every other load is a sink.
set cells {}
set sinks {}
set other_loads {}
proc walk {net gates level} {
    global cells sinks other_loads
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set name [string map {\\ {}} [$inst getName]]
        set pin_name [[$iterm getMTerm] getName]
        if {[regexp {^(BUF|INV|CKINV|ICG)} [$master getName]] && $pin_name in {A CLK}} {
            set gate [string match ICG* [$master getName]]
            foreach out [$inst getITerms] {
                if {![$out isOutputSignal]} continue
                dict set cells $name [list [$master getName] [list $gates [expr {$gate ? "gate" : $level}]] [[$out getMTerm] getName]]
                if {[$out getNet] eq "NULL"} continue
                if {$gate} {
                    walk [$out getNet] [expr {$gates + 1}] 1
                } else {
                    walk [$out getNet] $gates [expr {$level + 1}]
                }
            }
        } elseif {[$master isBlock] || $pin_name eq "CLK"} {
            set kind [expr {[$master isBlock] ? "macro" : "register"}]
            dict set sinks $name/$pin_name [list $kind $gates [$net getName] [$iterm getBBox]]
        } else {
            lappend other_loads $name/$pin_name
        }
    }
}
set clock_port [$block findBTerm clk]
walk [$clock_port getNet] 0 1

set failures {}
if {![dict size $cells]} { lappend failures "no clock cells below clk" }
if {![dict size $sinks]} { lappend failures "no clock pins below clk" }
if {[llength $other_loads]} {
    lappend failures "[llength $other_loads] loads on the clock network are neither tree cells nor clock pins, first [lindex $other_loads 0]"
}

# ARRIVALS
# The rising edge of clk at each pin, midway between the early and the late arrival.
proc arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
    if {[regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} { return [expr {($early + $late) / 2.0}] }
    if {[regexp {\(clk \^\) r ---:--- f (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} { return [expr {($early + $late) / 2.0}] }
    return ""
}

proc summary {values} {
    if {![llength $values]} { return [list 0 "" "" ""] }
    list [llength $values] [tcl::mathfunc::min {*}$values] \
        [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] [tcl::mathfunc::max {*}$values]
}

proc times {entry} {
    lassign $entry count low mean high
    if {!$count} { return [format "%7s %7s %7s" - - -] }
    format "%7.1f %7.1f %7.1f" $low $mean $high
}

proc short {master} { regsub {_ASAP7_75t} $master {} }

set unread {}
set stage_arrivals {}
set stage_masters {}
dict for {name entry} $cells {
    lassign $entry master stage out_pin
    set time [arrival $name/$out_pin]
    if {$time eq ""} { lappend unread $name/$out_pin; continue }
    dict lappend stage_arrivals $stage $time
    dict lappend stage_masters $stage [short $master]
}
set sink_arrival {}
dict for {pin entry} $sinks {
    set time [arrival $pin]
    if {$time eq ""} { lappend unread $pin; continue }
    dict set sink_arrival $pin $time
}
if {[llength $unread]} { lappend failures "no clock arrival read at [llength $unread] pins, first [lindex $unread 0]" }

# Ranks in order, and within a rank the buffer levels before the gate row.
proc stage_order {a b} {
    lassign $a gates_a level_a
    lassign $b gates_b level_b
    if {$gates_a != $gates_b} { return [expr {$gates_a - $gates_b}] }
    if {$level_a eq $level_b} { return 0 }
    if {$level_a eq "gate"} { return 1 }
    if {$level_b eq "gate"} { return -1 }
    expr {$level_a - $level_b}
}
set stages [lsort -command stage_order [dict keys $stage_masters]]

# REPORT
set lines {}
lappend lines "Clock tree of $top by stage, [file normalize $database]"
lappend lines "Rising clk at SS, midway between early and late, [file tail $::env(REPORT_SDC)] with $parasitics"
lappend lines ""
lappend lines "Tree by level, arrival at the outputs (gates: gates above; level: cells from clk or from the last gate)"
lappend lines [format "%-5s  %-5s  %5s  %7s %7s %7s  %s" gates level cells "min ps" "mean ps" "max ps" masters]
set ranks {}
foreach stage $stages {
    lassign $stage gates level
    dict set ranks $gates 1
    set counts {}
    foreach master [dict get $stage_masters $stage] { dict incr counts $master }
    set masters [lmap {master count} [lsort -stride 2 -integer -index 1 -decreasing $counts] { string cat "$master $count" }]
    set entry [summary [expr {[dict exists $stage_arrivals $stage] ? [dict get $stage_arrivals $stage] : {}}]]
    lappend lines [format "%-5s  %-5s  %5d  %s  %s" $gates $level [llength [dict get $stage_masters $stage]] [times $entry] [join $masters ", "]]
}
foreach gates [lsort -integer [dict keys $ranks]] {
    set registers 0
    set macros 0
    set times {}
    dict for {pin entry} $sinks {
        lassign $entry kind sink_gates
        if {$sink_gates != $gates || ![dict exists $sink_arrival $pin]} continue
        if {$kind eq "macro"} { incr macros } else { incr registers }
        lappend times [dict get $sink_arrival $pin]
    }
    if {![llength $times]} continue
    lappend lines [format "%-5s  %-5s  %5d  %s  registers %d, macro pins %d" $gates pins [llength $times] [times [summary $times]] $registers $macros]
}
set all_times [dict values $sink_arrival]
lassign [summary $all_times] count low mean high
if {$count} {
    lappend lines [format "All %d clock pins: %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" $count $low $high $mean [expr {$high - $low}]]
}

# ARRIVAL AGAINST DISTANCE
# Manhattan distance from the centre of the clk pin to the centre of each clock pin.
set clock_x 0.0
set clock_y 0.0
set boxes 0
foreach bpin [$clock_port getBPins] {
    foreach box [$bpin getBoxes] {
        set clock_x [expr {$clock_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set clock_y [expr {$clock_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr boxes
    }
}
if {!$boxes} { lappend failures "clk has no pin shape" } else {
    set clock_x [expr {$clock_x / $boxes}]
    set clock_y [expr {$clock_y / $boxes}]
}
set core [$block getCoreArea]
set third [expr {([$core xMax] - [$core xMin]) / 3.0}]
set bin_width 25
set groups {}
set placed {}
dict for {pin entry} $sinks {
    if {![dict exists $sink_arrival $pin]} continue
    lassign $entry kind gates leaf box
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set distance [expr {(abs($x - $clock_x) + abs($y - $clock_y)) / $micron}]
    set bin [expr {int($distance / $bin_width) * $bin_width}]
    set part [lindex {west middle east} [expr {min(2, max(0, int(($x - [$core xMin]) / $third)))}]]
    set group [expr {$kind eq "macro" ? "macro clock pins" : ($gates ? "gated registers" : "ungated registers")}]
    set time [dict get $sink_arrival $pin]
    lappend placed [list $time $pin $group $part $distance]
    dict lappend groups [list all $bin] $time
    dict lappend groups [list $group $bin] $time
    dict lappend groups [list part $part $group] $time
    dict lappend groups [list part $part all] $time
    dict lappend groups [list kind $group] $time
}

lappend lines ""
lappend lines "Arrival at the clock pins against distance from the clk pin, bins of $bin_width um"
lappend lines [format "%-18s  %-9s  %5s  %7s %7s %7s" sinks "distance" count "min ps" "mean ps" "max ps"]
foreach group {all "ungated registers" "gated registers" "macro clock pins"} {
    set bins {}
    foreach key [dict keys $groups] {
        if {[lindex $key 0] eq $group} { lappend bins [lindex $key 1] }
    }
    foreach bin [lsort -integer $bins] {
        set entry [summary [dict get $groups [list $group $bin]]]
        lappend lines [format "%-18s  %3d-%-3d    %5d  %s" [expr {$group eq "all" ? "all clock pins" : $group}] $bin [expr {$bin + $bin_width}] [lindex $entry 0] [times $entry]]
    }
}

lappend lines ""
lappend lines [format "Arrival by third of the strip (%.1f um each) and by sink" [expr {$third / $micron}]]
lappend lines [format "%-7s %-18s  %5s  %7s %7s %7s" third sinks count "min ps" "mean ps" "max ps"]
foreach part {west middle east} {
    foreach group {"ungated registers" "gated registers" "macro clock pins" all} {
        set key [list part $part $group]
        if {![dict exists $groups $key]} continue
        set entry [summary [dict get $groups $key]]
        lappend lines [format "%-7s %-18s  %5d  %s" $part $group [lindex $entry 0] [times $entry]]
    }
}
foreach group {"ungated registers" "gated registers" "macro clock pins"} {
    if {![dict exists $groups [list kind $group]]} continue
    set entry [summary [dict get $groups [list kind $group]]]
    lappend lines [format "%-7s %-18s  %5d  %s" strip $group [lindex $entry 0] [times $entry]]
}

set placed [lsort -real -index 0 $placed]
lappend lines ""
lappend lines "Earliest and latest clock pins"
foreach entry [concat [lrange $placed 0 4] [lrange $placed end-4 end]] {
    lassign $entry time pin group part distance
    lappend lines [format "  %7.1f ps  %-18s %-6s %5.0f um  %s" $time $group $part $distance $pin]
}

# POWER BY LEVEL
# Sign-off's per-instance power of the same layout. A tree cell missing from the file means
# another layout, so the report fails.
lappend lines ""
if {$power_file eq ""} {
    lappend lines "Power: no instance power given (POWER_INSTANCES)"
} else {
    set power {}
    set channel [open $power_file]
    set header [split [gets $channel] \t]
    set columns [lmap column {instance internal_w switching_w leakage_w total_w} { lsearch -exact $header $column }]
    if {-1 in $columns} {
        lappend failures "$power_file lacks a column of instance, internal_w, switching_w, leakage_w, total_w"
    } else {
        while {[gets $channel row] >= 0} {
            set fields [split $row \t]
            set instance [lindex $fields [lindex $columns 0]]
            if {[dict exists $cells $instance]} {
                dict set power $instance [lmap index [lrange $columns 1 end] { lindex $fields $index }]
            }
        }
    }
    close $channel

    set missing {}
    set stage_power {}
    dict for {name entry} $cells {
        if {![dict exists $power $name]} { lappend missing $name; continue }
        set stage [lindex $entry 1]
        set sums [expr {[dict exists $stage_power $stage] ? [dict get $stage_power $stage] : {0 0 0 0}}]
        dict set stage_power $stage [lmap sum $sums value [dict get $power $name] { expr {$sum + 1e3 * $value} }]
    }
    if {[llength $missing]} { lappend failures "[llength $missing] tree cells have no power in $power_file, first [lindex $missing 0]" }

    lappend lines "Tree power by level, sign-off's instance power from [file tail $power_file]"
    lappend lines [format "%-5s  %-5s  %5s  %9s  %9s  %9s  %9s" gates level cells "internal" "switching" "leakage" "total mW"]
    set totals {0 0 0 0}
    set gate_totals {0 0 0 0}
    set cell_count 0
    foreach stage $stages {
        if {![dict exists $stage_power $stage]} continue
        set sums [dict get $stage_power $stage]
        set count [llength [dict get $stage_masters $stage]]
        incr cell_count $count
        lappend lines [format "%-5s  %-5s  %5d  %9.3f  %9.3f  %9.4f  %9.3f" {*}$stage $count {*}$sums]
        set totals [lmap sum $totals value $sums { expr {$sum + $value} }]
        if {[lindex $stage 1] eq "gate"} { set gate_totals [lmap sum $gate_totals value $sums { expr {$sum + $value} }] }
    }
    set gate_count 0
    dict for {name entry} $cells { if {[lindex $entry 1 1] eq "gate"} { incr gate_count } }
    lappend lines [format "%-12s  %5d  %9.3f  %9.3f  %9.4f  %9.3f" "gates" $gate_count {*}$gate_totals]
    lappend lines [format "%-12s  %5d  %9.3f  %9.3f  %9.4f  %9.3f" "tree" $cell_count {*}$totals]
}

# CLOCK CELLS IN DATA PATHS
# The tree's kinds are read from the database, not from settings.tcl, so that an older layout
# is judged by its own tree: a buffer or inverter kind counts when the clock network holds most
# of its cells. Clock inverters count wherever they sit.
set on_network {}
dict for {name entry} $cells { dict incr on_network [lindex $entry 0] }
set placed_kinds {}
foreach inst [$block getInsts] { dict incr placed_kinds [[$inst getMaster] getName] }
set tree_kinds {}
dict for {master count} $on_network {
    if {[regexp {^(BUF|INV)} $master] && 2 * $count > [dict get $placed_kinds $master]} { lappend tree_kinds $master }
}
set data_cells {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match CKINV* $master] && $master ni $tree_kinds} continue
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $cells $name]} continue
    set loads [get_fanout -from [get_pins -of_objects [get_cells $name] -filter "direction == output"] -endpoints_only]
    set scan [llength [lsearch -all -regexp [lmap pin $loads { get_full_name $pin }] {/SI$}]]
    set place [expr {$scan == 0 ? "functional" : ($scan == [llength $loads] ? "scan hops" : "scan and functional")}]
    dict lappend data_cells [list [short $master] $place] $name
}
lappend lines ""
lappend lines "Clock cells in data paths, off the clock network"
lappend lines "Tree kinds: [join [lmap kind [lsort $tree_kinds] { short $kind }] {, }], and CKINV* everywhere"
set count 0
foreach key [lsort [dict keys $data_cells]] {
    set names [dict get $data_cells $key]
    incr count [llength $names]
    lappend lines [format "  %-14s %-20s %5d  %s" {*}$key [llength $names] [join [lrange $names 0 2] " "]]
}
lappend lines "Clock cells in data paths: $count"

lappend lines ""
foreach failure $failures { lappend lines "FAIL $failure" }
lappend lines [expr {[llength $failures] ? "tree: FAIL" : "tree: pass"}]

set channel [open $report w]
puts $channel [join $lines \n]
close $channel

foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} { exit 1 }
