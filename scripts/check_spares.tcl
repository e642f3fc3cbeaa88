source flow/setup.tcl
read_kit_lef

set def $::env(CHECK_DEF)
set reach 25.0

# After a metal-only change the cells that it took are named in CHECK_SPARES_USED: their inputs
# need only be driven, their groups are no longer whole, and the distance from a whole group is a
# figure, no longer held to the reach.
set used [dict create]
if {[info exists ::env(CHECK_SPARES_USED)] && $::env(CHECK_SPARES_USED) ne ""} {
    set file [open $::env(CHECK_SPARES_USED)]
    foreach name [split [string trim [read $file]] \n] { dict set used $name 1 }
    close $file
}

set failures 0
proc fail {text} {
    global failures
    incr failures
    puts "FAIL check_spares: $text"
}

if {![file readable $def]} {
    fail "no DEF at $def"
    exit 1
}
read_def $def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    global dbu
    format %.2f [expr {$value / double($dbu)}]
}
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# what every group must hold, at least
set content {
    {^SDFH}         4 "scan flops"
    {^ICG}          1 "clock gate"
    {^NAND2x}       2 NAND2
    {^NOR2x}        2 NOR2
    {^INVx}         3 inverters
    {^AOI22x}       1 AOI22
    {^OAI22x}       1 OAI22
    {^XOR2x}        1 XOR2
    {^BUFx}         2 buffers
    {^AO22x}        1 AO22
    {^TIE(LO|HI)x}  1 "tie cells"
}

# nets that carry scan_en without inversion, through buffers and pairs of inverters
proc scan_enable_nets {net inverted} {
    global scan_nets
    if {!$inverted} { dict set scan_nets [$net getName] 1 }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            scan_enable_nets [[$inst findITerm Y] getNet] $inverted
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            scan_enable_nets [[$inst findITerm Y] getNet] [expr {!$inverted}]
        }
    }
}
set scan_nets {}
set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL" || [$scan_port getNet] eq "NULL"} {
    fail "the block has no scan_en net"
} else {
    scan_enable_nets [$scan_port getNet] 0
}

# groups by name
set groups {}
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^spare_g(\d+)_} [$inst getName] -> group]} {
        dict lappend groups $group $inst
    }
    if {[$master isCore] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
    }
}
if {![dict size $groups]} {
    fail "no spare groups in $def"
    exit 1
}

# the pin's net, and its one driving cell or why it has none
proc driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return [list "" "" open] }
    if {[llength [$net getBTerms]]} { return [list $net "" "on a port"] }
    set drivers [lmap other [$net getITerms] {expr {[$other isOutputSignal] ? [$other getInst] : [continue]}}]
    if {[llength $drivers] != 1} { return [list $net "" "driven by [llength $drivers] cells"] }
    list $net [lindex $drivers 0] ""
}

set spare_area 0
set spare_cells 0
set used_cells {}
set whole 0
set points {}
set boxes {}
foreach group [lsort -integer [dict keys $groups]] {
    set cells [dict get $groups $group]
    set name spare_g$group
    set masters {}
    set tied 0
    set ties {}
    set test_net ""
    set taken {}
    lassign {inf inf -inf -inf} x0 y0 x1 y1
    foreach inst $cells {
        set master [[$inst getMaster] getName]
        dict incr masters $master
        set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
        incr spare_cells
        lassign [centre $inst] x y
        if {[dict exists $used [$inst getName]]} { lappend taken [$inst getName] }
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
        if {[$inst getPlacementStatus] ne "FIRM"} {
            fail "[$inst getName] is [string tolower [$inst getPlacementStatus]], not placed fixed"
        }
        if {[regexp {^TIE} $master]} {
            lappend ties [$inst getName]
            continue
        }
        if {[dict exists $used [$inst getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [lindex [driver $iterm] 2] eq "open"} {
                    fail "input [$inst getName]/[[$iterm getMTerm] getName] of a used spare is open"
                }
            }
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [$inst getName]/[[$iterm getMTerm] getName]
            lassign [driver $iterm] net source reason
            set pin_name [[$iterm getMTerm] getName]
            if {[regexp {^ICG} $master] && $pin_name eq "SE"} {
                if {$net eq "" || ![dict exists $scan_nets [$net getName]]} {
                    fail "test pin $pin is [expr {$net eq "" ? "open" : "on [$net getName]"}], not on the scan_en tree"
                } else {
                    set test_net [$net getName]
                }
                continue
            }
            if {$pin_name eq "SE" && $net ne "" && [dict exists $scan_nets [$net getName]]} continue
            if {$source eq ""} {
                fail "input $pin is $reason"
                continue
            }
            set tie [[$source getMaster] getName]
            if {![regexp {^TIE(LO|HI)} $tie -> level] || ![string match "${name}_*" [$source getName]]} {
                fail "input $pin is driven by [$source getName] ($tie), not a tie cell of its group"
                continue
            }
            if {$pin_name in {CLK ENA} && $level ne "LO"} {
                fail "clock or enable $pin is tied high"
                continue
            }
            incr tied
        }
    }
    if {[llength $taken]} {
        lappend used_cells {*}$taken
    } else {
        incr whole
        lappend boxes $group [list $x0 $y0 $x1 $y1]
        foreach inst $cells {
            lassign [centre $inst] x y
            lappend points $x $y $group
        }
    }

    # content against what a group must hold
    set missing {}
    foreach {pattern count label} $content {
        set found 0
        dict for {master number} $masters {
            if {[regexp $pattern $master]} { incr found $number }
        }
        if {$found < $count || ($label eq "clock gate" && $found != 1)} {
            lappend missing "$found $label of $count"
        }
    }
    if {[llength $missing]} {
        fail "$name is incomplete: [join $missing {, }]"
    }
    if {$test_net eq ""} {
        set test_net "none"
    }
    set listed [lmap {master number} [lsort -stride 2 $masters] {format "%d %s" $number [string map {_ASAP7_75t ""} $master]}]
    puts [format "check_spares: %s at (%s, %s): %d cells (%s), %d inputs tied to %s, gate SE on %s%s" \
        $name [um [expr {($x0 + $x1) / 2}]] [um [expr {($y0 + $y1) / 2}]] [llength $cells] [join $listed ", "] \
        $tied [join $ties " and "] $test_net [expr {[llength $taken] ? ", [llength $taken] used ([join $taken { }])" : ""}]]
}
set missing_used [lmap name [dict keys $used] {expr {$name in $used_cells ? [continue] : $name}}]
if {[llength $missing_used]} { fail "used spares not found in the groups: $missing_used" }
if {[dict size $used]} {
    puts "check_spares: [llength $used_cells] cells used, $whole of [dict size $groups] groups left whole"
}
set other_area [expr {$cell_area - $spare_area}]
puts [format "check_spares: %d groups, %d cells, %.2f um2, %.2f%% of the %.2f um2 of the other cells" [dict size $groups] \
    $spare_cells [expr {$spare_area / double($dbu) / $dbu}] [expr {100.0 * $spare_area / $other_area}] \
    [expr {$other_area / double($dbu) / $dbu}]]

