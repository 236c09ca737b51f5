kind = "block"
kit = "asap7"
cells = 164000                    # ceiling: twice the planned 82,000 placed cells

[limits]
size_ratio = 1.0                  # synthesized cells at most the ceiling above
ir_drop_pct = 3.0                 # static drop per rail

[routing]
top_layer = "M7"                  # M8 and M9 carry the modem's power grid
top_supply_layer = "M7"

# Macro power for the drop analysis, every macro active
[power.macro_mw]
fakeram_256x64 = 5.0
fakeregfile_128x64 = 4.0
fakeregfile_64x64 = 3.0
fakeregfile_32x46 = 2.0

# CLOCK
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.709                 # 1.41 GHz
uncertainty_ns = [0.010, 0.020]   # hold, setup

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                  # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.020]

# PORTS IN FUNCTIONAL MODE
# RE stream from the demodulator, which abuts the west edge
[[timing.port]]
name = "re_*"
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.320]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

# Result stream, which crosses the modem to the positioning DSP
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.390]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Clock, reset and scan pins on the west edge
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.390]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

# PORTS IN SCAN SHIFT
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# THROUGHPUT, from the workload run of the bench
[[goal]]
figure = "bench_profile_cycles"   # mean cycles between delay profiles, back-to-back slots of 1,024 REs
max = 512

[[goal]]
figure = "bench_re_stall_cycles"  # cycles with re_tvalid high and re_tready low inside those slots
max = 0

# OUTLINE, frozen with the RTL: die 329.40 x 83.97 um, a 4:1 strip at 62% utilization
[[goal]]
figure = "die_area_um2"
max = 27660
