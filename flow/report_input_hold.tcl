source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/report_parasitics.tcl

# FILES
set database [expr {[info exists ::env(REPORT_DB)] ? $::env(REPORT_DB) : "$build/final/$top.odb"}]
set report $::env(REPORT_DIR)/input_hold.txt
file delete $report
foreach file [list $database $::env(REPORT_SDC)] {
    if {![file exists $file]} { puts "FAIL missing $file"; exit 1 }
}

# DESIGN AT FF
# One corner in the session, so that nothing of the slow corner reaches the fast clock.
define_corners fast
foreach file [corner_libraries FF] { read_liberty -corner fast $file }
read_db $database
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set parasitics [load_parasitics $database fast]

# HOLD NEEDED AT THE PINS
# An input that changes right at the edge of clk at the pin needs its data held for the late
# capture clock and the hold time, less its shortest path. With the input delay at 0 from clk
# itself and no hold uncertainty, the worst hold slack of each input is that need, negated.
set_clock_uncertainty -hold 0 [get_clocks clk]
# The bars are release 1.1's needs, measured so on its layout (run timing-01).
set groups {
    "RE stream" {{re_tdata[*] re_tuser[*] re_tlast re_tvalid} 148.6}
    "res_tready" {{res_tready} 153.9}
}
set lines [list "Hold needed at the input pins at FF, $top, [file tail $database] with $parasitics" ""]
lappend lines [format "%-12s %7s  %9s  %7s  %s" inputs count "need ps" "bar ps" "worst input"]
set failures 0
dict for {group entry} $groups {
    lassign $entry pattern bar
    set ports [get_ports $pattern]
    set_input_delay 0 -min -clock clk $ports
    set worst ""
    set worst_need -inf
    foreach port $ports {
        set path [lindex [find_timing_paths -from $port -path_delay min -corner fast] 0]
        if {$path eq ""} { puts "FAIL no hold path from [get_full_name $port]"; incr failures; continue }
        set need [expr {-[get_property $path slack]}]
        if {$need > $worst_need} {
            set worst_need $need
            set worst [get_full_name $port]
        }
    }
    lappend lines [format "%-12s %7d  %9.1f  %7s  %s" $group [llength $ports] $worst_need $bar $worst]
    if {$bar ne "" && $worst_need > $bar} {
        lappend lines [format "FAIL %s needs %.1f ps of hold at the pin, over %.1f ps" $group $worst_need $bar]
        incr failures
    }
}
# A miss that signoff/pending lists under the key input_hold stands as pending.
set listed 0
set pending_file [file join [file dirname $::env(FLOW_DIR)] signoff pending]
if {$failures && [file exists $pending_file]} {
    set channel [open $pending_file]
    foreach row [split [read $channel] \n] {
        if {[regexp {^input_hold\s+\S} $row]} { set listed 1 }
    }
    close $channel
}
if {$listed} {
    lappend lines "input_hold: pending (signoff/pending)"
    set failures 0
} else {
    lappend lines [expr {$failures ? "input_hold: FAIL" : "input_hold: pass"}]
}
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
if {$failures} { exit 1 }
