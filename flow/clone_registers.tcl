# REGISTER COPIES
# Every register above the fanout limit of 24, counted through buffers and inverters, is copied
# so that each copy takes about 20 loads, which leaves room for the gates that repairs copy later. Its repeater tree goes, its loads are shared out along the strip
# by x, and each copy gets one inverter where its share needs the stored value rather than QN.
# Copies join the scan chain right behind their source, and a chain's scan output moves to the
# last copy. Port registers stay single.
source $::env(FLOW_DIR)/report_fanout.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set fanout_share 20

proc tree_leaves {net parity} {
    global repeaters
    set leaves {}
    foreach bterm [$net getBTerms] { return -code error port }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set scan_port 0
        foreach out [$inst getITerms] {
            if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
            foreach bterm [[$out getNet] getBTerms] {
                if {[string match scan_out* [$bterm getName]]} { set scan_port 1 }
            }
        }
        if {$scan_port} {
            # The buffer of a chain's scan output follows the chain to its last copy.
            lappend leaves [list $iterm $parity scan]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            lappend repeaters $inst
            set next [expr {[string match INV* $master] ? 1 - $parity : $parity}]
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend leaves {*}[tree_leaves [$out getNet] $next]
                }
            }
        } else {
            lappend leaves [list $iterm $parity]
        }
    }
    return $leaves
}

# A copy can be copied again in a later round, so names that are taken get a number.
proc free_name {name find} {
    set block [ord::get_db_block]
    set candidate $name
    for {set number 2} {[$block $find $candidate] ne "NULL"} {incr number} { set candidate ${name}_$number }
    return $candidate
}

proc new_net {name} { odb::dbNet_create [ord::get_db_block] [free_name $name findNet] }

set copied 0
foreach entry $fanout_over {
    lassign $entry register loads
    set name [$register getName]
    set output [$register findITerm QN]
    set net [$output getNet]
    set repeaters {}
    if {[catch { set leaves [tree_leaves $net 0] }]} continue

    # Pull the tree down to the register's own net.
    foreach inst $repeaters {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set inner [$iterm getNet]
                $iterm disconnect
                if {[llength [$inner getITerms]] == 0} { odb::dbNet_destroy $inner }
            }
        }
        odb::dbInst_destroy $inst
    }
    set scan_next {}
    set shared {}
    foreach leaf $leaves {
        lassign $leaf iterm parity kind
        $iterm disconnect
        if {[[$iterm getMTerm] getName] eq "SI" || $kind eq "scan"} {
            lappend scan_next $iterm
        } else {
            set box [[$iterm getInst] getBBox]
            lappend shared [list $iterm $parity [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    set shared [lsort -integer -index 2 $shared]
    set copies [expr {int(ceil([llength $shared] / double($fanout_share)))}]

    # Shares of the loads in x order; share 0 stays with the register.
    set drivers [list $register]
    set chain_net $net
    for {set copy 1} {$copy < $copies} {incr copy} {
        set clone [odb::dbInst_create $block [$register getMaster] [free_name ${name}_copy$copy findInst]]
        foreach pin {CLK D SE} { [$clone findITerm $pin] connect [[$register findITerm $pin] getNet] }
        [$clone findITerm SI] connect $chain_net
        set chain_net [new_net ${name}_copy${copy}_q]
        [$clone findITerm QN] connect $chain_net
        lappend drivers $clone
    }
    foreach iterm $scan_next { $iterm connect $chain_net }

    set count [llength $shared]
    for {set index 0} {$index < $copies} {incr index} {
        set driver [lindex $drivers $index]
        set group [lrange $shared [expr {$index * $count / $copies}] [expr {($index + 1) * $count / $copies - 1}]]
        set xs [lmap leaf $group { lindex $leaf 2 }]
        set ys [lmap leaf $group { lindex $leaf 3 }]
        set x [expr {[tcl::mathop::+ {*}$xs] / max([llength $xs], 1)}]
        set y [expr {[tcl::mathop::+ {*}$ys] / max([llength $ys], 1)}]
        if {$driver ne $register} {
            $driver setLocation $x $y
            $driver setPlacementStatus PLACED
        }
        set own [[$driver findITerm QN] getNet]
        set inverted {}
        foreach leaf $group {
            if {[lindex $leaf 1]} { lappend inverted [lindex $leaf 0] } else { [lindex $leaf 0] connect $own }
        }
        if {[llength $inverted]} {
            set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_R] \
                [free_name [$driver getName]_inverter findInst]]
            [$inverter findITerm A] connect $own
            set true_net [new_net [$driver getName]_true]
            [$inverter findITerm Y] connect $true_net
            foreach iterm $inverted { $iterm connect $true_net }
            $inverter setLocation $x $y
            $inverter setPlacementStatus PLACED
        }
    }
    incr copied [expr {$copies - 1}]
}
global_connect
puts "Fanout: $copied register copies made for [llength $fanout_over] registers"
