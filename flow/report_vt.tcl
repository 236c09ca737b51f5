# SLVT SHARE
# Logic cells only: macros, taps and fillers do not count against the 35% cap. A flow stage
# sources this on its open design. Run alone, it reads the final database, writes vt.txt and
# fails over the cap.
set vt_alone [expr {[ord::get_db_block] eq "NULL"}]
if {$vt_alone} {
    source $::env(FLOW_DIR)/settings.tcl
    set database [expr {[info exists ::env(REPORT_DB)] ? $::env(REPORT_DB) : "$build/final/$top.odb"}]
    set vt_report $::env(REPORT_DIR)/vt.txt
    file delete $vt_report
    if {![file exists $database]} { puts "FAIL missing $database"; exit 1 }
    read_db $database
    if {[info exists ::env(REPORT_CASE)]} { source $::env(REPORT_CASE) }
}

set counts {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} { dict incr counts $vt }
}
set logic_cells [tcl::mathop::+ {*}[dict values $counts]]
puts [format "Vt: %d logic cells, LVT %.1f%%, RVT %.1f%%, SLVT %.1f%% (cap 35%%)" $logic_cells \
    {*}[lmap vt {L R SL} { expr {100.0 * [dict get $counts $vt] / max($logic_cells, 1)} }]]
if {!$vt_alone} return

# REPORT
set slvt_cap 35.0
set failures {}
if {!$logic_cells} { lappend failures "no logic cells in $database" }
set slvt_percent [expr {100.0 * [dict get $counts SL] / max($logic_cells, 1)}]
if {$slvt_percent > $slvt_cap} {
    lappend failures [format "SLVT is %.2f%% of the logic cells, over the cap of %.0f%%" $slvt_percent $slvt_cap]
}

set channel [open $vt_report w]
puts $channel "Threshold voltage mix, $top, [file tail $database]"
puts $channel "Logic cells, without macros, taps, fillers and decaps"
puts $channel ""
puts $channel [format "%-6s %7s %7s" flavour cells share]
foreach vt {L R SL} {
    puts $channel [format "%-6s %7d %6.2f%%" ${vt}VT [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / max($logic_cells, 1)}]]
}
puts $channel [format "%-6s %7d" all $logic_cells]
puts $channel ""
puts $channel [format "SLVT cap %.0f%%" $slvt_cap]
foreach failure $failures { puts $channel "FAIL $failure" }
puts $channel [expr {[llength $failures] ? "slvt: FAIL" : "slvt: pass"}]
close $channel

foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} { exit 1 }
