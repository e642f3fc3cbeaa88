source flow/setup.tcl
read_kit_lef

set target 54.0
set tolerance 0.5
set failures 0

# cell and macro area over the L core
proc utilization {path} {
    global failures
    read_def $path
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set core [$block getCoreArea]

    set notch ""
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq "M1" && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
            set notch $box
        }
    }
    if {$notch eq ""} {
        puts "FAIL check_utilization: $path has no M1 blockage in the north-east corner, so the L core is unknown"
        incr failures
        odb::dbChip_destroy [[ord::get_db] getChip]
        return ""
    }

    # the notch as the floorplan cuts it from the core
    set notch_width [expr {[$die xMax] - [$notch xMin]}]
    set notch_height [expr {[$die yMax] - [$notch yMin]}]
    set core_area [expr {double([$core dx]) * [$core dy] - double($notch_width) * $notch_height}]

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
    set scale [expr {1.0 / $dbu / $dbu}]
    set percent [expr {100.0 * ($cells + $macros) / $core_area}]
    puts [format "  %s: cells %.1f um2, macros %.1f um2, L core %.1f um2 (%d taps not counted): %.2f%%" \
        $path [expr {$cells * $scale}] [expr {$macros * $scale}] [expr {$core_area * $scale}] $taps $percent]
    odb::dbChip_destroy [[ord::get_db] getChip]
    return $percent
}

puts "check_utilization: at the start of placement, from the scan-inserted netlist"
set start [utilization $::env(CHECK_START_DEF)]
puts "check_utilization: at the end"
set end [utilization $::env(CHECK_END_DEF)]

if {$start ne "" && abs($start - $target) > $tolerance} {
    puts [format "FAIL check_utilization: %.2f%% at the start of placement, the plan's target is %.0f%%" $start $target]
    incr failures
}
if {$failures} {
    exit 1
}
puts [format "PASS check_utilization: %.2f%% at the start, %.2f%% at the end" $start $end]
