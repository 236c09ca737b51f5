# Bad input for flow/report_latency.tcl: a second register behind every bit of the halving after
# column 10, as a bus pipeline added at layout would be. The trace then counts 33 stages against
# the model's 32.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set added 0
foreach inst [$block getInsts] {
    if {![string match {u_fft.halved_lane*} [$inst getName]]} continue
    set output [$inst findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set loads [$output getNet]
    set net [odb::dbNet_create $block halved_extra_$added]
    $output disconnect
    $output connect $net
    set extra [odb::dbInst_create $block $master halved_extra_reg_$added]
    [$extra findITerm D] connect $net
    [$extra findITerm QN] connect $loads
    [$extra findITerm CLK] connect [[$inst findITerm CLK] getNet]
    [$extra findITerm SE] connect [[$inst findITerm SE] getNet]
    incr added
}
puts "Case: $added registers added behind the halving"
