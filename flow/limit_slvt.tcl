# SLVT CAP
# Repairs may take SLVT where a path still fails. If that brings SLVT over its share of the logic
# cells, the SLVT cells with the most setup slack go back to their LVT twins, and a repair
# without SLVT then mends what that cost. Spare gates count in the share but keep their flavour,
# and so do the clock tree's drivers and gates.
proc clock_driver {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

set logic_cells 0
set slvt_count 0
set slvt_cells {}
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || ![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} continue
    incr logic_cells
    if {$vt ne "SL"} continue
    incr slvt_count
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {[$inst isDoNotTouch] || [clock_driver $inst]} continue
    set slack 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set slack [expr {min($slack, [get_property $pin slack_max])}]
    }
    lappend slvt_cells [list $cell $slack [string range $name 0 end-2]L]
}
set excess [expr {min([llength $slvt_cells], $slvt_count - int($slvt_share * $logic_cells))}]
if {$excess > 0} {
    foreach entry [lrange [lsort -real -decreasing -index 1 $slvt_cells] 0 [expr {$excess - 1}]] {
        lassign $entry cell slack twin
        replace_cell $cell [lindex [get_lib_cells */$twin] 0]
    }
    puts "Vt: $excess SLVT cells back to LVT, to hold SLVT at [expr {100 * $slvt_share}]% of $logic_cells cells"
    set_dont_use {*_ASAP7_75t_SL}
    repair_setup
    unset_dont_use {*_ASAP7_75t_SL}
}
