# REGISTER FANOUT
# Loads of each register, counted through buffers and inverters so that a tree cannot hide them.
# Scan inputs are left out. Sets fanout_over, the registers above the limit with their counts.
proc register_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { incr count [register_loads [$out getNet]] }
            }
        } elseif {[[$iterm getMTerm] getName] ne "SI"} {
            incr count
        }
    }
    return $count
}

set fanout_limit 24
set fanout_over {}
set fanout_registers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    incr fanout_registers
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} continue
    set loads [register_loads $net]
    if {$loads > $fanout_limit} { lappend fanout_over [list $inst $loads] }
}
set fanout_over [lsort -integer -decreasing -index 1 $fanout_over]
puts "Fanout: [llength $fanout_over] of $fanout_registers registers drive more than $fanout_limit loads"
foreach entry [lrange $fanout_over 0 19] {
    puts [format "Fanout: %5d %s" [lindex $entry 1] [[lindex $entry 0] getName]]
}
