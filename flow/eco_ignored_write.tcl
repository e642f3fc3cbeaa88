# The ignored-write ECO on release 1.2's final database: spare cells are rewired as the mapping
# says, and no cell is added, removed, moved or resized. The route is a later stage.
source flow/setup.tcl
source flow/eco_common.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set start_nets [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set start_nets [$net getName] [net_pins $net]
}
set start_cells [dict create]
set list [open $out/start_cells.tsv w]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    puts $list [join [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] \t]
}
close $list

proc find_inst {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { error "no cell $name" }
    return $inst
}
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}
proc um {value} {
    global dbu
    format %.1f [expr {double($value) / $dbu}]
}

set paths [port_path_nets $block]
set port_regs [port_registers $block $paths]
set list [open $out/port_paths.txt w]
foreach name [lsort [dict keys $paths]] {
    set kind [expr {[llength [[$block findNet $name] getBTerms]] ? "port" : "path"}]
    puts $list "$name\t$kind"
}
close $list
set scan_nets [scan_en_nets $block]

# the registers behind a clock net, through buffers, inverters and clock gates, and how many of
# them are port registers
proc clocked_registers {net} {
    global port_regs
    set registers 0
    set ports 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set next {}
        if {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            set next [[$inst findITerm GCLK] getNet]
        } elseif {[regexp {^(BUF|CKINV|INV)} $master]} {
            set next [[$inst findITerm Y] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            incr registers
            if {[dict exists $port_regs [$inst getName]]} { incr ports }
        }
        if {$next ne "" && $next ne "NULL"} {
            lassign [clocked_registers $next] more more_ports
            incr registers $more
            incr ports $more_ports
        }
    }
    list $registers $ports
}

# the old pin of a net nearest to a cell
proc nearest_pin {net inst} {
    set best {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        set d [distance $inst [$iterm getInst]]
        if {$best eq "" || $d < [lindex $best 0]} {
            set best [list $d "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
    return $best
}

set chains {}
for {set chain 0} {$chain < 8} {incr chain} { lappend chains [chain_flops $block $chain] }
set lengths_before [lmap members $chains {llength $members}]

set report [open $out/ignored_write.rpt w]
set connections {}
set list [open $::env(ECO_MAPPING)]
foreach line [split [read $list] \n] {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lassign [split $line \t] cell pin target
    lappend connections [list [find_inst $cell] $pin $target]
}
close $list

# clock and scan enable of each spare flop, with the plan's rule for the clock leaf
set resolved {}
set stitches {}
foreach connection $connections {
    lassign $connection inst pin target
    switch -glob -- $target {
        "clock *" {
            set net [$block findNet [lindex $target 1]]
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} { error "[lindex $target 1] is no clock net" }
            lassign [clocked_registers $net] registers ports
            if {$ports} { error "the leaf [$net getName] clocks $ports port registers, so [$inst getName] may not join it" }
            lassign [nearest_pin $net $inst] d sink
            puts $report [format "clock: %s on leaf %s (%d registers behind it, none at a port), %s um from its sink %s" \
                [$inst getName] [$net getName] $registers [um $d] $sink]
            lappend resolved [list $inst $pin [$net getName]]
        }
        "scan_en" {
            set best {}
            foreach name [dict keys $scan_nets] {
                foreach iterm [[$block findNet $name] getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set d [distance $inst [$iterm getInst]]
                    if {$best eq "" || $d < [lindex $best 0]} {
                        set best [list $d $name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                    }
                }
            }
            lassign $best d name sink
            puts $report [format "scan_en: %s on %s, %s um from its sink %s" [$inst getName] $name [um $d] $sink]
            lappend resolved [list $inst $pin $name]
        }
        "chain *" { lappend stitches [list $inst [lindex $target 1]] }
        default { lappend resolved [list $inst $pin $target] }
    }
}

# the rewiring; a net that release 1.2 lacks is made new
set created {}
proc connect {inst pin name} {
    global block created
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $net setSigType SIGNAL
        lappend created $name
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}
foreach connection $resolved { connect {*}$connection }

# Each spare flop goes into its chain where the scan wiring is shortest, behind a flop whose output
# is on no port path. It takes the successor's scan input net, and the successor takes its output.
foreach stitch $stitches {
    lassign $stitch inst chain
    set members [lindex $chains $chain]
    set best {}
    for {set index 0} {$index < [llength $members] - 1} {incr index} {
        set previous [lindex $members $index]
        set successor [lindex $members [expr {$index + 1}]]
        set link [[$successor findITerm SI] getNet]
        if {[dict exists $paths [[[$previous findITerm QN] getNet] getName]] || [dict exists $paths [$link getName]]} continue
        set d [expr {[distance $inst $previous] + [distance $inst $successor]}]
        if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $index $previous $successor $link] }
    }
    if {$best eq ""} { error "chain $chain has no place for [$inst getName] behind a flop off the port paths" }
    lassign $best d index previous successor link
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} { error "[$inst getName] has no output net in the mapping" }
    connect $inst SI [$link getName]
    connect $successor SI [$output getName]
    lset chains $chain [linsert $members [expr {$index + 1}] $inst]
    puts $report [format "scan: %s into chain %d as flop %d, behind %s and ahead of %s, %s um of scan wiring" \
        [$inst getName] $chain [expr {$index + 2}] [$previous getName] [$successor getName] [um $d]]
}
puts $report "nets: [llength $created] new ([join $created { }])"
set list [open $out/new_nets.txt w]
foreach name $created { puts $list $name }
close $list

