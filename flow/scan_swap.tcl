source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/load.tcl
read_db $build/2_2_pdn.odb

# SCAN FLOPS
# Every flop becomes its scan twin of the same drive and flavour (DFFHQN to SDFH, DFFLQN to
# SDFL), with its shift enable on scan_en. The scan inputs stay open until the chains are
# stitched by place after the first global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master -> edge rest]} continue
    set twin [$db findMaster SDF${edge}$rest]
    if {$twin eq "NULL"} { error "scan_swap: $master has no scan twin" }
    # swapMaster refuses a master with more pins, so the twin is a new instance under the old name.
    set name [$inst getName]
    set scan [odb::dbInst_create $block $twin ${name}__scan]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
}
puts "Scan: $swapped flops swapped for their scan twins"

set plain [lmap inst [$block getInsts] {
    expr {[string match DFF* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]
if {[llength $plain]} { error "scan_swap: flops without a scan twin: [lrange $plain 0 9]" }

write_db $build/2_3_scan.odb
