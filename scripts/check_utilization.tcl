source flow/setup.tcl
source scripts/frozen_outline.tcl
read_kit_lef

set failures 0
proc fail {text} {
    global failures
    incr failures
    puts "FAIL check_utilization: $text"
}

# outline, then cell and macro area over the L core
proc utilization {path} {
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
    set core_area [l_core_area $block]
    odb::dbChip_destroy [[ord::get_db] getChip]

    if {$core_area eq "" || $core_area <= 0} {
        fail "$path: the L core is unknown, so the utilization cannot be computed"
        return ""
    }
    set percent [expr {100.0 * ($cells + $macros) / $core_area}]
    puts [format "  %s: cells %.1f um2, macros %.1f um2, L core %.1f um2 (%d taps not counted): %.2f%%" \
        $path $cells $macros $core_area $taps $percent]
    if {$percent > 100.0} {
        fail [format "%s: %.2f%% is more than the L core holds" $path $percent]
    }
    return $percent
}

puts "check_utilization: at the start of placement, from the scan-inserted netlist"
set start [utilization $::env(CHECK_START_DEF)]
puts "check_utilization: at the end"
set end [utilization $::env(CHECK_END_DEF)]

if {$failures} {
    exit 1
}
puts [format "PASS check_utilization: outline as frozen, %.2f%% at the start, %.2f%% at the end" $start $end]
