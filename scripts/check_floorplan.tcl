source flow/setup.tcl
source scripts/frozen_outline.tcl
source scripts/macro_set.tcl
read_kit_lef
set description [load_outline $::env(OUTLINE)]

set failures {}
proc fail {text} {
    global failures
    lappend failures $text
    puts "FAIL $text"
}
proc um {value} {
    expr {$value / 1000.0}
}

# the layout against the frozen outline; the notch and keepout as the layout has them, both empty
# for a part without a notch
proc outline {block path} {
    foreach problem [outline_problems $block] {
        fail "outline of $path: $problem"
    }
    set die [$block getDieArea]
    set core [$block getCoreArea]
    if {![has_notch]} {
        return [list $die $core "" ""]
    }
    set notch [find_notch $block]
    if {$notch eq ""} {
        set notch [frozen_notch $block]
    }
    set keepout [list [expr {[lindex $notch 0] - ([$die xMax] - [$core xMax])}] \
        [expr {[lindex $notch 1] - ([$die yMax] - [$core yMax])}] [$core xMax] [$core yMax]]
    return [list $die $core $notch $keepout]
}

proc overlaps {box rect} {
    lassign $rect x0 y0 x1 y1
    expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

# utilization at the start of placement, from the scan-inserted netlist; taps are not counted
read_def $::env(CHECK_SCAN_DEF)
set block [ord::get_db_block]
lassign [outline $block $::env(CHECK_SCAN_DEF)] die core notch keepout
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} continue
    set used [expr {$used + [$master getWidth] * [$master getHeight] / 1e6}]
    if {[regexp {^DFF} [$master getName]]} {
        fail "[$inst getName] is a flop without scan"
    }
}
set l_core [core_area_less_notch $block]
if {$l_core eq "" || $l_core <= 0} {
    fail "the [core_name] is unknown, so the utilization cannot be computed"
} else {
    set utilization [expr {100 * $used / $l_core}]
    puts [format "utilization %.2f%% of %s %s of %.1f um2" $utilization [expr {[has_notch] ? "an" : "a"}] [core_name] $l_core]
    if {$utilization > 100} {
        fail [format "utilization %.2f%% is more than the %s holds" $utilization [core_name]]
    }
}
odb::dbChip_destroy [[ord::get_db] getChip]

read_def $::env(CHECK_PLACED_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
lassign [outline $block $::env(CHECK_PLACED_DEF)] die core notch keepout

# notch: no cell, row, pin or supply wire, and a blockage on every metal layer
if {[has_notch]} {
    foreach inst [$block getInsts] {
        if {[$inst isPlaced] && [overlaps [$inst getBBox] $keepout]} {
            fail "[$inst getName] lies in the notch"
        }
    }
    foreach row [$block getRows] {
        if {[overlaps [$row getBBox] $keepout]} {
            fail "row [$row getName] enters the notch"
        }
    }
    foreach level {1 2 3 4 5 6 7 8 9} {
        set covered 0
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[[$box getTechLayer] getName] eq "M$level" && [$box xMin] <= [lindex $notch 0] && [$box yMin] <= [lindex $notch 1]
                    && [$box xMax] >= [lindex $notch 2] && [$box yMax] >= [lindex $notch 3]} {
                set covered 1
            }
        }
        if {!$covered} {
            fail "no M$level blockage covers the notch"
        }
    }
    set cell_blocked 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMin] <= [lindex $keepout 0] && [$box yMin] <= [lindex $keepout 1]
                && [$box xMax] >= [lindex $keepout 2] && [$box yMax] >= [lindex $keepout 3]} {
            set cell_blocked 1
        }
    }
    if {!$cell_blocked} {
        fail "no placement blockage covers the notch"
    }
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[overlaps $box $notch]} {
                    fail "supply wire of [$net getName] on [[$box getTechLayer] getName] enters the notch"
                    break
                }
            }
        }
    }
}

