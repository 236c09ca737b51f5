# Bad input for flow/report_input_hold.tcl: the hold delay cells behind the RE stream's input
# buffers taken out, as a layout without input hold repair would have them. The inputs then need
# their data held far longer at the pins.
set block [ord::get_db_block]
set removed 0
foreach port [$block getBTerms] {
    if {![string match {re_t*} [$port getName]] || [$port getIoType] ne "INPUT"} continue
    set frontier [list [$port getNet]]
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(HB|BUF)} $master]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} continue
            if {[string match HB* $master]} {
                foreach load [$output getITerms] {
                    if {[$load isOutputSignal]} continue
                    $load disconnect
                    $load connect $net
                }
                odb::dbInst_destroy $inst
                incr removed
                lappend frontier $net
            } else {
                lappend frontier $output
            }
        }
    }
}
puts "Case: $removed hold delay cells taken out of the RE inputs"
