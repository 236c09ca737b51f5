source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/report_parasitics.tcl

# FILES
set database [expr {[info exists ::env(REPORT_DB)] ? $::env(REPORT_DB) : "$build/final/$top.odb"}]
set table $::env(REPORT_DIR)/hold_buffers.tsv
file delete $table
foreach file [list $database $::env(REPORT_SDC)] {
    if {![file exists $file]} { puts "FAIL missing $file"; exit 1 }
}

# DESIGN AT FF
define_corners fast
foreach file [corner_libraries FF] { read_liberty -corner fast $file }
read_db $database
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
# Hold repair runs with scan_en free, so that it sees the shift hops and the scan enable's own
# paths. The report frees it too, or the buffers on scan_en would have no timed path.
unset_case_analysis [get_ports scan_en]
set parasitics [load_parasitics $database fast]
set block [ord::get_db_block]

# REGISTER CLOCKS
# The leaf net at each register's clock pin, and whether a clock gate lies above it.
set clocking {}
proc walk {net gated} {
    global clocking
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin_name [[$iterm getMTerm] getName]
        if {[regexp {^(BUF|INV|CKINV|ICG)} $master] && $pin_name in {A CLK}} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    walk [$out getNet] [expr {$gated || [string match ICG* $master]}]
                }
            }
        } elseif {$pin_name eq "CLK"} {
            dict set clocking [string map {\\ {}} [$inst getName]] [list [$net getName] $gated]
        }
    }
}
walk [[$block findBTerm clk] getNet] 0
if {![dict size $clocking]} { puts "FAIL no registers below clk"; exit 1 }

proc instance_of {pin} {
    if {[string first / $pin] < 0} { return $pin }
    regsub {/[^/]+$} $pin {}
}

# HOLD BUFFERS
# Each buffer is counted once, by the worst hold path through it at FF: that path's endpoint and
# startpoint decide its kind. Buffers named as flow/cell_origins.py names them.
set rows {}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set macros [string map {\\ {}} [$inst getName]] 1 }
}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^(hold|input_hold)} $name]} continue
    set master [[$inst getMaster] getName]
    set cell [get_cells $name]
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set endpoints [llength [get_fanout -from $output -endpoints_only]]
    set path [lindex [find_timing_paths -through $input -path_delay min] 0]
    if {$path eq ""} {
        lappend rows [list $name $master "no timed path" - - $endpoints -]
        continue
    }
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set start_instance [instance_of $start]
    set end_instance [instance_of $end]
    if {$start eq $start_instance || $end eq $end_instance} {
        set kind "ports"
    } elseif {[string match */SI $end]} {
        set same [expr {[dict exists $clocking $start_instance] && [dict exists $clocking $end_instance]
            && [lindex [dict get $clocking $start_instance] 0] eq [lindex [dict get $clocking $end_instance] 0]}]
        set kind [expr {$same ? "scan hop within a leaf" : "scan hop across leaves"}]
    } elseif {[dict exists $clocking $end_instance] && [lindex [dict get $clocking $end_instance] 1]} {
        set kind "gated register"
    } elseif {[dict exists $macros $end_instance]} {
        set kind "functional into a macro"
    } else {
        set kind "functional"
    }
    lappend rows [list $name $master $kind $start_instance $end_instance $endpoints [format %.1f [get_property $path slack]]]
}

set channel [open $table w]
puts $channel "# Hold buffers of $top at FF by the worst hold path through each, [file normalize $database]"
puts $channel "# [file tail $::env(REPORT_SDC)] with scan_en free, $parasitics"
puts $channel [join {buffer cell kind start end endpoints slack_ps} \t]
foreach row $rows { puts $channel [join $row \t] }
close $channel
puts "Hold buffers: [llength $rows] written to $table"
