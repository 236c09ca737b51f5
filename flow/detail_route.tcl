source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/load.tcl
read_db $build/5_1_global_route.odb
set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl
set_dont_use $dont_use
flow_hook constraints

# DETAILED ROUTE
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $build/5_route_drc.rpt -verbose 0

# ANTENNAS
# Repaired nets are routed again.
if {[check_antennas]} {
    repair_antennas
    detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
        -output_drc $build/5_route_drc.rpt -verbose 0
}

# REPAIR ON EXTRACTED WIRES
flow_hook routed_repair
write_db $build/5_route.odb
write_def $build/5_route.def

# REPORTS
# Extraction refuses a layout with shorts, so a route that does not close still leaves its
# database for inspection.
if {![catch { extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules }]} {
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    report_checks -path_delay max -digits 1
}
