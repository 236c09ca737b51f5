# LIBRARIES OF ONE CORNER
# Each timing view is written in a session with only its own corner loaded, because with
# both loaded the fast view takes the slow clock to output and hides hold at the modem.
source $::env(FLOW_DIR)/settings.tcl
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)

foreach file [corner_libraries $corner] { read_liberty $file }
read_db $build/final/$top.odb

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $platform/setRC.tcl
read_spef $build/final/$top.spef

# VIEWS
write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef $views/$top.lef
    write_sdc $views/$top.sdc
}
