# SCAN CHAINS ON THE TREE
# The chains are stitched again once the tree stands, so that a hop joins two flops of one leaf
# wherever it can. Leaves are taken in order of height and cut into twice as many bands as
# chains, with the counts of the first stitch, so no chain grows. Chain c runs east through band
# 2c and back west through band 2c+1, leaf by leaf, and keeps its ports and port buffers.
set block [ord::get_db_block]

# FLOPS BY LEAF
set leaf_flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    lassign [centre [$inst getBBox]] x y
    dict lappend leaf_flops [[$inst findITerm CLK] getNet] [list $inst $x $y]
}
set leaves {}
dict for {leaf members} $leaf_flops {
    set count [llength $members]
    set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / $count}]
    lappend leaves [list $leaf $x $y]
}
set by_height {}
foreach leaf [lsort -real -index 2 $leaves] {
    foreach member [lsort -integer -index 2 [dict get $leaf_flops [lindex $leaf 0]]] {
        lappend by_height [list {*}$member [lindex $leaf 0] [lindex $leaf 1]]
    }
}

# ENDS OF A CHAIN
# The first flop's SI hangs behind the scan_in port buffer, and the last flop's QN feeds the
# scan_out port buffer, perhaps through repair buffers. The tail is taken back only through
# cells that serve the port alone, so a cell that also drives logic keeps its input.
proc chain_head {chain} {
    set net [[[ord::get_db_block] findBTerm scan_in\[$chain\]] getNet]
    while 1 {
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "SI"} { return $net }
            if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set next [[[$iterm getInst] findITerm Y] getNet]
            }
        }
        if {$next eq ""} { error "scan_in\[$chain\] reaches no SI pin" }
        set net $next
    }
}
proc chain_tail {chain} {
    set pin [[ord::get_db_block] findBTerm scan_out\[$chain\]]
    while 1 {
        set net [$pin getNet]
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$driver eq ""} { error "scan_out\[$chain\] has no driver" }
        set master [[$driver getMaster] getName]
        if {[string match SDF* $master] || $loads + [llength [$net getBTerms]] > 1} { return $pin }
        if {![regexp {^(BUF|INV)} $master]} { error "scan_out\[$chain\] is driven through $master" }
        set pin [$driver findITerm A]
    }
}

# STITCH
set bands [expr {2 * $scan_chains}]
set count [llength $by_height]
set ends {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend ends [list [chain_head $chain] [chain_tail $chain]]
}
set old_nets {}
set hops 0
set shared 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lassign [lindex $ends $chain] head tail
    set order {}
    foreach band [list [expr {2 * $chain}] [expr {2 * $chain + 1}]] direction {-increasing -decreasing} {
        set members [lrange $by_height [expr {$band * $count / $bands}] [expr {($band + 1) * $count / $bands - 1}]]
        lappend order {*}[lsort -real $direction -index 4 [lsort -integer $direction -index 1 $members]]
    }
    set previous $head
    set previous_leaf ""
    foreach member $order {
        lassign $member inst x y leaf
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} { lappend old_nets [[$si getNet] getName] }
        $si disconnect
        $si connect $previous
        if {$leaf eq $previous_leaf} { incr shared }
        incr hops
        set previous [hop_net $inst]
        set previous_leaf $leaf
    }
    lappend old_nets [[$tail getNet] getName]
    $tail disconnect
    $tail connect $previous
    puts "Scan: chain $chain holds [llength $order] flops"
}
foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { drop_dead $net {BUF INV CKINV HB} }
}
puts "Scan: $shared of $hops hops within one leaf, [dict size $leaf_flops] leaves"
