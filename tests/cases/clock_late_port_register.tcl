# Bad input for flow/report_clock.tcl: six buffers between the clock leaf and the register of
# res_tvalid, as a hand edit of the tree could leave them. Its clock then arrives well after the
# mean, outside the port window.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach inst [$block getInsts] {
    if {[string match {u_back.u_egress.res_tvalid*} [$inst getName]]} { set register $inst }
}
set clock [$register findITerm CLK]
set feed [$clock getNet]
for {set i 0} {$i < 6} {incr i} {
    set buffer [odb::dbInst_create $block $master late_clock_buffer_$i]
    set net [odb::dbNet_create $block late_clock_net_$i]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    set feed $net
}
$clock disconnect
$clock connect $feed
puts "Case: six buffers in the clock of [$register getName]"
