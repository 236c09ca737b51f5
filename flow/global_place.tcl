source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/load.tcl
read_db $build/2_3_scan.odb
read_sdc $sdc
source $platform/setRC.tcl
set_dont_use $dont_use

# FIRST PLACEMENT
# A quick placement with the free pins floating, which the scan chains are stitched by.
remove_buffers
global_placement -skip_io -density $place_density
write_db $build/3_1_global.odb
