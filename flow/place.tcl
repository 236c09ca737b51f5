source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/load.tcl
read_db $build/3_2_stitch.odb
read_sdc $sdc
source $platform/setRC.tcl
set_dont_use $dont_use
flow_hook constraints

# The pins stay where the floorplan put them, at release 1.3's places.

# PLACEMENT
buffer_ports -inputs -outputs
global_placement -timing_driven -density $place_density
source $::env(FLOW_DIR)/clone_registers.tcl
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 2 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 2 [lindex $tie_high 0]/[lindex $tie_high 1]
detailed_placement
improve_placement
estimate_parasitics -placement
repair_setup -setup_margin $setup_margin
source $::env(FLOW_DIR)/limit_slvt.tcl

# Repairs copy gates, which can bring a register over the limit again.
source $::env(FLOW_DIR)/clone_registers.tcl
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
check_setup -verbose
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_design_area
source $::env(FLOW_DIR)/report_vt.tcl
source $::env(FLOW_DIR)/report_fanout.tcl
flow_hook place_reports

write_db $build/3_place.odb
write_def $build/3_place.def
