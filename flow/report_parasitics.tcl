# PARASITICS FOR REPORTS
# A report reads the SPEF written beside its database. The tree and global route stages write
# none, so there REPORT_PARASITICS=placement estimates them as those stages do, and the report
# marks its figures as estimates. Without either a report fails.
proc load_parasitics {database corners} {
    global platform
    set source [expr {[info exists ::env(REPORT_PARASITICS)] ? $::env(REPORT_PARASITICS) : "spef"}]
    if {$source eq "spef"} {
        set spef [file rootname $database].spef
        if {![file exists $spef]} { puts "FAIL missing $spef"; exit 1 }
        foreach corner $corners { read_spef -corner $corner $spef }
        return "extracted parasitics of [file tail $spef]"
    }
    if {$source eq "placement"} {
        source $platform/setRC.tcl
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
        return "ESTIMATED parasitics from placement"
    }
    puts "FAIL REPORT_PARASITICS is $source, not spef or placement"
    exit 1
}
