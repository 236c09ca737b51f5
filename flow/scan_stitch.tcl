source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/scan_procs.tcl
read_db $build/3_1_spares.odb

# SCAN CHAINS
# The scan flops are parted into twice as many bands as chains by height, with equal counts.
# Chain c runs east through band 2c from scan_in[c] and back west through band 2c+1 to
# scan_out[c], so it starts and ends on the west edge beside its own pins. SDFH has only QN, so
# every hop inverts.
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flops [lsort -integer -index 2 $flops]
set bands [expr {2 * $scan_chains}]
set count [llength $flops]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set band_east [lrange $flops [expr {2 * $chain * $count / $bands}] [expr {(2 * $chain + 1) * $count / $bands - 1}]]
    set band_west [lrange $flops [expr {(2 * $chain + 1) * $count / $bands}] [expr {(2 * $chain + 2) * $count / $bands - 1}]]
    set order [concat [lsort -integer -index 1 $band_east] [lsort -integer -decreasing -index 1 $band_west]]

    set previous [[$block findBTerm scan_in\[$chain\]] getNet]
    foreach entry $order {
        set inst [lindex $entry 0]
        [$inst findITerm SI] connect $previous
        set previous [hop_net $inst]
    }

    # The RTL ties the scan outputs low. The pin leaves that net, and the tie cells and buffers
    # that served it alone go.
    set pin [$block findBTerm scan_out\[$chain\]]
    set tied [$pin getNet]
    $pin disconnect

    # Synthesis may share that tie net with other constant inputs, under the port's name. It is
    # renamed, or the netlist would hold a wire and a port of one name with two drivers.
    if {[$tied getName] eq [$pin getName]} {
        $tied rename scan_tie_$chain
    }
    drop_dead $tied
    $pin connect $previous
    puts "Scan: chain $chain holds [llength $order] flops"
}

write_db $build/3_2_stitch.odb
