source flow/setup.tcl
load_checkpoint placed
load_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock gates: the gate whose output drives a macro clock pin stands beside that pin
proc sram_clock_pins {inst} {
    lmap iterm [$inst getITerms] {expr {[[$iterm getMTerm] getName] in {clk rclk wclk} ? $iterm : [continue]}}
}

set sram_gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
set sram_gates {}
set gate_pins [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [sram_clock_pins $inst] {
        set gate ""
        foreach iterm [[$pin getNet] getITerms] {
            if {[$iterm isOutputSignal] && [regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} {
                set gate [$iterm getInst]
            }
        }
        if {$gate eq ""} {
            error "[$inst getName]/[[$pin getMTerm] getName] is not driven by a clock gate"
        }
        lappend sram_gates [list $gate $inst $pin]
        dict lappend gate_pins $gate $pin
    }
}

# A fixed size that drives the macro's 25 fF clock pin with a sharp edge, kept through repair. A gate
# that clocks both halves of a bank stands midway between their pins, so that they share one leaf.
dict for {gate pins} $gate_pins {
    $gate swapMaster $sram_gate_master
    set xs [lmap pin $pins {[$pin getBBox] xMin}]
    set ys [lmap pin $pins {[$pin getBBox] yMin}]
    set count [llength $pins]
    $gate setLocation [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count - 2 * $dbu}]
    $gate setPlacementStatus PLACED
}
detailed_placement

# The SRAM gates stay off the register tree while it is built: tapped into it, they hung long wires
# on its trunk and moved the registers' insertion by 15 ps. They get a spine of their own instead.
foreach entry $sram_gates {
    [[lindex $entry 0] findITerm CLK] disconnect
}

# clock wires are estimated on M5, where the tree is routed, not at the kit's average
set_wire_rc -clock -layer M5

clock_tree_synthesis -buf_list {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL} \
    -root_buf BUFx12f_ASAP7_75t_SL -sink_clustering_size 32 -max_skew 25
set_propagated_clock [all_clocks]

estimate_parasitics -placement

# latest arrival at a pin of a rise from the clock's rising edge, in ps
proc arrival {pin} {
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ \S+ \^ \(clock} [$path tag]]} continue
        set time [expr {[$path arrival] * 1e12}]
        if {$latest eq "" || $time > $latest} { set latest $time }
    }
    $paths finish
    return $latest
}

set latencies {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} continue
    set time [arrival $pin]
    if {$time ne ""} { lappend latencies $time }
}
set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]

proc pin_arrival {iterm} {
    arrival [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# SRAM spine: a root of its own beside the tree's root, on the clock port, and from it one buffer by the
# bank row and one by the line-buffer column, each driving its six gates. The ECO stage trims each macro
# pin to its release-1.0 arrival with delay buffers, on extracted wires, so the spine comes early; 55 to
# 90 ps ahead of the registers at SS covers the SRAM inputs' hold with few delay cells.
set port_net [[$block findBTerm clk] getNet]
set tree_roots [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
if {[llength $tree_roots] != 1} { error "the clock port drives [llength $tree_roots] cells, not the tree's root alone" }
set root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] sram_clock_root]
$root setLocation {*}[[lindex $tree_roots 0] getLocation]
$root setPlacementStatus PLACED
set root_net [odb::dbNet_create $block sram_clock_root_net]
$root_net setSigType CLOCK
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $root_net
set spine_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
set report [open $out/cts_clock.rpt w]
puts $report [format "register clock latency: mean %.1f ps, %.1f to %.1f ps" $mean \
    [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
foreach macro [macro_masters $description] {
    set entries [lmap entry $sram_gates {expr {[[[lindex $entry 1] getMaster] getName] eq $macro ? $entry : [continue]}}]
    set xs [lmap entry $entries {lindex [[lindex $entry 0] getLocation] 0}]
    set ys [lmap entry $entries {lindex [[lindex $entry 0] getLocation] 1}]
    set spine [odb::dbInst_create $block $spine_master "sram_clock_spine_$macro"]
    $spine setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $spine setPlacementStatus PLACED
    set net [odb::dbNet_create $block "sram_clock_spine_${macro}_net"]
    $net setSigType CLOCK
    [$spine findITerm A] connect $root_net
    [$spine findITerm Y] connect $net
    set gates {}
    foreach entry $entries {
        if {[lindex $entry 0] ni $gates} { lappend gates [lindex $entry 0] }
    }
    foreach gate $gates {
        [$gate findITerm CLK] connect $net
        $gate setDoNotTouch 1
    }
}
detailed_placement
estimate_parasitics -placement
foreach entry $sram_gates {
    lassign $entry gate inst pin
    set after [pin_arrival $pin]
    puts $report [format "%-40s %7.1f ps, %6.1f ps ahead of the registers" \
        "[$inst getName]/[[$pin getMTerm] getName]" $after [expr {$mean - $after}]]
}
close $report
global_connect
detailed_placement
estimate_parasitics -placement


# constraints again with the tree built, so that port budgets count from the mean clock arrival
set ::clock_tree_built 1
load_constraints
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -hold -hold_margin 10
repair_timing -setup

# the repair may rebuild logic on a port's path into gates that take one signal twice
source flow/boundary_gates.tcl
puts "cts: [rebuild_boundary_gates] boundary gates rebuilt"
detailed_placement
check_placement -verbose
global_connect

save_checkpoint cts

set report [open $out/cts_timing.rpt w]
puts $report "worst slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, total negative slack [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
puts $report "worst hold slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
close $report

# delay cells in front of the SRAM inputs, and how full the bank channels are
set report [open $out/cts_sram.rpt w]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inputs 0
    set cells 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
        incr inputs
        set net [$iterm getNet]
        while {1} {
            set driver [lindex [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? [$term getInst] : [continue]}}] 0]
            if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
            incr cells
            set net [[$driver findITerm A] getNet]
        }
    }
    puts $report [format "%-34s %4d inputs, %4d buffers in front, %.2f each" [$inst getName] $inputs $cells [expr {double($cells) / max($inputs, 1)}]]
}
# each pair's channel, between a west and an east macro of the same half
set banks [macro_entry $description bank]
set pairs {}
foreach {west east} [dict get $banks wrappers] {
    foreach half [dict get $banks instances] {
        lappend pairs [find_macro [dict get $banks master] [string cat $west {[./]} $half]] \
            [find_macro [dict get $banks master] [string cat $east {[./]} $half]]
    }
}
foreach {west east} $pairs {
    set x0 [[$west getBBox] xMax]
    set x1 [[$east getBBox] xMin]
    set y0 [[$west getBBox] yMin]
    set y1 [[$west getBBox] yMax]
    set used 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
            set used [expr {$used + double([$box dx]) * [$box dy]}]
        }
    }
    puts $report [format "channel between %s and %s: %.1f%% full" [$west getName] [$east getName] \
        [expr {100 * $used / (double($x1 - $x0) * ($y1 - $y0))}]]
}
close $report
report_clock_latency -digits 1 >> $out/cts_timing.rpt
report_clock_skew -digits 1 >> $out/cts_timing.rpt
report_checks -path_delay max -group_path_count 3 -digits 1 >> $out/cts_timing.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 >> $out/cts_timing.rpt
