# gatesyn: maps the changed cones onto the spare kinds alone, for the metal-only ECO
set platform $::env(PLATFORM_DIR)
set out $::env(ECO_DIR)
set_thread_count 4

read_liberty [list \
    $platform/lib/NLDM/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz]
set_dont_use *
unset_dont_use [lmap kind $::env(ECO_KINDS) { string cat $kind _ASAP7_75t_SL }]
set_port_buffer -none

read_rtl -top eco_cone $out/cone.v
set_max_fanout 4 [current_design]
synthesize
write_netlist $out/mapped.v
report_cell_usage -flat > $out/mapped_cells.txt
