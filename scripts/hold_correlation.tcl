# hold slack at the fast corner by endpoint from a sign-off run's parasitics, one corner and one
# mode loaded, against the table that the ECO stage writes; HOLD_CLOCK_CELL drives the clock port
# with another cell than the constraints' driving cell, as a top's tree may
source flow/views_setup.tcl

read_kit_lef
read_corner_liberty FF
read_def $::env(HOLD_DEF)
read_spef $::env(HOLD_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(HOLD_CLOCK_CELL)]} {
    set_driving_cell -lib_cell $::env(HOLD_CLOCK_CELL) -pin Y [get_ports clk]
}

set flow {}
set table [open $out/eco_hold.tsv]
while {[gets $table line] >= 0} {
    lassign [split $line \t] endpoint slack
    dict set flow $endpoint $slack
}
close $table

# endpoints near the margin on either side
set worst 1e9
set largest -1e9
set compared 0
foreach path [find_timing_paths -path_delay min -group_path_count 200000 -endpoint_path_count 1 -slack_max 40] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    if {![dict exists $flow $endpoint] || ($slack > 20 && [dict get $flow $endpoint] > 20)} continue
    set difference [expr {[dict get $flow $endpoint] - $slack}]
    if {$difference > $largest} {
        set largest $difference
        set largest_at $endpoint
    }
    incr compared
}
if {$compared == 0} {
    error "no endpoint under 20 ps to compare"
}
set clock_slew [get_property [get_pins -of_objects [get_nets clk] -filter "direction == input"] slew_max_rise]
puts [format "hold_correlation: clock slew at the first buffer %s ps, worst hold %.2f ps; %d endpoints under 20 ps, the flow reads them at most %.2f ps better (%s)" \
    [lindex $clock_slew 0] $worst $compared $largest $largest_at]
