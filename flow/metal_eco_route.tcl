source $::env(FLOW_DIR)/settings.tcl
set eco $::env(ECO_DIR)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $eco/pruned.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set layers $::env(ECO_LAYERS)
lassign [split $layers -] bottom top
set eco_layers {}
for {set level [string range $bottom 1 end]} {$level <= [string range $top 1 end]} {incr level} { lappend eco_layers M$level }

# CHANGES
set new_nets [dict create]
set gains [dict create]
set file [open $eco/changes.txt]
foreach line [split [string trim [read $file]] \n] {
    set fields [split $line \t]
    switch [lindex $fields 0] {
        new { dict set new_nets [lindex $fields 1] 1 }
        gain { dict lappend gains [lindex $fields 1] [lrange $fields 2 3] }
    }
}
close $file
set file [open $eco/rerouted.txt]
foreach name [split [string trim [read $file]] \n] {
    if {$name ne ""} { dict set new_nets $name 1 }
}
close $file

# A tap whose last routing failed the marker check joins its net's next nearest wire.
set skips [dict create]
if {[file exists $eco/anchor_skip.txt]} {
    set file [open $eco/anchor_skip.txt]
    foreach name [split [string trim [read $file]] \n] {
        if {$name ne ""} { dict incr skips $name }
    }
    close $file
}

# TAPS
# New pins of an existing net go onto a tap net of their own, which is routed from them to a pin
# made of the net's wire on the ECO's layers nearest to them. The net keeps every other shape, so
# that the router sees the tap against its own net only where the two meet.
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set anchors [dict create]
set taps [open $eco/taps.txt w]
set count 0
# New pins of one net more than 15 um apart go onto taps of their own, each to its nearest wire.
proc pin_centre {block pin} {
    set box [[[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
set groups {}
set last_tap [dict create]
foreach {name pins} $gains {
    if {[dict exists $new_nets $name]} continue
    set clusters {}
    foreach pin $pins {
        lassign [pin_centre $block $pin] px py
        set joined 0
        for {set i 0} {$i < [llength $clusters]} {incr i} {
            foreach other [lindex $clusters $i] {
                lassign [pin_centre $block $other] ox oy
                if {abs($px - $ox) + abs($py - $oy) <= 15000} {
                    lset clusters $i [concat [lindex $clusters $i] [list $pin]]
                    set joined 1
                    break
                }
            }
            if {$joined} break
        }
        if {!$joined} { lappend clusters [list $pin] }
    }
    foreach cluster $clusters { lappend groups $name $cluster }
}
foreach {name pins} $groups {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} { error "metal_eco: $name gains pins but has no wires to join" }
    set x 0
    set y 0
    foreach pin $pins {
        set box [[[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $pins]}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $pins]}]
    }
    # The nearest wire of at least 0.5 um, which leaves the router room to reach it.
    set candidates {}
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ni $eco_layers} continue
        set dx [expr {max([$shape xMin] - $x, $x - [$shape xMax], 0)}]
        set dy [expr {max([$shape yMin] - $y, $y - [$shape yMax], 0)}]
        set length [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
        set here [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        # A wire that another tap of the net has taken is left to it.
        if {[dict exists $anchors $name] && [dict exists [dict get $anchors $name] $here]} continue
        lappend candidates [list [expr {$dx + $dy + ($length < 500 ? 1e9 : 0)}] $here]
    }
    set long 0
    foreach candidate $candidates {
        if {[lindex $candidate 0] < 1e9} { incr long }
    }
    if {!$long && [dict exists $last_tap $name]} {
        # Every wire of 0.5 um or more is another tap's, so these pins join the last one. What
        # is left is a via landing or a stub beside that tap's pin, where the router finds no
        # access point.
        foreach pin $pins {
            set iterm [[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]]
            $iterm disconnect
            $iterm connect [dict get $last_tap $name]
        }
        continue
    }
    if {![llength $candidates]} { error "metal_eco: $name has no wire on $layers to join" }
    set rank [expr {[dict exists $skips $name] ? [dict get $skips $name] % [llength $candidates] : 0}]
    set boxes [lmap candidate [lrange [lsort -real -index 0 $candidates] $rank $rank] { lindex $candidate 1 }]
    # The net's shorter wires (0.1 um or more, so no patch) that meet the chosen one join the pin,
    # such as the stub above a driver's pin, so that the tap may leave from them too.
    lassign [lindex $boxes 0] alayer ax0 ay0 ax1 ay1
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ni $eco_layers} continue
        set here [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        set length [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
        if {$here in $boxes || $length < 100} continue
        if {[dict exists $anchors $name] && [dict exists [dict get $anchors $name] $here]} continue
        if {[$shape xMin] <= $ax1 && [$shape xMax] >= $ax0 && [$shape yMin] <= $ay1 && [$shape yMax] >= $ay0} {
            lappend boxes $here
        }
    }
    foreach box $boxes { dict set anchors $name $box 1 }

    set tap [odb::dbNet_create $block eco_tap_$count]
    dict set last_tap $name $tap
    foreach pin $pins {
        set iterm [[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]]
        $iterm disconnect
        $iterm connect $tap
    }
    set bterm [odb::dbBTerm_create $tap eco_anchor_$count]
    $bterm setIoType INPUT
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
    }
    $bpin setPlacementStatus PLACED
    puts $taps "eco_tap_$count $name"
    incr count
}
close $taps

# HELD WIRES
# The router moves the wires of nets beside those it routes, so every other net becomes
# special here, with its shapes as fixed boxes. A net's anchor shape is left to its tap's pin.
set held 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $new_nets $name] || [string match eco_tap_* $name] || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        $net setSpecial
        continue
    }
    set skip [expr {[dict exists $anchors $name] ? [dict get $anchors $name] : {}}]
    set special [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
            set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            set box [odb::dbSBox_create $special [$shape getTechVia] $x $y NONE]
            if {[$box xMin] != [$shape xMin] || [$box yMin] != [$shape yMin] || [$box xMax] != [$shape xMax] || [$box yMax] != [$shape yMax]} {
                error "metal_eco: via [[$shape getTechVia] getName] of $name is not centred on its origin"
            }
        } else {
            set here [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {[dict exists $skip $here]} continue
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "metal_eco: $held nets held, [dict size $new_nets] nets routed whole and $count taps"

# ROUTING
set_routing_layers -signal $layers
global_route -allow_congestion
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $eco/route_drc.rpt -verbose 0
write_def $eco/routed.def
