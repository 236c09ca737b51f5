# FILES
set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_BUILD)
set top $::env(FLOW_TOP)
set sdc $::env(FLOW_SDC)

set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {L R SL} { string cat $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_masters {fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46 fakeram_256x64}
set macro_lefs [list $build/views/fakeregfile_128x64.lef $platform/lef/fakeregfile_64x64.lef \
    $platform/lef/fakeregfile_32x46.lef $platform/lef/fakeram_256x64.lef]

# LIBRARIES
# Both corners hold all three flavours. The macros have a typical view only, which the SDC derates.
proc corner_libraries {corner} {
    global platform macro_masters
    set files {}
    foreach vt {LVT RVT SLVT} {
        lappend files \
            $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
            $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
            $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach macro $macro_masters { lappend files $platform/lib/NLDM/$macro.lib }
    return $files
}

# CELLS
# As in synthesis, but the scan flops are free once swapped in, and hold repair may use the HB
# delay cells at the macro inputs. Clock inverters stay out of data repair, which had put
# a clock inverter into a scan hop. SLVT is held under its cap by limit_slvt.tcl after each setup
# repair, with 1% in hand for the cells that later stages add. These are hold buffers in RVT and
# the ECO round's few cells, and flavour recovery then takes SLVT to about half the cap.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQN* DHLx* DLLx* ICG* DFFHQN* DFFLQN* CKINV*}
set slvt_share 0.34
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
set tap_cell TAPCELL_ASAP7_75t_R
# Each flavour needs fillers of its own implant.
set fill_cells [concat {*}[lmap vt {L R SL} {
    lmap cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { string cat ${cell}_ASAP7_75t_$vt }
}]]

# FLOORPLAN
set site asap7sc7p5t
# The outline is frozen with the RTL. Its 303 rows of 6,060 sites (327.24 x 81.81 um) hold the
# frozen RTL's synthesized cells and macros at 62% in a 4:1 strip.
set core_rows 303
set core_sites 6060
set core_margin 1.08
set tap_distance 25
set macro_halo 2.0
set pin_layer M4

# PLACEMENT
set place_density 0.72
set scan_chains 16

# SPARE CELLS
# A cluster of each kind on a coarse grid of the core, and more where the control units lie.
# The gates are SLVT, for the paths that a late change lands on; the flops are the design's
# register. Each kind's inputs go to the cluster's tie cell of the value given.
set spare_cells {
    {flop SDFHx1_ASAP7_75t_R 2} {nand NAND2x1_ASAP7_75t_SL 2} {nor NOR2x1_ASAP7_75t_SL 2}
    {inv INVx1_ASAP7_75t_SL 2} {aoi AOI21x1_ASAP7_75t_SL 1} {oai OAI21x1_ASAP7_75t_SL 1}
    {ao AO22x1_ASAP7_75t_SL 1} {xor XOR2x1_ASAP7_75t_SL 1} {xnor XNOR2x1_ASAP7_75t_SL 1}
    {buf BUFx2_ASAP7_75t_SL 1}
}
set spare_tie_values {flop 0 nand 0 nor 0 inv 0 buf 0 aoi 1 oai 1 ao 1 xor 1 xnor 1}
set spare_control_units {u_front.u_sequencer u_back.u_detector u_front.u_config u_front.u_ingress u_back.u_egress}
set spare_coarse_columns 14
set spare_coarse_rows 5

# CLOCK TREE
# Drivers and gates of the tree are SLVT, which takes a quarter off each level's delay, and the
# smallest driver is BUFx8, so that a leaf holds up to 30 clock pins and the tree needs fewer
# levels. One hop may carry the clock from the pin past the strip's centre. The derivation and
# the trials are in the plan's clocking section and run clock-02.
set cts_buffers {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
set cts_root_buffer BUFx24_ASAP7_75t_SL
set cts_cluster_size 30
set cts_buffer_distance 250
set clock_gate_flavour SL
set hold_margin 5
# The ECO round's setup repair keeps 20 ps in hand in the functional mode. The flow's
# extraction read 0.8 ps under sign-off's on the worst path, which reached only +14.0 ps.
set eco_setup_margin 20
# The ECO round's hold repair keeps 11 ps in hand at FF, over the 6.5 ps goal. On the worst 100
# hold endpoints of the first 2.1 layout, sign-off's extraction read up to 2.1 ps less hold
# slack than the flow's (median 0.3), and the flow's last extraction 1.1 ps less than the
# round's own, which left a margin of 10 ps at +6.8 ps in sign-off (run clock-02).
set eco_hold_margin 11
# Steps for the power goal, all off in release 2.1 (run power-04): leaf drivers sized to their
# leaves' load at the tree stage, and with them the drivers above the leaves, and the tree's
# SLVT drivers stepped to LVT in flavour recovery where the registers below them keep the margin.
set leaf_sizing 0
set upper_sizing 0
set recover_tree_drivers 0

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# SETUP REPAIR
# Placement, the tree step and global routing keep setup_margin ps in hand. On the worst 100
# endpoints of the first 625 ps layout, sign-off's extraction read 1.7 to 6.4 ps more slack than
# the flow's, so a flow slack of the margin holds the +10 ps goal at sign-off.
set setup_margin 10
# Setup is repaired as sign-off's functional mode times it, with scan_en held low, because that
# selects the scan flops' functional arcs, whose slews make the logic behind them up to 14 ps
# slower than with scan_en free. Hold repair leaves scan_en free, so that shift paths are seen.
proc repair_setup {args} {
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup {*}$args
    unset_case_analysis [get_ports scan_en]
}

# CLOCK TREE LEAVES
# The nets of the free tree that drive registers, below a root net.
proc leaf_nets {net} {
    set leaves {}
    set flops 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV)} $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend leaves {*}[leaf_nets [$out getNet]]
                }
            }
        } elseif {[string match SDF* $master]} {
            incr flops
        }
    }
    if {$flops} { lappend leaves $net }
    return $leaves
}

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# HOLD REPAIR
# The port buffers keep their size in hold repair. Made into delay cells, they drove the long
# wire from a west pin to its register with a slew that cost the register 30 ps of setup time.
proc repair_hold {margin} {
    global hold_cells
    set port_buffers [get_cells -quiet {input* output*}]
    set_dont_touch $port_buffers
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $margin
    set_dont_use $hold_cells
    unset_dont_touch $port_buffers
}
