source $::env(FLOW_DIR)/settings.tcl

# FILES
# POWER_DB is a placed, clocked or final database. A final one has its SPEF beside it, and the
# others get wires estimated from placement.
set database $::env(POWER_DB)
set activity $::env(POWER_SAIF)
set out $::env(POWER_DIR)
foreach file [list $database $activity] {
    if {![file exists $file]} { puts "FAIL missing $file"; exit 1 }
}
set spef [file rootname $database].spef

# LIBRARIES
# Power is judged at TT, as sign-off does, and leakage also at SS. The macros' views are
# typical only.
set corner [expr {[info exists ::env(POWER_CORNER)] ? $::env(POWER_CORNER) : "TT"}]
foreach file [corner_libraries $corner] { read_liberty $file }

# DESIGN
# The functional mode's constraints give the port loads that sign-off uses.
read_db $database
set ::clock_tree_built 1
read_sdc [file dirname $::env(FLOW_DIR)]/constraints/func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {[file exists $spef]} {
    read_spef $spef
    set wires "extracted"
} else {
    estimate_parasitics -placement
    set wires "estimated from placement"
}

# ACTIVITY
# The workload's gate-level run on this database's netlist, from the testbench top down.
read_saif -scope power_tb/bench/dut $activity

# TOTALS
set block [ord::get_db_block]
set groups {sequential 0 clock 0 combinational 0 macro 0}
set leakage 0
set unannotated 0
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w\toutput_toggles_per_cycle"
set period [expr {[get_property [get_clocks clk] period] * 1e-12}]
foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    set name [get_full_name $inst]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} continue
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leak total
    if {[regexp {^fake} $cell]} {
        set group macro
    } elseif {[regexp {^(SDF|DFF)} $cell]} {
        set group sequential
    } elseif {[regexp {^(ICG|clkbuf|clkload|clkinv)} $cell] || [regexp {^clk(buf|load|inv)} $name]} {
        set group clock
    } else {
        set group combinational
    }
    dict set groups $group [expr {[dict get $groups $group] + $total}]
    if {$group ne "macro"} { set leakage [expr {$leakage + $leak}] }

    # Toggles a cycle of the first output
    set toggles ""
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        lassign [get_property $pin activity] density duty origin
        if {$origin ni {saif user}} { incr unannotated }
        set toggles [format %.4f [expr {$density * $period}]]
        break
    }
    puts $table [join [list $name $cell $group $internal $switching $leak $total $toggles] \t]
}
close $table

set cells [expr {[dict get $groups sequential] + [dict get $groups clock] + [dict get $groups combinational]}]
set summary [open $out/summary.txt w]
puts $summary "database $database"
puts $summary "wires $wires"
foreach group {sequential clock combinational macro} {
    puts $summary [format "%s_mw %.3f" $group [expr {1e3 * [dict get $groups $group]}]]
}
puts $summary [format "cell_mw %.3f" [expr {1e3 * $cells}]]
puts $summary [format "cell_leakage_mw %.4f" [expr {1e3 * $leakage}]]
puts $summary "outputs_without_activity $unannotated"
close $summary
report_power

# CLOCK TREE
# Each buffer, inverter and gate of the tree with its level below the clock port and the
# registers it drives directly.
set tree [open $out/clock_tree.tsv w]
puts $tree "instance\tcell\tlevel\tregisters"
set front [list [$block findNet clk]]
set level 1
while {[llength $front]} {
    set next {}
    foreach net $front {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|INV|CKINV|ICG)} $master]} continue
            set registers 0
            foreach out [$inst getITerms] {
                if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
                lappend next [$out getNet]
                foreach load [[$out getNet] getITerms] {
                    if {[string match SDF* [[[$load getInst] getMaster] getName]]} { incr registers }
                }
            }
            puts $tree [join [list [$inst getName] $master $level $registers] \t]
        }
    }
    set front $next
    incr level
}
close $tree
