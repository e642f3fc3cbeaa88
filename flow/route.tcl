source flow/setup.tcl
load_checkpoint cts
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
repair_timing -setup -hold -hold_margin 10
detailed_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $out/congestion.rpt

detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# hold is repaired again on extracted wires: global-route estimates read short hold paths about 8 ps
# better than extraction, and sign-off reads them a few ps worse again
repair_routed_timing -extract_args "-ext_model_file $platform/rcx_patterns.rules" -hold_margin 12
global_connect

save_checkpoint route

set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set report [open $out/route_timing.rpt w]
puts $report "worst slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, total negative slack [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
puts $report "worst hold slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
close $report
report_clock_latency -digits 1 >> $out/route_timing.rpt
report_checks -path_delay max -group_path_count 3 -digits 1 >> $out/route_timing.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 >> $out/route_timing.rpt
