source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/load.tcl
read_db $build/6_2_recover.odb
set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl
set_dont_use $dont_use
flow_hook constraints

# ECO ROUND
# One round of repair on extracted wires of the routed database. Only new and resized cells
# move, and only the nets whose pins changed are routed again.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
remove_fillers
set block [ord::get_db_block]
foreach inst [$block getInsts] { if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED } }
global_route -start_incremental
repair_setup -setup_margin $eco_setup_margin
source $::env(FLOW_DIR)/limit_slvt.tcl
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
foreach inst [$block getInsts] { if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED } }
global_route -end_incremental
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $build/6_3_eco_drc.rpt -verbose 0
filler_placement $fill_cells
global_connect
write_db $build/6_3_eco.odb

# REPORTS
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
