# Bad input for flow/report_fanout.tcl: the eight copies of commutator 3's select merged into the
# first, as synthesis would merge them if they were not kept. That copy then drives every load.
set block [ord::get_db_block]
set copies {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match {u_fft.g_select\[3\].u_select.g_copy*} $name]} { lappend copies $inst }
}
set kept [[[lindex $copies 0] findITerm QN] getNet]
foreach inst [lrange $copies 1 end] {
    set net [[$inst findITerm QN] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $kept
    }
}
puts "Case: [llength $copies] select copies merged into [[lindex $copies 0] getName]"
