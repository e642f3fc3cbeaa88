# Slack by unit on a sign-off run's layout and parasitics, one corner and the mode func loaded: setup
# at SS, or hold at FF with the worst output hold and the worst hold at the SRAM inputs.
source flow/views_setup.tcl
source scripts/macro_set.tcl
source scripts/signoff_run.tcl

set run $::env(UNIT_RUN)
set corner $::env(UNIT_CORNER)
load_signoff_run $run $corner unit_slack

set delay [expr {$corner eq "SS" ? "max" : "min"}]
if {[report_unit_slack stdout $delay {D SI SE *_in *_in\[*\]} "unit_slack $corner $delay: "] != 8} {
    error "unit_slack: a unit has no endpoint"
}

if {$corner ne "SS"} {
    set path [lindex [find_timing_paths -to [all_outputs] -path_delay min] 0]
    puts [format "unit_slack %s: output hold %.1f ps at %s" $corner [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    set clock_pins [macro_clock_pins $description]
    set macro_inputs {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $clock_pins $master]} continue
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
            if {[$mterm getName] in [dict get $clock_pins $master]} continue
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
