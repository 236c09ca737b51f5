# SCAN HOPS
# SDFH has only QN, so every hop inverts. A flop whose QN drives nothing gets a net of its own.
proc hop_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]__scan]
        $iterm connect $net
    }
    return $net
}

# Drivers left without loads go, back through the buffers and ties that served them alone.
proc drop_dead {net {kinds {TIE BUF INV CKINV HB}}} {
    if {[llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} return
    }
    set inputs {}
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        if {![regexp "^([join $kinds |])" [[$driver getMaster] getName]]} return
    }
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        foreach input [$driver getITerms] {
            if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL"} { lappend inputs [$input getNet] }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] { drop_dead $input $kinds }
}