# distance from a point to the nearest spare cell centre; groups are taken nearest box first
proc nearest {x y} {
    global points_of boxes
    set best inf
    set group ""
    set order {}
    foreach {candidate box} $boxes {
        lassign $box x0 y0 x1 y1
        set dx [expr {max($x0 - $x, 0, $x - $x1)}]
        set dy [expr {max($y0 - $y, 0, $y - $y1)}]
        lappend order [list [expr {hypot($dx, $dy)}] $candidate]
    }
    foreach entry [lsort -real -index 0 $order] {
        lassign $entry bound candidate
        if {$bound >= $best} break
        foreach {point_x point_y} $points_of($candidate) {
            set distance [expr {hypot($point_x - $x, $point_y - $y)}]
            if {$distance < $best} {
                set best $distance
                set group $candidate
            }
        }
    }
    list $best $group
}
foreach {x y group} $points {
    lappend points_of($group) $x $y
}

# Every site is measured from its centre, and distance to a set of points changes by no more than
# the step along the row, so a coarse pass bounds each stretch and only stretches that might hold
# the farthest site are measured site by site.
set step 20
set stretches {}
set farthest [list -1 0 0 "" ""]
foreach row [$block getRows] {
    set box [$row getBBox]
    set width [[$row getSite] getWidth]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set last [expr {[$row getSiteCount] - 1}]
    set previous ""
    for {set site 0} {1} {incr site $step} {
        set site [expr {min($site, $last)}]
        set x [expr {[$box xMin] + ($site + 0.5) * $width}]
        lassign [nearest $x $y] distance group
        if {$distance > [lindex $farthest 0]} {
            set farthest [list $distance $x $y $group [$row getName]]
        }
        if {$previous ne ""} {
            lassign $previous previous_site previous_distance
            set bound [expr {($previous_distance + $distance + ($site - $previous_site) * $width) / 2}]
            lappend stretches [list $bound $row $previous_site $site]
        }
        set previous [list $site $distance]
        if {$site == $last} break
    }
}
foreach stretch [lsort -real -decreasing -index 0 $stretches] {
    lassign $stretch bound row first last
    if {$bound <= [lindex $farthest 0]} break
    set box [$row getBBox]
    set width [[$row getSite] getWidth]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    for {set site [expr {$first + 1}]} {$site < $last} {incr site} {
        set x [expr {[$box xMin] + ($site + 0.5) * $width}]
        lassign [nearest $x $y] distance group
        if {$distance > [lindex $farthest 0]} {
            set farthest [list $distance $x $y $group [$row getName]]
        }
    }
}
lassign $farthest distance x y group row
if {$distance < 0} {
    fail "$def has no row sites"
    exit 1
}
set text [format "the farthest row site is %s um from a %sgroup, at (%s, %s) in %s, nearest spare_g%s" \
    [um $distance] [expr {[dict size $used] ? "whole " : ""}] [um $x] [um $y] $row $group]
puts "check_spares: $text"
if {$distance > $reach * $dbu && ![dict size $used]} {
    fail "$text, more than $reach um"
}

if {$failures} {
    puts "FAIL check_spares: $def has [expr {$failures == 1 ? "one fault" : "$failures faults"}]"
    exit 1
}
if {[dict size $used]} {
    puts "PASS check_spares: [dict size $groups] groups in $def, $whole whole, [llength $used_cells] used cells driven"
} else {
    puts "PASS check_spares: [dict size $groups] groups in $def, every row site within $reach um of one"
}
