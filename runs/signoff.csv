name,figure,value
ningaui_sfe,bench_seam_cycles,2830
ningaui_sfe,cell_area_um2,7649.89
ningaui_sfe,core_area_um2,34835.7
ningaui_sfe,die_area_um2,35669.6
ningaui_sfe,excepted_endpoints,0
ningaui_sfe,exceptions,1
ningaui_sfe,hold_slack_ns,0.009156
ningaui_sfe,period_ns,1.25
ningaui_sfe,power_mw,38.8363
ningaui_sfe,setup_slack_ns,0.193132
ningaui_sfe,synth_cells,45631
ningaui_sfe,timed_endpoints,46790
ningaui_sfe,wire_length_um,412832
ningaui_sfe_1000,bench_seam_cycles,2830
ningaui_sfe_1000,cell_area_um2,7830.2
ningaui_sfe_1000,core_area_um2,34835.7
ningaui_sfe_1000,die_area_um2,35669.6
ningaui_sfe_1000,excepted_endpoints,0
ningaui_sfe_1000,exceptions,1
ningaui_sfe_1000,hold_slack_ns,0.009445
ningaui_sfe_1000,period_ns,1
ningaui_sfe_1000,power_mw,41.2347
ningaui_sfe_1000,setup_slack_ns,0.042638
ningaui_sfe_1000,synth_cells,47164
ningaui_sfe_1000,timed_endpoints,46790
ningaui_sfe_1000,wire_length_um,420920
ningaui_sfe_900,bench_seam_cycles,2830
ningaui_sfe_900,cell_area_um2,7649.89
ningaui_sfe_900,core_area_um2,34835.7
ningaui_sfe_900,die_area_um2,35669.6
ningaui_sfe_900,excepted_endpoints,0
ningaui_sfe_900,exceptions,1
ningaui_sfe_900,hold_slack_ns,0.009156
ningaui_sfe_900,period_ns,1.111
ningaui_sfe_900,power_mw,39.9096
ningaui_sfe_900,setup_slack_ns,0.054132
ningaui_sfe_900,synth_cells,45631
ningaui_sfe_900,timed_endpoints,46790
ningaui_sfe_900,wire_length_um,412832
ningaui_sfe_ram64,bench_seam_cycles,2830
ningaui_sfe_ram64,cell_area_um2,7878.41
ningaui_sfe_ram64,core_area_um2,34835.7
ningaui_sfe_ram64,die_area_um2,35669.6
ningaui_sfe_ram64,excepted_endpoints,0
ningaui_sfe_ram64,exceptions,1
ningaui_sfe_ram64,hold_slack_ns,0.008172
ningaui_sfe_ram64,period_ns,1.111
ningaui_sfe_ram64,power_mw,41.7463
ningaui_sfe_ram64,setup_slack_ns,0.04453
ningaui_sfe_ram64,synth_cells,46380
ningaui_sfe_ram64,timed_endpoints,46910
ningaui_sfe_ram64,wire_length_um,425081
ningaui_sfe_rect,bench_seam_cycles,2830
ningaui_sfe_rect,cell_area_um2,7730.55
ningaui_sfe_rect,core_area_um2,30041.1
ningaui_sfe_rect,die_area_um2,30815.8
ningaui_sfe_rect,excepted_endpoints,0
ningaui_sfe_rect,exceptions,1
ningaui_sfe_rect,hold_slack_ns,0.008365
ningaui_sfe_rect,period_ns,1.111
ningaui_sfe_rect,power_mw,40.2505
ningaui_sfe_rect,setup_slack_ns,0.047443
ningaui_sfe_rect,synth_cells,45631
ningaui_sfe_rect,timed_endpoints,46790
ningaui_sfe_rect,wire_length_um,424229
