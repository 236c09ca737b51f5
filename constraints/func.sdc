# CLOCK
create_clock -name clk -period 625 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# SCAN ENABLE
# Shift is off in functional mode. This also holds the clock gates' test enable low, so that
# their functional enables decide.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set macros [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeregfile_32x46 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [get_ports re_tready]
set_load 10 [get_ports {res_tdata[*] res_tlast res_tvalid}]
set_load 2 [get_ports {scan_out[*]}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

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
