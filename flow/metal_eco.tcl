source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/load.tcl
read_db $::env(ECO_BASE_DB)

set block [ord::get_db_block]
set eco $::env(ECO_DIR)
set changes {}
set created [dict create]
set losing [dict create]

# EDITS
# Only connections change. Every cell, filler included, keeps its master and place.
proc inst_of {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "metal_eco: no instance $name in the base layout" }
    return $inst
}

# Each change is listed for the router: a net that loses a pin, with the pin's box, and a net
# that gains one. New nets are routed whole.
proc lose {iterm} {
    global changes losing
    set net [$iterm getNet]
    if {$net eq "NULL"} return
    set box [$iterm getBBox]
    lappend changes [list lose [$net getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    dict set losing [$net getName] 1
}

proc gain {iterm} {
    global changes created
    set net [$iterm getNet]
    if {[dict exists $created [$net getName]]} return
    lappend changes [list gain [$net getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}

proc cluster_of {inst} {
    if {![regexp {^(spare_[0-9]+)_} [$inst getName] -> cluster]} {
        error "metal_eco: [$inst getName] is not a spare, so it has no tie nets"
    }
    return $cluster
}

proc net_of {inst text} {
    set block [ord::get_db_block]
    if {[regexp {^qn:(.*)$} $text -> flop]} {
        set net [[[inst_of $flop] findITerm QN] getNet]
    } elseif {[regexp {^const:([01])$} $text -> value]} {
        set net [$block findNet [cluster_of $inst]_level$value]
    } else {
        set net [$block findNet $text]
    }
    if {$net eq "NULL"} { error "metal_eco: no net $text for [$inst getName]" }
    return $net
}

proc eco_net {name} {
    global changes created
    odb::dbNet_create [ord::get_db_block] $name
    dict set created $name 1
    lappend changes [list new $name]
}

proc eco_flop {spare register} {
    puts "metal_eco: $register on $spare"
}

# A spare's inputs leave their cluster's tie nets. The tie nets stay dont_touch, so each is
# released for the edit and marked again.
proc eco_untie {name} {
    set inst [inst_of $name]
    set cluster [cluster_of $inst]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || ![string match ${cluster}_level* [$net getName]]} continue
        $net setDoNotTouch 0
        $inst setDoNotTouch 0
        lose $iterm
        $iterm disconnect
    }
}

proc eco_connect {name pin text} {
    set inst [inst_of $name]
    if {$pin eq "D" && [[ord::get_db_block] findInst ${name}_copy1] ne "NULL"} {
        error "metal_eco: $name has register copies, which the stage does not follow"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "metal_eco: $name has no pin $pin" }
    set net [net_of $inst $text]
    $net setDoNotTouch 0
    $inst setDoNotTouch 0
    if {[$iterm getNet] ne "NULL"} {
        lose $iterm
        $iterm disconnect
    }
    $iterm connect $net
    gain $iterm
}

source $eco/edits.tcl

foreach inst [$block getInsts] {
    if {[regexp {^spare_[0-9]+_tie} [$inst getName]]} { $inst setDoNotTouch 1 }
}

# CHANGES
# The wires of every net stay. The router trims what led to a lost pin and adds only the new
# connections, so that the layers that an ECO holds keep every shape.
foreach name [dict keys $losing] {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend changes [list term $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend changes [list term $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set file [open $eco/changes.txt w]
foreach change $changes {
    set net [$block findNet [lindex $change 1]]
    if {[$net getSigType] in {POWER GROUND CLOCK}} { error "metal_eco: the edits touch [$net getName], a [$net getSigType] net" }
    puts $file [join $change \t]
}
close $file
puts "metal_eco: [llength $changes] changes to route"

write_db $eco/patched.odb
write_def $eco/patched.def