# a metal-only change: every cell as in release 1.2
set kept 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} { error "cell $name was added" }
    if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        error "cell $name was resized or moved"
    }
    incr kept
}
if {$kept != [dict size $start_cells]} { error "[expr {[dict size $start_cells] - $kept}] cells were removed" }

# the chains stay within one flop of each other
set chains [lmap chain {0 1 2 3 4 5 6 7} {chain_flops $block $chain}]
set lengths [lmap members $chains {llength $members}]
puts $report "chains: release 1.2 [join $lengths_before /], now [join $lengths /] flops"
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} { error "the chains differ by more than one flop" }
set chain_report [open $out/scan_chains.rpt w]
for {set chain 0} {$chain < 8} {incr chain} {
    set members [lindex $chains $chain]
    set length 0
    set last {}
    foreach member $members {
        set location [$member getLocation]
        if {[llength $last]} {
            incr length [expr {abs([lindex $location 0] - [lindex $last 0]) + abs([lindex $location 1] - [lindex $last 1])}]
        }
        set last $location
    }
    puts $chain_report [format "chain %d: %d flops, %.0f um between them" $chain [llength $members] [expr {double($length) / $dbu}]]
}
close $chain_report

# each used spare cell, with the distance to the nearest other pin of each net that it joins
set used {}
foreach connection $connections {
    set inst [lindex $connection 0]
    if {[string match spare_* [$inst getName]] && $inst ni $used} { lappend used $inst }
}
set list [open $out/change_cells.txt w]
foreach inst $used { puts $list [$inst getName] }
close $list
foreach inst $used {
    set parts {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [string match spare_g*_low* [$net getName]]} continue
        lassign [nearest_pin $net $inst] d sink
        lappend parts "[[$iterm getMTerm] getName] [$net getName] [um $d]"
    }
    puts $report "cell: [$inst getName] [[$inst getMaster] getName] at [lmap v [centre $inst] {um $v}]: [join $parts {, }]"
}

# the nets whose pins changed, and each of their pins, old and new, with its shapes, which the
# route and the pruning of lost branches take
set changed [open $out/changed_nets.txt w]
set shapes [open $out/pin_shapes.tsv w]
set branches [open $out/branch_nets.tsv w]
set count 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set pins [net_pins $net]
    set before [expr {[dict exists $start_nets $name] ? [dict get $start_nets $name] : {}}]
    if {$before eq $pins} continue
    puts $changed $name
    incr count
    set lost [lmap pin $before {expr {$pin in $pins ? [continue] : $pin}}]
    set gained [lmap pin $pins {expr {$pin in $before ? [continue] : $pin}}]
    if {[dict exists $start_nets $name] && [llength $gained]} {
        puts $branches [join [concat [list $name] [lmap pin $gained {join $pin /}]] \t]
    }
    foreach pin [lsort -unique [concat $before $pins]] {
        lassign $pin cell mterm
        set state [expr {$pin in $lost ? "lost" : ($pin in $gained ? "gained" : "kept")}]
        set inst [$block findInst $cell]
        set transform [$inst getTransform]
        foreach mpin [[[$inst getMaster] findMTerm $mterm] getMPins] {
            foreach box [$mpin getGeometry] {
                set rect [$box getBox]
                $transform apply $rect
                puts $shapes [join [list $name $cell $mterm $state [[$box getTechLayer] getName] \
                    [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] \t]
            }
        }
    }
}
close $changed
close $shapes
close $branches
puts $report "route: $count nets with other pins"

# the shortest distance from each changed net's pins to a wire of a port's net or path
set port_boxes {}
foreach name [dict keys $paths] {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} continue
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {![$shape isVia]} { lappend port_boxes [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] }
    }
}
set list [open $out/changed_nets.txt]
foreach name [split [string trim [read $list]] \n] {
    set net [$block findNet $name]
    if {[$net getSigType] eq "CLOCK" || [dict exists $scan_nets $name]} continue
    set best {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        foreach port $port_boxes {
            lassign $port port_net x1 y1 x2 y2
            if {$port_net eq $name} continue
            set dx [expr {max(0, max($x1 - [$box xMax], [$box xMin] - $x2))}]
            set dy [expr {max(0, max($y1 - [$box yMax], [$box yMin] - $y2))}]
            set d [expr {hypot($dx, $dy)}]
            if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $port_net] }
        }
    }
    if {$best ne ""} { puts $report [format "port distance: %s %s um from %s" $name [um [lindex $best 0]] [lindex $best 1]] }
}
close $list
close $report

write_db $out/ignored_write_wired.odb
write_def $out/ignored_write_wired.def
write_verilog $out/ignored_write_wired.v
