source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report_parasitics.tcl

# FILES
set database [expr {[info exists ::env(REPORT_DB)] ? $::env(REPORT_DB) : "$build/final/$top.odb"}]
set report $::env(REPORT_DIR)/clock.txt
file delete $report
foreach file [list $database $::env(REPORT_SDC)] {
    if {![file exists $file]} { puts "FAIL missing $file"; exit 1 }
}

# DESIGN
read_db $database
if {[info exists ::env(REPORT_CASE)]} { source $::env(REPORT_CASE) }
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set parasitics [load_parasitics $database {slow fast}]

# CLOCK PINS
# The register files' write clocks have no clock-to-output arc, so the macros' clock pins are
# taken by name rather than from the timer's registers.
set sinks {registers {} macros {}}
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [string map {\\ {}} [$inst getName]]
    dict set macros $name 1
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {[regexp {^[rw]?clk$} $pin_name]} { dict lappend sinks macros [get_pins $name/$pin_name] }
    }
}
set clock_pin {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[dict exists $macros $name] || [get_property $cell is_clock_gate]} continue
    dict lappend sinks registers $pin
    dict set clock_pin $name $pin
}

# ARRIVALS
# Each is the rising edge of clk at the pin, midway between the early and the late arrival, as
# the port budgets take it.
set failures {}
set unread {}
set arrival {}
foreach corner {slow fast} {
    dict for {kind pins} $sinks {
        foreach pin $pins {
            with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
            if {[regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
                dict set arrival $corner [get_full_name $pin] [expr {($early + $late) / 2.0}]
            } else {
                lappend unread "$corner [get_full_name $pin]"
            }
        }
    }
}
if {[llength $unread]} {
    lappend failures "no clock arrival read at [llength $unread] pins, first [lindex $unread 0]"
}
if {![llength [dict get $sinks registers]]} { lappend failures "no registers on clk" }
if {![llength [dict get $sinks macros]]} { lappend failures "no macro clock pins on clk" }

proc arrivals {corner pins} {
    global arrival
    set times {}
    foreach pin $pins {
        set name [get_full_name $pin]
        if {[dict exists $arrival $corner $name]} { lappend times [dict get $arrival $corner $name] }
    }
    return $times
}

# PORT REGISTERS
# Registers that capture from an input port or launch to an output port, at each end of the
# strip. Scan ports are left out, since scan_en holds them in functional mode. The slow corner's
# window is release 2.0's bar, the fast corner's sign-off's.
set port_window {slow 10.0 fast 30.0}
set port_registers {}
set ends {
    west {{re_tdata[*] re_tuser[*] re_tlast re_tvalid rst_n} {re_tready}}
    east {{res_tready} {res_tdata[*] res_tlast res_tvalid}}
}
foreach {end ports} $ends {
    lassign $ports inputs outputs
    set found {}
    set pins [concat [get_fanout -from [get_ports $inputs] -endpoints_only] \
        [get_fanin -to [get_ports $outputs] -startpoints_only]]
    foreach pin $pins {
        if {![regexp {^(.*)/[^/]+$} [get_full_name $pin] -> name]} continue
        if {[dict exists $clock_pin $name]} { dict set found $name 1 }
    }
    dict set port_registers $end [dict keys $found]
    if {![dict size $found]} { lappend failures "no port registers found at the $end end" }
}

# REPORT
set register_mean {}
set lines {}
lappend lines "Clock tree, $top, [file tail $database]"
lappend lines "Rising clk at the clock pins, midway between early and late, [file tail $::env(REPORT_SDC)] with $parasitics"
lappend lines ""
lappend lines [format "%-6s  %-16s  %6s  %8s  %8s  %8s  %8s" corner sinks count "min ps" "max ps" "mean ps" "skew ps"]
foreach corner {slow fast} {
    set groups [list registers [dict get $sinks registers] "macro clock pins" [dict get $sinks macros] \
        all [concat [dict get $sinks registers] [dict get $sinks macros]]]
    foreach {label pins} $groups {
        set times [arrivals $corner $pins]
        if {![llength $times]} continue
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        lappend lines [format "%-6s  %-16s  %6d  %8.1f  %8.1f  %8.1f  %8.1f" $corner $label [llength $times] $low $high $mean [expr {$high - $low}]]
        if {$label eq "registers"} { dict set register_mean $corner $mean }
    }
}

lappend lines ""
lappend lines [format "Port registers against the mean register arrival, limits %.1f ps at slow and %.1f ps at fast" \
    [dict get $port_window slow] [dict get $port_window fast]]
lappend lines [format "%-6s  %-4s  %9s  %11s  %9s  %s" corner end registers "earliest ps" "latest ps" "furthest register"]
foreach corner {slow fast} {
    if {![dict exists $register_mean $corner]} continue
    set mean [dict get $register_mean $corner]
    dict for {end names} $port_registers {
        set offsets {}
        foreach name $names {
            set pin_name [get_full_name [dict get $clock_pin $name]]
            if {![dict exists $arrival $corner $pin_name]} continue
            set offset [expr {[dict get $arrival $corner $pin_name] - $mean}]
            lappend offsets [list $name $offset]
            if {abs($offset) > [dict get $port_window $corner]} {
                lappend failures [format "%s %s: %s is %+.1f ps from the mean arrival" $corner $end $name $offset]
            }
        }
        if {![llength $offsets]} continue
        set sorted [lsort -real -index 1 $offsets]
        set earliest [lindex $sorted 0 1]
        set latest [lindex $sorted end 1]
        set furthest [lindex [expr {abs($earliest) > abs($latest) ? [lindex $sorted 0] : [lindex $sorted end]}] 0]
        lappend lines [format "%-6s  %-4s  %9d  %+11.1f  %+9.1f  %s" $corner $end [llength $offsets] $earliest $latest $furthest]
    }
}
lappend lines ""
foreach failure [lrange $failures 0 19] { lappend lines "FAIL $failure" }
if {[llength $failures] > 20} { lappend lines "FAIL and [expr {[llength $failures] - 20}] more" }
lappend lines [expr {[llength $failures] ? "clock: FAIL" : "clock: pass"}]

set channel [open $report w]
puts $channel [join $lines \n]
close $channel

foreach failure [lrange $failures 0 19] { puts "FAIL $failure" }
if {[llength $failures]} { exit 1 }
