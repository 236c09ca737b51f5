# SETTINGS FROM MAKE
set platform $::env(PLATFORM_DIR)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES AT SS
# Every flavour is offered; SLVT is held to its share of the cells by the leakage price below
# and is counted at the end.
foreach vt {LVT RVT SLVT} {
    read_liberty [list \
        $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}

# The macros' typical-only views come last, because the first library sets the units (ps, fF).
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46 fakeram_256x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_lef [list \
    $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeregfile_128x64.lef \
    $platform/lef/fakeregfile_64x64.lef \
    $platform/lef/fakeregfile_32x46.lef \
    $platform/lef/fakeram_256x64.lef]
flow_source $platform/setRC.tcl

# CELLS
# The small xp cells are barred as in the kit's platform, to ease routing. Flops that have no
# scan twin (DFFHQx4, DFFLQx4, the asynchronous DFFASRHQN) and latches are barred, because the
# flow swaps every flop for its SDFH or SDFL twin after the floorplan. Scan flops and clock gates
# are placed only by the flow and by the clock gate wrapper.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHLx* DLLx* SDF* ICG*}
unset_dont_use ICGx1_ASAP7_75t_R

# REGISTERS
# Registers keep their names and polarity, and equal or constant copies stay, so that the
# fanout copies written in the RTL survive and the sign-off RTL check can pair every register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Twice the default price of leakage on the leakiest twin, to keep SLVT under 35% of the cells.
set_layout_estimate -figures {leak_price 0.08}

# DESIGN
read_rtl -top $::env(SYNTH_TOP) $::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Port budgets count from the mean clock arrival at the registers (the SDC's reference pin after
# the tree), so gatesyn must not take the tree's depth off them. A given latency of zero ends
# its estimate of the tree.
set_clock_latency 0 [get_clocks clk]

synthesize -effort high -stages $out/stages

# RESULTS
write_netlist $out/$::env(SYNTH_TOP).v
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt

# SLVT SHARE
set total 0
set slvt 0
foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} continue
    incr total
    if {[string match *_SL [get_property $cell ref_name]]} { incr slvt }
}
set share [expr {100.0 * $slvt / max($total, 1)}]
set report [open $out/vt.txt w]
puts $report [format "cells %d slvt %d slvt_pct %.1f cap_pct 35" $total $slvt $share]
close $report
if {$share > 35.0} { puts "Warning: SLVT is [format %.1f $share]% of the cells, over the 35% cap" }
