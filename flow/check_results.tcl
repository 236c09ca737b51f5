source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/load.tcl

# PENDING LIST
# One row a key and its reason. A key is DESIGN:CHECK or DESIGN:CHECK:ITEM with * allowed,
# or a word of the project's own scripts. A row that does not read so fails the gate, because
# it could hide a miss behind a key that nothing matches.
set pending_file [expr {[info exists ::env(GATE_PENDING)] ? $::env(GATE_PENDING) : "signoff/pending"}]
set pending {}
set unparsed {}
if {[file exists $pending_file]} {
    set file [open $pending_file]
    set number 0
    while {[gets $file line] >= 0} {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[regexp {^([A-Za-z0-9_*-]+(:[a-z_]+(:\S+)?)?)\s+(\S.*)$} $line -> key]} {
            lappend pending $key
        } else {
            lappend unparsed "$pending_file:$number"
        }
    }
    close $file
}

set passed 0
set failed 0
set waived 0
proc verdict {check ok detail} {
    global passed failed waived pending top
    set listed 0
    foreach key $pending {
        lassign [split $key :] name listed_check
        if {[string match $name $top] && $listed_check eq $check} { set listed 1 }
    }
    if {$ok} {
        incr passed
        set word ok
    } elseif {$listed} {
        incr waived
        set word pending
    } else {
        incr failed
        set word FAIL
    }
    puts [format "%-8s %-12s %s" $word $check $detail]
}

verdict pending [expr {![llength $unparsed]}] "[llength $pending] rows; unreadable rows: $unparsed"

# DESIGN
set database [expr {[info exists ::env(GATE_DB)] ? $::env(GATE_DB) : "$build/final/$top.odb"}]
read_db $database
if {[info exists ::env(GATE_CASE)]} { source $::env(GATE_CASE) }
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# CONSTRAINTS
# Every object query of the SDC is watched while it is read. An empty answer means a
# constraint that applies to nothing.
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename ::$query ::watched_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [::watched_QUERY {*}$args]
        if {![llength $found]} { lappend ::unmatched "QUERY $args" }
        return $found
    }]
}
set ::clock_tree_built 1
read_sdc $sdc
foreach query $queries {
    rename ::$query {}
    rename ::watched_$query ::$query
}
verdict sdc [expr {![llength $unmatched]}] "queries of [file tail $sdc] that find nothing: [lrange $unmatched 0 9]"

# ENDPOINTS
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
set unconstrained {}
foreach line [split $text \n] {
    if {[regexp {^\s+(\S+)$} $line -> endpoint]} { lappend unconstrained $endpoint }
}
verdict constrained [expr {![regexp -nocase {unconstrained} $text]}] \
    "unconstrained endpoints: [llength $unconstrained] [lrange $unconstrained 0 9]"

# SLACK
# The flow's constraints at both corners, on extracted wires.
with_output_to_variable text {report_worst_slack -max -digits 1}
regexp {worst slack max (\S+)} $text -> setup
with_output_to_variable text {report_worst_slack -min -digits 1}
regexp {worst slack min (\S+)} $text -> hold
verdict slack [expr {$setup >= 0 && $hold >= 0}] [format "setup %.1f ps, hold %.1f ps, both corners" $setup $hold]

# MACROS
# Inside the core, on the manufacturing grid, fixed, and clear of each other.
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set illegal {}
foreach inst $macros {
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] &&
        [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    set on_grid [expr {$grid <= 0 || ($x % $grid == 0 && $y % $grid == 0)}]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    if {!$inside || !$on_grid || !$fixed} { lappend illegal [$inst getName] }
    foreach other $macros {
        if {$other eq $inst} break
        set keep [$other getBBox]
        if {[$box xMax] > [$keep xMin] && [$box xMin] < [$keep xMax] &&
            [$box yMax] > [$keep yMin] && [$box yMin] < [$keep yMax]} {
            lappend illegal "[$inst getName] over [$other getName]"
        }
    }
}
verdict macros [expr {[llength $macros] && ![llength $illegal]}] "[llength $macros] macros; illegal: [lrange $illegal 0 9]"

# SUPPLY PINS
set open_supply {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} { lappend open_supply [$inst getName]/[[$iterm getMTerm] getName] }
    }
}
foreach net {VDD VSS} {
    if {[catch { check_power_grid -net $net }]} { lappend open_supply "grid $net" }
}
verdict grid [expr {![llength $open_supply]}] "supply pins off their net: [llength $open_supply] [lrange $open_supply 0 9]"

# ROUTING
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
verdict routing [expr {![llength $unrouted]}] "nets without wires: [llength $unrouted] [lrange $unrouted 0 9]"

# The last detailed route is the ECO round's, over the whole design.
set report $build/6_3_eco_drc.rpt
set violations -1
if {[file exists $report]} {
    set file [open $report]
    set text [read $file]
    close $file
    set violations [regexp -all -line {^\s*violation type} $text]
    if {$violations == 0 && [string trim $text] ne ""} { set violations -1 }
}
verdict routing [expr {$violations == 0}] \
    [expr {$violations < 0 ? "$report is missing or unreadable" : "router violations: $violations"}]

puts "$passed passed, $waived pending, $failed failed"
if {$failed} { exit 1 }
