name,figure,value
ningaui_sfe,bench_seam_cycles,2830
ningaui_sfe,cell_area_um2,8103.24
ningaui_sfe,core_area_um2,34835.7
ningaui_sfe,die_area_um2,35669.6
ningaui_sfe,excepted_endpoints,0
ningaui_sfe,exceptions,1
ningaui_sfe,hold_slack_ns,0.009398
ningaui_sfe,period_ns,1.25
ningaui_sfe,power_mw,64.6818
ningaui_sfe,setup_slack_ns,0.062946
ningaui_sfe,synth_cells,51349
ningaui_sfe,timed_endpoints,44818
ningaui_sfe,wire_length_um,445149
