source $::env(FLOW_DIR)/settings.tcl
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views $::env(VIEW_DIR)

# NETLIST, PARASITICS AND CONSTRAINTS
# Flat timing as a top would run it, from the delivered netlist, SPEF and SDC alone.
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] { read_lef $file }
foreach file [corner_libraries $corner] { read_liberty $file }
read_verilog $views/$top.v
link_design $top
read_spef $views/$top.spef
read_sdc $views/${top}_$mode.sdc

# REPORTS
report_parasitic_annotation -report_unannotated
check_setup -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -format end -group_path_count 3 -digits 1
report_checks -path_delay min -format end -group_path_count 3 -digits 1

# PORT GROUPS
proc worst_slack {delay args} {
    set ends [find_timing_paths -path_delay $delay {*}$args -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} { return none }
    format %.1f [sta::time_sta_ui [[lindex $ends 0] slack]]
}

foreach {group names} {
    re_data    {re_tdata[*] re_tuser[*] re_tlast re_tvalid}
    re_tready  re_tready
    result     {res_tdata[*] res_tlast res_tvalid}
    res_tready res_tready
} {
    set ports [get_ports $names]
    set side [expr {[get_property [lindex $ports 0] direction] eq "input" ? "-from" : "-to"}]
    puts [format "port %-11s setup %7s hold %7s" $group [worst_slack max $side $ports] [worst_slack min $side $ports]]
}

# PORT PATHS AT SRAM PINS
# A port arc of the models rests on the SRAMs' typical-only views only where its path starts or
# ends at an SRAM pin.
set macros [concat {*}[lmap master $macro_masters { get_cells -filter "ref_name == $master" }]]
set macro_pins [get_pins -of_objects $macros]
set from_inputs [find_timing_paths -from [all_inputs -no_clocks] -to $macro_pins -group_path_count 100000 -endpoint_path_count 1]
set to_outputs [find_timing_paths -from $macro_pins -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1]
puts "SRAM pins: [llength $macros] macros, [llength $from_inputs] input paths end at one, [llength $to_outputs] output paths start at one"
