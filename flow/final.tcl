source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/load.tcl
read_db $build/6_3_eco.odb
set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl

# CHECKS
check_placement
check_antennas
check_power_grid -net VDD
check_power_grid -net VSS

# VIEWS
# Written ahead of extraction, which drops the router's patches.
set views $build/final
write_db $views/$top.odb
write_def $views/$top.def
write_verilog $views/$top.v
flow_hook write_gds

# TIMING AT BOTH CORNERS
# ASAP7 has one set of extraction rules, so one SPEF serves both corners.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $views/$top.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew
report_design_area
source $::env(FLOW_DIR)/report_vt.tcl
source $::env(FLOW_DIR)/report_fanout.tcl
