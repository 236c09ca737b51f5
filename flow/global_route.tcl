source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/load.tcl
read_db $build/4_cts.odb
set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use
flow_hook constraints

# GLOBAL ROUTE
# Signals on M2 to M7 (M1 inside the cells), clocks from M4 up. Nothing above M7, which
# the modem's M8 and M9 grid owns.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -congestion_report_file $build/global_route_congestion.rpt

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_design
repair_setup -setup_margin $setup_margin
source $::env(FLOW_DIR)/limit_slvt.tcl
repair_hold $hold_margin
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build/global_route_congestion_final.rpt

# ANTENNAS
repair_antennas

# REPORTS
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -digits 1
report_design_area
source $::env(FLOW_DIR)/report_vt.tcl

write_db $build/5_1_global_route.odb
