# MODE CONSTRAINTS
# The SDC of each mode is written as the timer reads it on the routed layout at SS, so that the
# port budgets carry the reference register that the mean clock arrival picked there.
source $::env(FLOW_DIR)/settings.tcl
set mode $::env(VIEW_MODE)

foreach file [corner_libraries SS] { read_liberty $file }
read_db $build/final/$top.odb
read_spef $build/final/$top.spef

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_sdc -digits 3 $::env(VIEW_DIR)/${top}_$mode.sdc
