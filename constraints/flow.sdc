# CLOCK
create_clock -name clk -period 625 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set macros [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeregfile_32x46 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

# PORT DRIVERS AND LOADS
# scan_en has no case analysis here. The flow then times the shift hops behind the clock gates
# and repairs their hold, which a test enable held at 1 would hide. Each output carries the
# larger of its functional and shift loads.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports re_tready]
set_load 10 [get_ports {res_tdata[*] res_tlast res_tvalid}]
set_load 5 [get_ports {scan_out[*]}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The functional budgets below are tighter than the shift budgets (40% of 10 ns), so one clock
# at 625 ps covers both modes.

# RE AND CONFIGURATION STREAM
set re_inputs [get_ports {re_tdata[*] re_tuser[*] re_tlast re_tvalid}]
set_input_delay {*}$outside -max 285 $re_inputs
set_input_delay {*}$outside -min 0 $re_inputs
set_output_delay {*}$outside -max 320 [get_ports re_tready]
set_output_delay {*}$outside -min 0 [get_ports re_tready]

# RESULT STREAM
set res_outputs [get_ports {res_tdata[*] res_tlast res_tvalid}]
set_output_delay {*}$outside -max 390 $res_outputs
set_output_delay {*}$outside -min 0 $res_outputs
set_input_delay {*}$outside -max 355 [get_ports res_tready]
set_input_delay {*}$outside -min 0 [get_ports res_tready]

# RESET AND SCAN
set west_inputs [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max 285 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 390 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# scan_en is held in functional mode and must change at least two functional periods before
# the next rising edge (interface notes, scan), which the scan shift simulation asserts at every
# change. Its tree then gets two cycles and takes no repairs meant for real 625 ps paths. Hold
# stays at the same edge.
set_multicycle_path -setup 2 -from [get_ports scan_en]
set_multicycle_path -hold 1 -from [get_ports scan_en]
