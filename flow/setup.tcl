set design $::env(DESIGN)
set platform $::env(PLATFORM_DIR)
set out $::env(FLOW_OUT)
set_thread_count $::env(FLOW_THREADS)

# The part's description names the macro set. The kit views are those of the layout's own macros, which
# a check keeps when it holds the layout to another part's description.
source flow/outline.tcl
set description [read_outline $::env(OUTLINE)]
set kit_description [expr {[info exists ::env(LAYOUT_OUTLINE)] ? [read_outline $::env(LAYOUT_OUTLINE)] : $description}]

# kit views; a checkpoint carries its own LEF
proc read_kit_lef {} {
    global platform kit_description
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro [macro_masters $kit_description] {
        read_lef $platform/lef/$macro.lef
    }
}

# slow corner for setup, fast corner for hold; the SRAMs have one typical view for both
proc read_kit_liberty {} {
    global platform kit_description
    define_corners slow fast
    foreach {corner process} {slow SS fast FF} {
        foreach vt {LVT RVT SLVT} {
            foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                           SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
                read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $process]
            }
        }
        foreach macro [macro_masters $kit_description] {
            read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
        }
    }
}

proc load_checkpoint {stage} {
    global out
    read_kit_liberty
    read_db $out/$stage.odb
}

proc load_constraints {} {
    global platform
    read_sdc constraints/func.sdc
    source $platform/setRC.tcl
    # the kit gives M8 and M9 no resistance, which stops the drop analysis
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
    # the flow times shift paths too, so scan_en stays free here and gets its buffer tree
    unset_case_analysis [get_ports scan_en]
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* ICGx*DC_*}
    # the repair takes only the part's threshold-voltage flavours
    global kit_description
    foreach {flavour suffix} {LVT L RVT R SLVT SL} {
        if {$flavour ni [dict get $kit_description vt]} {
            set_dont_use *_ASAP7_75t_$suffix
        }
    }
    set_routing_layers -signal M2-M7 -clock M4-M7
}

# Before the clock tree, the clock reaches every register at once, but the tree taps the SRAM clock
# pins and the clock gates ahead of the registers (plan, Clock tree). These are the leads of
# release 1.3's routed layout at SS against its register mean (255.7 ps), so that placement times the
# paths into the SRAMs and the gate enables as the tree will clock them.
proc macro_clock_pins {role} {
    global description
    set entry [macro_entry $description $role]
    set pins {}
    foreach wrapper [dict get $entry wrappers] {
        foreach inst [dict get $entry instances] {
            foreach pin [dict get $entry clock_pins] {
                lappend pins "*$wrapper.$inst/$pin"
            }
        }
    }
    return $pins
}

set planned_leads [list \
    [macro_clock_pins bank]                                          65 \
    [macro_clock_pins line]                                          83 \
]
lappend planned_leads {*}{
    {*u_bank*.u_clock_gate.u_icg/CLK *u_backptr.u_clock_gate.u_icg/CLK} 115
    {*u_line*.u_*_clock_gate.u_icg/CLK}                              130
    {u_lane_clock_gate.u_icg/CLK}                                    150
    {*clockgate*/CLK}                                                32
}

proc set_planned_latencies {} {
    global planned_leads
    # a latency set on a gate's clock pin reaches the registers behind it, so theirs is set apart
    set_clock_latency 0 [all_registers -edge_triggered -clock_pins]
    foreach {patterns lead} $planned_leads {
        set pins [get_pins -quiet $patterns]
        if {[llength $pins] == 0} {
            error "planned clock lead: no pin matches $patterns"
        }
        set_clock_latency [expr {-$lead}] $pins
        puts "planned clock lead $lead ps at [llength $pins] pins ($patterns)"
    }
}

# Worst slack by unit (setup, or hold with delay min) at the unit's endpoint pins, with the count of
# failing endpoints, each line after the prefix; returns the number of units reported. A later path
# search frees the paths of an earlier one, so the worst path is found last.
proc report_unit_slack {report {delay max} {pins {D *_in *_in\[*\]}} {prefix ""}} {
    puts $report [format "%s%-14s %10s %10s" $prefix unit worst_ps failing]
    set reported 0
    foreach unit {u_pixel_in u_cost u_pyramid u_bank_store u_lane_array u_backtrack u_chain u_frame_ctrl} {
        set ends [get_pins -quiet [lmap pin $pins {string cat $unit ".*/" $pin}]]
        if {[llength $ends] == 0} continue
        set failing [llength [find_timing_paths -to $ends -path_delay $delay -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max 0]]
        set path [lindex [find_timing_paths -to $ends -path_delay $delay] 0]
        puts $report [format "%s%-14s %10.1f %10d" $prefix $unit [get_property $path slack] $failing]
        incr reported
    }
    return $reported
}

proc check_constraints {} {
    if {![check_setup -verbose]} {
        error "the constraints leave endpoints untimed, clocks missing or loops uncut"
    }
}

proc save_checkpoint {stage} {
    global out
    write_db $out/$stage.odb
    write_def $out/$stage.def
}

# instances of kit macros whose names end in the pattern, however the hierarchy is spelled
proc find_macros {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set name [string map {\\ ""} [$inst getName]]
        if {[regexp "${pattern}\$" $name]} {
            lappend found $inst
        }
    }
    return $found
}

proc find_macro {master pattern} {
    set found [find_macros $master $pattern]
    if {[llength $found] != 1} {
        error "expected one $master matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

# macros that leave the core, lie off the manufacturing grid, are not fixed or overlap one another
proc macro_problems {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
    set problems {}
    foreach inst $macros {
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend problems "macro [$inst getName] leaves the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            lappend problems "macro [$inst getName] is off the manufacturing grid"
        }
        if {![$inst isFixed]} {
            lappend problems "macro [$inst getName] is not fixed"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin]
                    && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
                lappend problems "macro [$inst getName] overlaps [$other getName]"
            }
        }
    }
    return $problems
}