# Macros: three facing pairs of banks in a row along the north edge (of the west leg, where there is a
# notch), line buffers in a column against the west edge or, where the part has one, the input strip.
# A bank wrapper with several macros stacks them in its column in the description's order, the first
# one south, and the northmost stands on the north edge ("stacked"), or puts its first macro in a row
# along the south edge, turned R180 and MX, and its last in the row along the north edge ("rows"). A
# missing macro is reported with the macro set below.
set channel [dict get $description macros channel]
set arrangement [expr {[dict exists $description macros arrangement] ? [dict get $description macros arrangement] : "row"}]
if {$arrangement eq "rows"} {
    set halves [dict get $description macro_set bank instances]
    set columns {}
    foreach half $halves {
        set index [lsearch -exact $halves $half]
        set south [expr {$index == 0 && [llength $halves] > 1}]
        set row {}
        set orients [expr {$south ? {R180 MX} : {MY R0}}]
        foreach {west east} [dict get $description macro_set bank wrappers] {
            set pair {}
            foreach name [list $west $east] orient $orients {
                set inst [lindex [wrapper_macros $description bank $name] $index]
                if {$inst eq ""} continue
                lappend pair $inst
                lappend row $inst
                if {[$inst getOrient] ne $orient} {
                    fail "[$inst getName] is [$inst getOrient], not $orient"
                }
                if {[has_notch] && [[$inst getBBox] xMax] > [lindex $notch 0]} {
                    fail "[$inst getName] is not in the west leg"
                }
                set box [$inst getBBox]
                if {$south} {
                    if {[$box yMin] - [$core yMin] > 1000 || [$box yMin] < [$core yMin]} {
                        fail "[$inst getName] does not stand on the south edge"
                    }
                } elseif {[$core yMax] - [$box yMax] > 1000 || [$box yMax] > [$core yMax]} {
                    fail "[$inst getName] does not stand on the north edge"
                }
            }
            if {[llength $pair] == 2} {
                set gap [um [expr {[[[lindex $pair 1] getBBox] xMin] - [[[lindex $pair 0] getBBox] xMax]}]]
                if {abs($gap - $channel) > 0.05} {
                    fail "the channel between [[lindex $pair 0] getName] and [[lindex $pair 1] getName] is $gap um, not $channel"
                }
            }
        }
        foreach west_inst [lrange $row 0 end-1] east_inst [lrange $row 1 end] {
            if {[[$west_inst getBBox] xMax] > [[$east_inst getBBox] xMin]} {
                fail "[$west_inst getName] is not west of [$east_inst getName]"
            }
        }
        if {$index == 0} {
            set columns [lmap inst $row {list $inst}]
        }
    }
} else {
    set columns {}
    foreach {west east} [dict get $description macro_set bank wrappers] {
        set pair {}
        foreach name [list $west $east] orient {MY R0} {
            set stack [wrapper_macros $description bank $name]
            if {![llength $stack]} continue
            lappend pair $stack
            lappend columns $stack
            foreach inst $stack {
                if {[$inst getOrient] ne $orient} {
                    fail "[$inst getName] is [$inst getOrient], not $orient"
                }
                if {[has_notch] && [[$inst getBBox] xMax] > [lindex $notch 0]} {
                    fail "[$inst getName] is not in the west leg"
                }
            }
            foreach lower [lrange $stack 0 end-1] upper [lrange $stack 1 end] {
                if {[[$lower getBBox] xMin] != [[$upper getBBox] xMin]} {
                    fail "[$upper getName] is not in the column of [$lower getName]"
                }
                if {[[$lower getBBox] yMax] > [[$upper getBBox] yMin]} {
                    fail "[$upper getName] is not north of [$lower getName]"
                }
            }
            set box [[lindex $stack end] getBBox]
            if {[$core yMax] - [$box yMax] > 1000 || [$box yMax] > [$core yMax]} {
                fail "$name does not stand on the north edge"
            }
        }
        if {[llength $pair] == 2} {
            set gap [um [expr {[[[lindex $pair 1 0] getBBox] xMin] - [[[lindex $pair 0 0] getBBox] xMax]}]]
            if {abs($gap - $channel) > 0.05} {
                fail "the channel between $west and $east is $gap um, not $channel"
            }
        }
    }
    foreach west_column [lrange $columns 0 end-1] east_column [lrange $columns 1 end] {
        if {[[[lindex $west_column 0] getBBox] xMax] > [[[lindex $east_column 0] getBBox] xMin]} {
            fail "[[lindex $west_column 0] getName] is not west of [[lindex $east_column 0] getName]"
        }
    }
}
set strip_edge [expr {[$core xMin] + [to_dbu $block $frozen_input_strip]}]
set column {}
foreach name [dict get $description macro_set line wrappers] {
    set inst [lindex [wrapper_macros $description line $name] 0]
    if {$inst eq ""} continue
    set box [$inst getBBox]
    if {[$inst getOrient] ne "MY"} {
        fail "$name is [$inst getOrient], not MY with its pins to the east"
    }
    lappend column [$box xMin]
    if {$frozen_input_strip > 0 && [$box xMin] < $strip_edge} {
        fail "$name reaches into the input strip"
    } elseif {[$box xMin] - $strip_edge > 1000} {
        fail "$name does not stand against the [expr {$frozen_input_strip > 0 ? "input strip" : "west edge"}]"
    }
    if {[llength $columns] && [$box xMax] > [[[lindex $columns 0 0] getBBox] xMin]} {
        fail "$name is not west of the banks"
    }
}
if {[llength [lsort -unique $column]] > 1} {
    fail "the line buffers stand at x [join [lmap x $column {um $x}] {, }] um, not in one column"
}

