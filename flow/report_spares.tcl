source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/load.tcl
read_db $::env(REPORT_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(REPORT_DIR)/spares.txt w]
set list [open $::env(REPORT_DIR)/spares.tsv w]
puts $list "name\tkind\tmaster\tx_um\ty_um\tstate"

# SPARES
# A spare is free while it stands where it was placed, with every input on its cluster's tie net
# and its output open. A flop's output drives its scan hop alone, and its clock comes from the tree.
set kinds [lmap entry $spare_cells { lindex $entry 0 }]

# A scan hop may pass hold buffers and inverters on its way to the next scan input or a scan output.
proc scan_hop_only {net} {
    foreach bterm [$net getBTerms] {
        if {![string match scan_out* [$bterm getName]]} { return 0 }
    }
    foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        set master [[$load getInst] getMaster]
        if {[[$load getMTerm] getName] eq "SI"} continue
        if {![regexp {^(BUF|HB|INV)} [$master getName]]} { return 0 }
        foreach output [[$load getInst] getITerms] {
            if {[$output isOutputSignal] && ![scan_hop_only [$output getNet]]} { return 0 }
        }
    }
    return 1
}
set clusters [dict create]
set problems {}
set free [dict create]
set used [dict create]
set area 0.0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(spare_[0-9]+)_([a-z]+?)([0-9]*)$} $name -> cluster kind index]} continue
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    dict lappend clusters $cluster [list $x $y]
    if {$kind eq "tie"} continue
    if {[$inst getPlacementStatus] ne "FIRM"} { lappend problems "$name not fixed" }

    set state free
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            if {$kind eq "flop"} {
                if {$net eq "NULL"} { lappend problems "$name/$pin open, no scan hop"; continue }
                if {![scan_hop_only $net]} { set state used }
            } elseif {$net ne "NULL"} {
                set state used
            }
        } elseif {[$iterm isInputSignal]} {
            set expected [expr {$kind eq "flop" ? [dict get {D level0 SI {} SE scan_en CLK {}} $pin] : "level[dict get $spare_tie_values $kind]"}]
            if {$net eq "NULL"} {
                lappend problems "$name/$pin open"
            } elseif {$expected eq "scan_en"} {
                if {[string match spare_* [$net getName]]} { lappend problems "$name/SE on [$net getName]" }
            } elseif {$expected ne "" && [$net getName] ne "${cluster}_$expected"} {
                set state used
            } elseif {$pin eq "CLK" && [$net getSigType] ne "CLOCK"} {
                lappend problems "$name/CLK on [$net getName], not a clock net"
            }
        }
    }
    if {$kind ne "flop" && ![$inst isDoNotTouch]} { lappend problems "$name not dont_touch" }
    dict lappend $state $kind [list $name $x $y]
    puts $list [format "%s\t%s\t%s\t%.3f\t%.3f\t%s" $name $kind [$master getName] $x $y $state]
}
close $list

# COVERAGE
# Distance from each standard cell of the design to the nearest free spare of each kind.
proc nearest {points x y} {
    set best 1e9
    foreach point $points {
        set distance [expr {hypot([lindex $point 1] - $x, [lindex $point 2] - $y)}]
        if {$distance < $best} { set best $distance }
    }
    return $best
}
set free_points [dict create]
foreach kind $kinds {
    dict set free_points $kind [expr {[dict exists $free $kind] ? [dict get $free $kind] : {}}]
}
set worst [dict create]
set control_worst 0.0
set cells 0
set step 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set name [$inst getName]
    if {[string match spare_* $name] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    if {[incr step] % 8} continue
    incr cells
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set control 0
    foreach prefix $spare_control_units {
        if {[string match $prefix.* $name]} { set control 1; break }
    }
    foreach kind $kinds {
        set distance [nearest [dict get $free_points $kind] $x $y]
        if {![dict exists $worst $kind] || $distance > [dict get $worst $kind]} { dict set worst $kind $distance }
        if {$control && $distance > $control_worst} { set control_worst $distance }
    }
}

# REPORT
set total 0
foreach kind $kinds { incr total [llength [dict get $free_points $kind]] }
set used_count 0
foreach kind [dict keys $used] { incr used_count [llength [dict get $used $kind]] }
puts $out [format "Spare cells: %d clusters, %d free and %d used, %.1f um2 with tie cells" \
    [dict size $clusters] $total $used_count $area]
puts $out ""
puts $out [format "%-6s %-24s %6s %6s %12s" kind master free used worst_um]
foreach entry $spare_cells {
    lassign $entry kind master
    set used_here [expr {[dict exists $used $kind] ? [llength [dict get $used $kind]] : 0}]
    puts $out [format "%-6s %-24s %6d %6d %12.1f" $kind $master [llength [dict get $free_points $kind]] \
        $used_here [dict get $worst $kind]]
}
puts $out ""
puts $out [format "Nearest free spare of each kind: at most %.1f um from any of %d sampled cells, %.1f um from the control units" \
    [tcl::mathfunc::max {*}[dict values $worst]] $cells $control_worst]
foreach problem $problems { puts $out "FAIL $problem" }
close $out
if {[llength $problems]} { error "spares: [llength $problems] problems, first: [lindex $problems 0]" }
