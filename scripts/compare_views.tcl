source flow/views_setup.tcl
source scripts/macro_set.tcl

set corner $::env(COMPARE_CORNER)
set side $::env(COMPARE_SIDE)
set work $::env(COMPARE_WORK)
set limit 5.0
set description [read_outline $::env(OUTLINE)]

# routed block, or its model in a shell
if {$side eq "flat"} {
    read_kit_lef
    read_corner_liberty $corner
    read_def $::env(COMPARE_DEF)

    # The block's arcs through the SRAMs are only as good as their timing views, so the block must hold
    # exactly the part's macros, each with its Liberty.
    set problems [macro_set_problems $description]
    foreach master [macro_masters $description] {
        if {![llength [get_lib_cells -quiet */$master]]} {
            lappend problems "no Liberty view of $master is read"
        }
    }
    if {[llength $problems]} {
        foreach problem $problems {
            puts "FAIL compare_views: $corner: $problem"
        }
        exit 1
    }
    set ::clock_tree_built [clock_tree_built]
    read_sdc $::env(COMPARE_SDC)
    read_spef $::env(COMPARE_SPEF)

    set ports [dict create]
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set width 0
        if {[regexp {^(.*)\[(\d+)\]$} $name -> name bit]} {
            set width [expr {$bit + 1}]
        }
        set direction [string tolower [$bterm getIoType]]
        if {[dict exists $ports $name]} {
            set width [expr {max($width, [lindex [dict get $ports $name] 1])}]
        }
        dict set ports $name [list $direction $width]
    }
    set shell [open $work/context.v w]
    puts $shell "module ${design}_context ([join [dict keys $ports] {, }]);"
    dict for {name port} $ports {
        lassign $port direction width
        puts $shell [format "  %s %s%s;" $direction [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}] $name]
    }
    puts $shell "  $design u_block ([join [lmap name [dict keys $ports] {format .%s(%s) $name $name}] {, }]);"
    puts $shell "endmodule"
    close $shell
} else {
    suppress_message ORD 2056
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $views/$design.lef
    read_liberty $::env(COMPARE_LIB)
    foreach macro [macro_masters $description] {
        read_liberty $platform/lib/NLDM/$macro.lib
    }
    read_verilog $work/context.v
    link_design ${design}_context
    set ::clock_tree_built 1
    read_sdc $::env(COMPARE_SDC)
}

# The model's arcs leave out the clock's uncertainty, so both sides set it to zero.
set_clock_uncertainty -setup 0 [get_clocks clk]
set_clock_uncertainty -hold 0 [get_clocks clk]
set period [get_property [get_clocks clk] period]

# arcs in the model's terms
set arcs [dict create]
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name eq "clk"} continue
    foreach edge {rise fall} {
        if {[get_property $port direction] eq "input"} {
            foreach check {setup hold} delay {max min} {
                set end [lindex [find_timing_paths -${edge}_from $port -path_delay $delay] 0]
                if {$end eq ""} continue
                set points [get_property $end points]
                set arrival [get_property [lindex $points end] arrival]
                set data [expr {$arrival - [get_property [lindex $points 0] arrival]}]
                set slack [get_property $end slack]
                if {$check eq "setup"} {
                    set value [expr {$data + $period - ($arrival + $slack)}]
                } else {
                    set value [expr {($arrival - $slack) - $data}]
                }
                dict set arcs [list $name $check $edge] $value
            }
        } else {
            foreach check {output_max output_min} delay {max min} {
                set end [lindex [find_timing_paths -${edge}_to $port -path_delay $delay] 0]
                if {$end eq ""} continue
                dict set arcs [list $name $check $edge] [get_property [lindex [get_property $end points] end] arrival]
            }
        }
    }
}

set table [open $work/$side.$corner.arcs w]
dict for {key value} $arcs {
    puts $table [concat $key [format %.3f $value]]
}
close $table
puts "compare_views: $corner, $side, [dict size $arcs] arcs"
if {$side eq "flat"} {
    exit 0
}

# agreement by kind of arc
set flat [dict create]
set file [open $work/flat.$corner.arcs]
while {[gets $file line] >= 0} {
    dict set flat [lrange $line 0 2] [lindex $line 3]
}
close $file

set failures 0
set report [open $work/compare.$corner.rpt w]
set worst [dict create]
foreach key [lsort -unique [concat [dict keys $flat] [dict keys $arcs]]] {
    lassign $key name check edge
    if {![dict exists $flat $key] || ![dict exists $arcs $key]} {
        set where [expr {[dict exists $flat $key] ? "the model" : "the routed block"}]
        puts $report "$name $check $edge: missing in $where"
        puts "FAIL compare_views: $corner $name $check $edge is missing in $where"
        incr failures
        continue
    }
    set difference [expr {[dict get $arcs $key] - [dict get $flat $key]}]
    puts $report [format "%-18s %-10s %-4s block %9.2f model %9.2f difference %7.2f" $name $check $edge \
        [dict get $flat $key] [dict get $arcs $key] $difference]
    if {![dict exists $worst $check] || abs($difference) > abs([lindex [dict get $worst $check] 0])} {
        dict set worst $check [list $difference "$name $edge"]
    }
    if {abs($difference) > $limit} {
        incr failures
    }
}
close $report

puts [format "compare_views: %s, model against the block, limit %.0f ps" $corner $limit]
foreach check {setup hold output_max output_min} {
    if {![dict exists $worst $check]} {
        puts "FAIL compare_views: $corner has no $check arcs"
        incr failures
        continue
    }
    lassign [dict get $worst $check] difference where
    set count [llength [lsearch -all -index 1 [dict keys $arcs] $check]]
    puts [format "  %-10s %4d arcs, largest difference %7.2f ps at %s" $check $count $difference $where]
}
if {$failures} {
    puts "FAIL compare_views: $corner, $failures arcs differ by more than $limit ps or are missing (see $work/compare.$corner.rpt)"
    exit 1
}
puts "PASS compare_views: $corner"
