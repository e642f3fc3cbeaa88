name,figure,value
ningaui_sfe,bench_seam_cycles,2830
ningaui_sfe,cell_area_um2,7376.42
ningaui_sfe,core_area_um2,34835.7
ningaui_sfe,die_area_um2,35669.6
ningaui_sfe,excepted_endpoints,0
ningaui_sfe,exceptions,1
ningaui_sfe,hold_slack_ns,0.009246
ningaui_sfe,period_ns,1.25
ningaui_sfe,power_mw,38.7781
ningaui_sfe,setup_slack_ns,0.038664
ningaui_sfe,synth_cells,43406
ningaui_sfe,timed_endpoints,46649
ningaui_sfe,wire_length_um,408416
ningaui_sfe_ignored_write,bench_seam_cycles,2830
ningaui_sfe_ignored_write,cell_area_um2,7536.53
ningaui_sfe_ignored_write,core_area_um2,34835.7
ningaui_sfe_ignored_write,die_area_um2,35669.6
ningaui_sfe_ignored_write,excepted_endpoints,0
ningaui_sfe_ignored_write,exceptions,1
ningaui_sfe_ignored_write,hold_slack_ns,0.007107
ningaui_sfe_ignored_write,period_ns,1.25
ningaui_sfe_ignored_write,power_mw,38.8642
ningaui_sfe_ignored_write,setup_slack_ns,0.036469
ningaui_sfe_ignored_write,synth_cells,43999
ningaui_sfe_ignored_write,timed_endpoints,46790
ningaui_sfe_ignored_write,wire_length_um,421177
ningaui_sfe_mask_cost,bench_seam_cycles,2830
ningaui_sfe_mask_cost,cell_area_um2,7536.53
ningaui_sfe_mask_cost,core_area_um2,34835.7
ningaui_sfe_mask_cost,die_area_um2,35669.6
ningaui_sfe_mask_cost,excepted_endpoints,0
ningaui_sfe_mask_cost,exceptions,1
ningaui_sfe_mask_cost,hold_slack_ns,0.007107
ningaui_sfe_mask_cost,period_ns,1.25
ningaui_sfe_mask_cost,power_mw,38.8617
ningaui_sfe_mask_cost,setup_slack_ns,0.036469
ningaui_sfe_mask_cost,synth_cells,44026
ningaui_sfe_mask_cost,timed_endpoints,46780
ningaui_sfe_mask_cost,wire_length_um,420705
