# The metal-only ECO's routed DEF as the filled database of the release: checked whole, timed on
# extracted wires, and counted against the start.
source flow/setup.tcl
read_kit_liberty
read_kit_lef
read_def $::env(ECO_ROUTED_DEF)
set block [ord::get_db_block]

# a DEF carries no supply rules, so the database gets the grid's own again
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

source $::env(ECO_ROUTE_CHECK)
lassign [route_check $out/ignored_write_check_drc.rpt] violations faults
if {$violations || $faults} {
    error "the routed change has $violations rule violations and $faults wiring faults, see $out/ignored_write_check_drc.rpt"
}

# every cell as in release 1.2, the fillers included
set start [dict create]
set file [open $::env(ECO_START_CELLS)]
foreach line [split [string trim [read $file]] \n] {
    lassign [split $line \t] name master x y orient
    dict set start $name [list $master $x $y $orient]
}
close $file
set added 0
set resized 0
set moved 0
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} { incr added; continue }
    incr kept
    lassign [dict get $start $name] master x y orient
    if {$master ne [[$inst getMaster] getName]} { incr resized }
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} { incr moved }
}
set removed [expr {[dict size $start] - $kept}]
if {$added || $removed || $resized || $moved} {
    error "the change added $added cells, removed $removed, resized $resized and moved $moved"
}

set rules $platform/rcx_patterns.rules
set_extraction_rules_file $rules
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $rules

set report [open $out/ignored_write_timing.rpt w]
puts $report [format "routed  setup %7.1f ps, total negative %7.1f ps, hold %6.1f ps, slew %d, capacitance %d" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
# the mean over the clocked registers; the unused spare flops have their clocks tied low
set sum 0.0
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[get_property $inst is_macro] || [regexp {^ICG} [get_property $inst ref_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || [string match -nocase *inf* $arrival]} continue
    set sum [expr {$sum + $arrival}]
    incr count
}
puts $report [format "register clock mean %.1f ps over %d registers" [expr {$sum / $count}] $count]
puts $report "patch: 0 cells added, 0 removed, 0 resized, 0 moved; $violations rule violations, $faults wiring faults"
close $report

set arrivals [open $out/clock_arrivals.tsv w]
foreach pin [all_registers -edge_triggered -clock_pins] {
    puts $arrivals "[get_full_name $pin]\t[format %.2f [get_property $pin arrival_max_rise]]"
}
close $arrivals

# the worst paths through the change's cells
set names {}
set file [open $::env(ECO_CELLS)]
foreach name [split [string trim [read $file]] \n] { lappend names $name }
close $file
set cells [get_cells $names]
set paths [open $out/ignored_write_paths.rpt w]
puts $paths "paths through the [llength $cells] cells of the change"
close $paths
report_checks -path_delay max -through $cells -group_path_count 5 -digits 1 >> $out/ignored_write_paths.rpt
report_checks -path_delay min -through $cells -group_path_count 5 -digits 1 >> $out/ignored_write_paths.rpt

save_checkpoint fill
