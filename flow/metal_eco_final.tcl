source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/load.tcl
set eco $::env(ECO_DIR)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $eco/spliced.def
set ::clock_tree_built 1
read_sdc [file dirname $::env(FLOW_DIR)]/constraints/func.sdc
source $platform/setRC.tcl

# CHECKS
check_placement
check_antennas

# VIEWS
set build $eco
file mkdir $eco/final
write_db $eco/final/$top.odb
write_def $eco/final/$top.def
write_verilog $eco/final/$top.v
flow_hook write_gds

# TIMING AT BOTH CORNERS
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $eco/final/$top.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -through [get_nets eco_net_*] -digits 1
