source flow/setup.tcl
source scripts/frozen_outline.tcl
read_kit_lef
load_outline $::env(OUTLINE)

set failures 0
proc fail {text} {
    global failures
    incr failures
    puts "FAIL check_utilization: $text"
}

# outline, then cell and macro area over the core less any notch; a part sized from its netlist must
# have the box that the area at the start of placement gives
proc utilization {path {sized 0}} {
    global frozen_sizing frozen_width frozen_height
    read_def $path
    set block [ord::get_db_block]
    foreach problem [outline_problems $block] {
        fail "$path: outline: $problem"
    }

    set cells 0.0
    set macros 0.0
    set taps 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        switch -- [$master getType] {
            CORE_WELLTAP { incr taps }
            CORE_SPACER {}
            BLOCK { set macros [expr {$macros + $area}] }
            default { set cells [expr {$cells + $area}] }
        }
    }
    set dbu [$block getDbUnitsPerMicron]
    set cells [expr {$cells / $dbu / $dbu}]
    set macros [expr {$macros / $dbu / $dbu}]
    set core_area [core_area_less_notch $block]
    odb::dbChip_destroy [[ord::get_db] getChip]

    if {$sized} {
        switch -- [dict get $frozen_sizing rule] {
            frozen {}
            netlist {
                lassign [sized_box [expr {$cells + $macros}]] width height exact
                puts [format "  %s: sized at %.0f%%: %.3f by %.3f um (height %.3f um unrounded)" $path \
                    [expr {100 * [dict get $frozen_sizing utilization]}] $width $height $exact]
                if {round($width * 1000) != round($frozen_width * 1000) || round($height * 1000) != round($frozen_height * 1000)} {
                    fail [format "%s: the frozen box %.3f by %.3f um is not the sized box %.3f by %.3f um" $path \
                        $frozen_width $frozen_height $width $height]
                }
            }
            default {
                fail "$path: the description's sizing rule '[dict get $frozen_sizing rule]' is not known"
            }
        }
    }

    if {$core_area eq "" || $core_area <= 0} {
        fail "$path: the [core_name] is unknown, so the utilization cannot be computed"
        return ""
    }
    set percent [expr {100.0 * ($cells + $macros) / $core_area}]
    puts [format "  %s: cells %.1f um2, macros %.1f um2, %s %.1f um2 (%d taps not counted): %.2f%%" \
        $path $cells $macros [core_name] $core_area $taps $percent]
    if {$percent > 100.0} {
        fail [format "%s: %.2f%% is more than the %s holds" $path $percent [core_name]]
    }
    return $percent
}

puts "check_utilization: at the start of placement, from the scan-inserted netlist"
set start [utilization $::env(CHECK_START_DEF) 1]
puts "check_utilization: at the end"
set end [utilization $::env(CHECK_END_DEF)]

if {$failures} {
    exit 1
}
set verdict "outline as frozen"
if {[dict get $frozen_sizing rule] eq "netlist"} {
    append verdict " and as sized from the netlist"
}
puts [format "PASS check_utilization: %s, %.2f%% at the start, %.2f%% at the end" $verdict $start $end]
