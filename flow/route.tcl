source flow/setup.tcl
load_checkpoint cts
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $out/congestion_placed.rpt -verbose
estimate_parasitics -global_routing

# slack on global-route wires, before repair
set report [open $out/global_route_timing.rpt w]
puts $report "worst slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, total negative slack [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
puts $report "worst hold slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
report_unit_slack $report
close $report

repair_timing -setup -hold -hold_margin 10
source flow/boundary_gates.tcl
puts "route: [rebuild_boundary_gates] boundary gates rebuilt"
detailed_placement
global_route -congestion_report_file $out/congestion.rpt -verbose

detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

global_connect

save_checkpoint route

set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set report [open $out/route_timing.rpt w]
puts $report "worst slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, total negative slack [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
puts $report "worst hold slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
report_unit_slack $report
close $report
report_clock_latency -digits 1 >> $out/route_timing.rpt
report_checks -path_delay max -group_path_count 3 -digits 1 >> $out/route_timing.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 >> $out/route_timing.rpt
