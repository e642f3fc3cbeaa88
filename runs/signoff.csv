name,figure,value
ningaui_sfe,bench_seam_cycles,2830
ningaui_sfe,cell_area_um2,7693.12
ningaui_sfe,core_area_um2,34835.7
ningaui_sfe,die_area_um2,35669.6
ningaui_sfe,excepted_endpoints,0
ningaui_sfe,exceptions,1
ningaui_sfe,hold_slack_ns,0.012155
ningaui_sfe,period_ns,1.25
ningaui_sfe,power_mw,38.8483
ningaui_sfe,setup_slack_ns,0.182082
ningaui_sfe,synth_cells,45709
ningaui_sfe,timed_endpoints,46790
ningaui_sfe,wire_length_um,424280
ningaui_sfe_1000,bench_seam_cycles,2830
ningaui_sfe_1000,cell_area_um2,7913.09
ningaui_sfe_1000,core_area_um2,34835.7
ningaui_sfe_1000,die_area_um2,35669.6
ningaui_sfe_1000,excepted_endpoints,0
ningaui_sfe_1000,exceptions,1
ningaui_sfe_1000,hold_slack_ns,0.011928
ningaui_sfe_1000,period_ns,1
ningaui_sfe_1000,power_mw,41.3067
ningaui_sfe_1000,setup_slack_ns,0.032418
ningaui_sfe_1000,synth_cells,47738
ningaui_sfe_1000,timed_endpoints,46790
ningaui_sfe_1000,wire_length_um,421180
ningaui_sfe_900,bench_seam_cycles,2830
ningaui_sfe_900,cell_area_um2,7693.12
ningaui_sfe_900,core_area_um2,34835.7
ningaui_sfe_900,die_area_um2,35669.6
ningaui_sfe_900,excepted_endpoints,0
ningaui_sfe_900,exceptions,1
ningaui_sfe_900,hold_slack_ns,0.012155
ningaui_sfe_900,period_ns,1.111
ningaui_sfe_900,power_mw,39.9206
ningaui_sfe_900,setup_slack_ns,0.043082
ningaui_sfe_900,synth_cells,45709
ningaui_sfe_900,timed_endpoints,46790
ningaui_sfe_900,wire_length_um,424280
ningaui_sfe_ram64,bench_seam_cycles,2830
ningaui_sfe_ram64,cell_area_um2,7796.04
ningaui_sfe_ram64,core_area_um2,34835.7
ningaui_sfe_ram64,die_area_um2,35669.6
ningaui_sfe_ram64,excepted_endpoints,0
ningaui_sfe_ram64,exceptions,1
ningaui_sfe_ram64,hold_slack_ns,0.01238
ningaui_sfe_ram64,period_ns,1.111
ningaui_sfe_ram64,power_mw,41.4693
ningaui_sfe_ram64,setup_slack_ns,0.035196
ningaui_sfe_ram64,synth_cells,45650
ningaui_sfe_ram64,timed_endpoints,46910
ningaui_sfe_ram64,wire_length_um,428319
ningaui_sfe_rect,bench_seam_cycles,2830
ningaui_sfe_rect,cell_area_um2,7742.33
ningaui_sfe_rect,core_area_um2,30041.1
ningaui_sfe_rect,die_area_um2,30815.8
ningaui_sfe_rect,excepted_endpoints,0
ningaui_sfe_rect,exceptions,1
ningaui_sfe_rect,hold_slack_ns,0.012565
ningaui_sfe_rect,period_ns,1.111
ningaui_sfe_rect,power_mw,39.9715
ningaui_sfe_rect,setup_slack_ns,0.028516
ningaui_sfe_rect,synth_cells,45709
ningaui_sfe_rect,timed_endpoints,46790
ningaui_sfe_rect,wire_length_um,428424
