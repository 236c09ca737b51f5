source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/load.tcl
read_db $build/2_1_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6, and M7 straps that are the block's supply pins, for
# the modem's M8 and M9 grid to land on. The block is fed only where the modem's M8 lines cross
# these straps, so the M7 straps carry each column's current up to 27 um to a crossing. They are
# at the layer's widest, 2.7 um apart for each net, to hold that part of the drop near 10 mV.
# M6 to M7 cuts stand 80 nm apart, because pdngen's default pitch breaks the deck's V6 spacing.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08

# MACRO GRID
# The macros' supply pins are thin M4 bars across their width, and a macro's whole current can
# enter one bar at one point. M5 straps cross the bars every 1.08 um for each net, so that a via
# is near any point, and join the core's M6 straps above. They are 0.216 um wide, nearly twice the core's
# M5 straps, for twice the cuts at each bar: at 625 ps the macros' Liberty power rises, and the
# drop at the worst 32x46 bar with the fixed macro figures scaled to 625 ps came to 3.01% with
# straps of 0.12 um. The core's own M6 straps are kept
# over the macros, because M6 straps that end inside an M7 strap get overlapping V6 arrays.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo 0
add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 0.324 -pitch 1.08 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/2_2_pdn.odb
