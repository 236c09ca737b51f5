name,figure,value
centaury_prs,bench_profile_cycles,512
centaury_prs,bench_re_stall_cycles,0
centaury_prs,cell_area_um2,12337.4
centaury_prs,cell_power_mw,43.7926
centaury_prs,core_area_um2,26771.5
centaury_prs,die_area_um2,27659.7
centaury_prs,excepted_endpoints,0
centaury_prs,exceptions,2
centaury_prs,hold_slack_ns,0.00709
centaury_prs,period_ns,0.625
centaury_prs,power_mw,243.734
centaury_prs,setup_slack_ns,0.012938
centaury_prs,synth_cells,66311
centaury_prs,timed_endpoints,59662
centaury_prs,wire_length_um,451215
