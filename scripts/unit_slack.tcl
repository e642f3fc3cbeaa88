# Slack by unit on a sign-off run's layout and parasitics, one corner and the mode func loaded: setup
# at SS, or hold at FF with the worst output hold and the worst hold at the SRAM inputs.
source flow/views_setup.tcl

set run $::env(UNIT_RUN)
set corner $::env(UNIT_CORNER)
read_kit_lef
read_corner_liberty $corner
read_def $run/layout/final.def
set spef $run/parasitics/$corner.spef
if {![file exists $spef]} {
    error "unit_slack: no $spef"
}
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

set delay [expr {$corner eq "SS" ? "max" : "min"}]
puts [format "unit_slack %s %s: %-14s %10s %10s" $corner $delay unit worst_ps failing]
foreach unit {u_pixel_in u_cost u_pyramid u_bank_store u_lane_array u_backtrack u_chain u_frame_ctrl} {
    set ends [get_pins -quiet [list "$unit.*/D" "$unit.*/SI" "$unit.*/SE" "$unit.*/*_in" "$unit.*/*_in\[*\]"]]
    if {[llength $ends] == 0} {
        error "unit_slack: no endpoint in $unit"
    }
    # a later search frees the paths of an earlier one
    set failing [llength [find_timing_paths -to $ends -path_delay $delay -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0]]
    set path [lindex [find_timing_paths -to $ends -path_delay $delay] 0]
    puts [format "unit_slack %s %s: %-14s %10.1f %10d" $corner $delay $unit [get_property $path slack] $failing]
}

if {$corner ne "SS"} {
    set path [lindex [find_timing_paths -to [all_outputs] -path_delay min] 0]
    puts [format "unit_slack %s: output hold %.1f ps at %s" $corner [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    set macro_inputs {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni [macro_masters $description]} continue
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
            if {[$mterm getName] in {clk rclk wclk}} continue
            lappend macro_inputs [sta::find_pin [$inst getName]/[$mterm getName]]
        }
    }
    if {[llength $macro_inputs] == 0} {
        error "unit_slack: no SRAM input found"
    }
    set path [lindex [find_timing_paths -to $macro_inputs -path_delay min] 0]
    puts [format "unit_slack %s: SRAM input hold %.1f ps at %s over %d pins" $corner [get_property $path slack] \
        [get_full_name [get_property $path endpoint]] [llength $macro_inputs]]
}
