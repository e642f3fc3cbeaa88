source flow/setup.tcl
load_checkpoint route
set rules $platform/rcx_patterns.rules
set_extraction_rules_file $rules

# the port budgets take their reference register by the clock arrivals at the time that the
# constraints are read, so they are read on extracted wires, and the loads that they set need a
# second extraction
extract_parasitics -for_timing -ext_model_file $rules
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

proc report_state {report label} {
    puts $report [format "%-8s setup %7.1f ps, total negative %7.1f ps, hold %6.1f ps, slew %d, capacitance %d, cells %d" $label \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count] [llength [[ord::get_db_block] getInsts]]]
}

extract_parasitics -for_timing -ext_model_file $rules
set report [open $out/eco.rpt w]
report_state $report routed

# the clock latency trimmed to the reference release's on extracted wires, and the changed nets routed in place
source flow/latency.tcl
global_route -start_incremental
# The L's tree is trimmed to release 1.3's register mean and SRAM pin arrivals, so that the top
# balances either part on the same figures, and the derivative's to the L's own. The L's registers
# spread less than release 1.3's, so at the same mean its latest register falls 10.9 ps earlier at SS;
# the mean is set 2 ps above the release's, so that it and the views' longest tree path both stay
# within 10 ps.
set mean_offset 2.0
set sram_offsets {}
lassign [trim_clock_latency $::env(LATENCY_MEAN) $::env(LATENCY_SRAM) SS func $mean_offset $sram_offsets] \
    lines added groups
foreach line $lines { puts $report "latency: $line" }
if {[llength $added]} {
    place_delays $added
    set touched {}
    foreach buffer $added {
        foreach pin {A Y} {
            dict set touched [[[$buffer findITerm $pin] getNet] getName] 1
        }
    }
    foreach name [dict keys $touched] {
        set wire [[[ord::get_db_block] findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}
global_route -end_incremental
if {[llength $added]} {
    detailed_route {*}[list -output_drc $out/latency_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7]
    global_connect
    extract_parasitics -for_timing -ext_model_file $rules
    foreach line [tune_flavours $groups] { puts $report "latency: $line" }
    load_constraints
    set_propagated_clock [all_clocks]
    extract_parasitics -for_timing -ext_model_file $rules
}
report_state $report trimmed

# the repair works on extracted wires and routes its changes in place. Hold is padded to sign-off's
# 6 ps at FF plus the 3.12 ps by which this timer can read hold better than sign-off there.
set hold_margin 10
set route_args [list -output_drc $out/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7]
source $::env(ECO_REPAIR)
global_connect

if {[file exists $out/eco_drc.rpt] && [file size $out/eco_drc.rpt] > 0} {
    error "the router left violations after the repair, see $out/eco_drc.rpt"
}

# no gate on a port's path may come out of the repair taking one signal twice
source flow/boundary_gates.tcl
set shared [shared_boundary_gates]
if {[llength $shared]} {
    error "[llength $shared] gates on port paths take one signal twice: [lmap entry [lrange $shared 0 9] {[lindex $entry 0] getName}]"
}

# every clock gate opens in shift, so its test pin stays on scan_en
set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
# nets that carry scan_en through buffers and pairs of inverters
proc scan_enable_tree {net {inverted 0}} {
    set nets [expr {$inverted ? {} : [list $net]}]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            lappend nets {*}[scan_enable_tree [[[$iterm getInst] findITerm Y] getNet] $inverted]
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            lappend nets {*}[scan_enable_tree [[[$iterm getInst] findITerm Y] getNet] [expr {!$inverted}]]
        }
    }
    return $nets
}
set test_nets [scan_enable_tree $scan_enable]
set stray {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^ICG} [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SE] getNet] ni $test_nets} { lappend stray [$inst getName] }
}
if {[llength $stray]} {
    error "[llength $stray] clock gates have their test pin off scan_en: [lrange $stray 0 9]"
}

save_checkpoint eco

extract_parasitics -for_timing -ext_model_file $rules
report_state $report repaired
close $report

# hold by endpoint at the fast corner, for the comparison with sign-off
set table [open $out/eco_hold.tsv w]
foreach path [find_timing_paths -path_delay min -group_path_count 200000 -endpoint_path_count 1 -slack_max 40 -corner fast] {
    puts $table "[get_full_name [get_property $path endpoint]]\t[format %.2f [get_property $path slack]]"
}
close $table

# mean insertion at the register clock pins on extracted wires, which the top balances on
set report [open $out/eco.rpt a]
puts $report [format "register clock mean %.1f ps" [register_mean]]
report_unit_slack $report
close $report
report_clock_latency -digits 1 >> $out/eco.rpt
report_checks -path_delay max -group_path_count 3 -digits 1 >> $out/eco.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 >> $out/eco.rpt