foreach problem [macro_set_problems $description] {
    fail $problem
}
foreach problem [macro_problems] {
    fail $problem
}

# pins: the chain at equal x on the south and north edges beside backptr, all else west or east
proc side {bterm} {
    global die
    set box [$bterm getBBox]
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    return inside
}
set backptr [wrapper_macros $description bank [lindex [dict get $description macro_set bank wrappers] end]]
set strip_west [expr {[llength $backptr] ? [tcl::mathfunc::max {*}[lmap inst $backptr {[$inst getBBox] xMax}]] : 0}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set type [$bterm getSigType]
    set box [$bterm getBBox]
    if {$type in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach pin_box [$bpin getBoxes] {
                if {[[$pin_box getTechLayer] getName] ne "M9"} {
                    fail "supply pin $name has a shape on [[$pin_box getTechLayer] getName]"
                }
            }
        }
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
            if {[[$pin_box getTechLayer] getRoutingLevel] > 7} {
                fail "pin $name is above M7"
            }
        }
    }
    switch -glob -- $name {
        cfg_in_* { set wanted south }
        cfg_out_* { set wanted north }
        seam_* { set wanted east }
        default { set wanted west }
    }
    if {[side $bterm] ne $wanted} {
        fail "pin $name is on the [side $bterm] edge, not $wanted"
    }
    if {[string match cfg_in_* $name]} {
        set partner [$block findBTerm [string map {cfg_in_ cfg_out_} $name]]
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$partner eq "NULL" || ([[$partner getBBox] xMin] + [[$partner getBBox] xMax]) / 2 != $centre} {
            fail "pin $name has no partner on the north edge at the same x"
        }
        if {![has_notch]} {
            if {$centre < $strip_west || $centre > [$core xMax]} {
                fail "pin $name is not between backptr and the east end of the core"
            }
        } elseif {$centre < $strip_west || $centre > [lindex $notch 0]} {
            fail "pin $name is outside the strip between backptr and the notch"
        }
    }
    if {[has_notch] && [side $bterm] eq "east" && [$box yMax] > [lindex $notch 1]} {
        fail "pin $name is on the notch's edge"
    }
}

