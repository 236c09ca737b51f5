source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/load.tcl
read_db $build/5_route.odb

# FILLERS
filler_placement $fill_cells
global_connect
check_placement

write_db $build/6_1_fill.odb
