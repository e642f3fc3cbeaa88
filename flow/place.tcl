source flow/setup.tcl
load_checkpoint pdn
load_constraints

set db [ord::get_db]
set block [ord::get_db_block]

# scan flops: every DFFHQN becomes the SDFH of the same drive, enabled by scan_en; the SDFH has two
# pins more, so the flop is made anew under its own name
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops {}
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $scan_enable
    lappend scan_flops $flop
}
puts "place: [llength $scan_flops] scan flops"

# clock gates: synthesis ties the test pin of the gates it infers low; scan_en opens every gate in shift
set test_pins 0
foreach inst [$block getInsts] {
    if {![regexp {^ICG} [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    if {$net eq $scan_enable} continue
    if {$net ne "NULL"} { $pin disconnect }
    $pin connect $scan_enable
    incr test_pins
}
puts "place: $test_pins clock-gate test pins on scan_en"
global_connect
write_def $out/scan.def
set_planned_latencies

# A part with an input strip keeps other cells out of it until the inputs' buffers stand there.
source flow/outline.tcl
set outline [read_outline $::env(OUTLINE)]
set input_strip [dict get $outline input_strip]
if {$input_strip > 0} {
    set core [$block getCoreArea]
    set strip_blockage [odb::dbBlockage_create $block [$core xMin] [$core yMin] \
        [expr {[$core xMin] + round($input_strip * [$block getDbUnitsPerMicron])}] [$core yMax]]
}

# the placer keeps cells out of the macros' halo
set_macro_extension 1
global_placement -timing_driven -density 0.62 -pad_left 1 -pad_right 1
if {$input_strip > 0} {
    odb::dbBlockage_destroy $strip_blockage
}

# buffers and tie cells that drive only this net, and the net, go
proc remove_unloaded {net} {
    if {[llength [$net getBTerms]] > 0} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
    odb::dbNet_destroy $net
    foreach inst $drivers {
        if {![regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} {
            error "[$inst getName] drove a constant scan output"
        }
        set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}]
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_unloaded $input
        }
    }
}

# eight chains, stitched by location: flops in equal shares by height, each share walked in
# alternating directions along strips ten rows tall, near the shortest for this flop density
set chains 8
set dbu [$block getDbUnitsPerMicron]
set strip [expr {round(2.7 * $dbu)}]
set ordered [lsort -integer -index 1 [lmap flop $scan_flops {
    list $flop [lindex [$flop getLocation] 1] [lindex [$flop getLocation] 0]
}]]
set total [llength $ordered]
set report [open $out/scan_chains.rpt w]
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set walk [lmap entry [lrange $ordered $first $last] {
        lassign $entry flop y x
        set band [expr {$y / $strip}]
        list $flop $band [expr {$band % 2 ? -$x : $x}]
    }]
    set walk [lsort -integer -index 1 [lsort -integer -index 2 $walk]]

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$chain"]
        [$block findBTerm "scan_in\[$chain\]"] connect $previous
    }
    set length 0
    set last_location {}
    foreach entry $walk {
        set flop [lindex $entry 0]
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$flop getName]_scan"]
            [$flop findITerm QN] connect $previous
        }
        set location [$flop getLocation]
        if {[llength $last_location]} {
            incr length [expr {abs([lindex $location 0] - [lindex $last_location 0]) + abs([lindex $location 1] - [lindex $last_location 1])}]
        }
        set last_location $location
    }

    # the scan output takes the last flop in place of its constant
    set port [$block findBTerm "scan_out\[$chain\]"]
    set constant [$port getNet]
    $port disconnect
    $port connect $previous
    remove_unloaded $constant
    puts $report [format "chain %d: %d flops, %.0f um between them" $chain [llength $walk] [expr {double($length) / $dbu}]]
}
close $report

check_constraints

# a buffer at every port, then repair, scan_en and reset trees included
buffer_ports
if {$input_strip > 0} {
    source flow/input_buffers.tcl
    place_input_buffers
}
estimate_parasitics -placement
set_max_fanout 32 [current_design]
repair_design
repair_timing -setup
source flow/boundary_gates.tcl
puts "place: [rebuild_boundary_gates] boundary gates rebuilt"
detailed_placement
optimize_mirroring

# spare groups for later metal changes, placed around the legal cells (plan, Spare cells)
source flow/spares.tcl
set spares [place_spare_groups]
puts "place: [llength $spares] spare cells"
check_placement -verbose
global_connect

save_checkpoint placed
write_verilog $out/placed.v

# timing at the slow corner, worst paths by unit
set report [open $out/placed_timing.rpt w]
puts $report "worst slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, total negative slack [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
puts $report "worst hold slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
report_unit_slack $report

# cells by threshold voltage
set flavours {}
foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
        dict incr flavours $flavour
    }
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
dict for {flavour count} $flavours {
    puts $report [format "%-3s %6d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
close $report

report_checks -path_delay max -group_path_count 5 -digits 1 >> $out/placed_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/placed_timing.rpt