# Inputs of a part with an input strip: each one but clk drives exactly one buffer or register by its
# pin. The distance is the gap between pin and cell, in x plus y. The rect's placement gives at most
# 1.43 um; 3 um leaves room for legalization and still fails a buffer outside the 4.05 um strip.
set input_reach 3.0
if {$frozen_input_strip > 0} {
    set inputs 0
    set farthest 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getName] eq "clk"} continue
        incr inputs
        set name [$bterm getName]
        set net [$bterm getNet]
        set loads {}
        if {$net ne "NULL"} {
            set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        }
        if {[llength $loads] != 1} {
            fail "input $name drives [llength $loads] pins, not one"
            continue
        }
        set inst [[lindex $loads 0] getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|SDF|DFF)} $master]} {
            fail "input $name drives [$inst getName], a $master, not a buffer or register"
            continue
        }
        set pin [$bterm getBBox]
        set cell [$inst getBBox]
        set dx [expr {max(0, [$cell xMin] - [$pin xMax], [$pin xMin] - [$cell xMax])}]
        set dy [expr {max(0, [$cell yMin] - [$pin yMax], [$pin yMin] - [$cell yMax])}]
        set distance [um [expr {$dx + $dy}]]
        set farthest [expr {max($farthest, $distance)}]
        if {$distance > $input_reach} {
            fail [format "input %s drives %s %.3f um from its pin, more than %.1f um" $name [$inst getName] $distance $input_reach]
        }
    }
    puts [format "inputs: %d besides clk, the farthest load %.3f um from its pin" $inputs $farthest]
    if {$inputs == 0} {
        fail "the block has no inputs besides clk"
    }
}

# scan: eight balanced chains from scan_in to scan_out, through buffers only, that hold every flop
proc chain_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^SDF} $master]} {
            if {[[$iterm getMTerm] getName] eq "SI"} { lappend found $inst }
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[chain_loads [$output getNet]]
                }
            }
        }
    }
    return $found
}
proc reaches_port {net port} {
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} { return 1 }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $port]} { return 1 }
        }
    }
    return 0
}
# spare flops stay off the chains until a change in metal uses them
set flops [lsearch -all -inline -not [lmap inst [$block getInsts] {
    expr {[regexp {^SDF} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] ? $inst : ""}
}] ""]
set on_chain {}
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "scan_in\[$chain\] starts no chain"
        continue
    }
    set net [$port getNet]
    set length 0
    while {1} {
        set loads [chain_loads $net]
        if {[llength $loads] == 0} break
        if {[llength $loads] > 1} {
            fail "chain $chain forks at [$net getName]"
            break
        }
        set flop [lindex $loads 0]
        if {[dict exists $on_chain $flop]} {
            fail "chain $chain meets [$flop getName] a second time"
            break
        }
        dict set on_chain $flop $chain
        incr length
        set net [[$flop findITerm QN] getNet]
    }
    if {![reaches_port $net "scan_out\[$chain\]"]} {
        fail "chain $chain does not end at scan_out\[$chain\]"
    }
    lappend lengths $length
}
puts "scan chains: $lengths, [llength $flops] scan flops"
if {[dict size $on_chain] != [llength $flops]} {
    fail "[expr {[llength $flops] - [dict size $on_chain]}] scan flops are on no chain"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fail "chains are not balanced: $lengths"
}

# scan_en reaches its loads through a buffer tree
proc tree_fanout {net} {
    set worst 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set worst [expr {max($worst, [tree_fanout [$output getNet]])}]
                }
            }
        }
    }
    expr {max($worst, $loads)}
}
set fanout [tree_fanout [[$block findBTerm scan_en] getNet]]
puts "scan_en tree: largest fanout $fanout"
if {$fanout > 64} {
    fail "scan_en drives $fanout pins from one net"
}

# routing layers: signals on M7 at most in the flow's settings
set settings [read [open flow/setup.tcl]]
if {![regexp {set_routing_layers -signal M(\d)-M(\d)} $settings -> lowest highest] || $highest > 7} {
    fail "the flow does not keep signals on M1 to M7"
}

if {[llength $failures]} {
    puts "check_floorplan: [llength $failures] failures"
    exit 1
}
puts "check_floorplan: pass"
