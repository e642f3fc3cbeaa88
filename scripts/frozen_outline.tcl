source [file join [file dirname [info script]] .. flow outline.tcl]

# the part's outline from its description, in um; the notch figures only for a part with a notch
proc load_outline {path} {
    global frozen_width frozen_height frozen_margin
    global frozen_sizing frozen_input_strip described_notch frozen_notch_x frozen_notch_y frozen_l_core
    global frozen_outline
    set outline [read_outline $path]
    set frozen_outline $outline
    set frozen_width [dict get $outline width]
    set frozen_height [dict get $outline height]
    set frozen_margin [dict get $outline margin]
    set frozen_sizing [dict get $outline sizing]
    set frozen_input_strip [dict get $outline input_strip]
    set described_notch [dict get $outline notch]
    if {$described_notch ne ""} {
        set frozen_notch_x [dict get $described_notch x]
        set frozen_notch_y [dict get $described_notch y]
        set frozen_l_core [dict get $described_notch l_core]
    }
    return $outline
}

proc has_notch {} {
    global described_notch
    expr {$described_notch ne ""}
}

# the usable core's name in reports
proc core_name {} {
    expr {[has_notch] ? "L core" : "core"}
}

proc to_dbu {block value} {
    expr {round($value * [$block getDbUnitsPerMicron])}
}

proc box_text {block box} {
    set dbu [$block getDbUnitsPerMicron]
    lassign $box x0 y0 x1 y1
    format "(%.3f, %.3f) to (%.3f, %.3f)" [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
        [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]
}

proc frozen_notch {block} {
    global frozen_notch_x frozen_notch_y frozen_width frozen_height
    if {![has_notch]} {
        return ""
    }
    list [to_dbu $block $frozen_notch_x] [to_dbu $block $frozen_notch_y] \
        [to_dbu $block $frozen_width] [to_dbu $block $frozen_height]
}

# the one M1 blockage over the frozen notch, or empty
proc find_notch {block} {
    if {![has_notch]} {
        return ""
    }
    lassign [frozen_notch $block] x0 y0 x1 y1
    set found {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] ne "M1"} continue
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[llength $found] != 1} {
        return ""
    }
    lindex $found 0
}

# Every notch blockage that the floorplan makes reaches the die's north-east corner, so a part
# without a notch must have no obstruction or hard placement blockage there.
proc corner_blockages {block} {
    set die [$block getDieArea]
    set found {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
            lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
            lappend found [list placement [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $found
}

# core less the notch, in um2; empty where a notch is described but has no single M1 blockage
proc core_area_less_notch {block} {
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    set area [expr {double([$core dx]) * [$core dy]}]
    if {[has_notch]} {
        set notch [find_notch $block]
        if {$notch eq ""} {
            return ""
        }
        lassign $notch x0 y0 x1 y1
        set area [expr {$area - double($x1 - $x0) * ($y1 - $y0)}]
    }
    expr {$area / $dbu / $dbu}
}

# Every edge is compared in database units, so a move of one grid step fails. The L core is held
# to 0.001 um2, well under the 0.05 um2 that one step of its shortest edge makes.
proc outline_problems {block} {
    global frozen_width frozen_height frozen_margin frozen_l_core
    set problems {}

    set width [to_dbu $block $frozen_width]
    set height [to_dbu $block $frozen_height]
    set die [$block getDieArea]
    set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    if {$die_box ne [list 0 0 $width $height]} {
        lappend problems "die [box_text $block $die_box], frozen [box_text $block [list 0 0 $width $height]]"
    }

    set margin [to_dbu $block $frozen_margin]
    set core [$block getCoreArea]
    set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
    set frozen_core [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
    if {$core_box ne $frozen_core} {
        lappend problems "core [box_text $block $core_box], frozen [box_text $block $frozen_core]"
    }

    if {![has_notch]} {
        foreach found [corner_blockages $block] {
            lappend problems "[lindex $found 0] blockage [box_text $block [lrange $found 1 end]] in the north-east\
                corner, but the part has no notch"
        }
        return $problems
    }

    set notch [find_notch $block]
    if {$notch eq ""} {
        lappend problems "no single M1 blockage over the notch [box_text $block [frozen_notch $block]]"
    } elseif {$notch ne [frozen_notch $block]} {
        lappend problems "notch [box_text $block $notch], frozen [box_text $block [frozen_notch $block]]"
    }

    set l_core [core_area_less_notch $block]
    if {$l_core ne "" && abs($l_core - $frozen_l_core) > 0.001} {
        lappend problems [format "L core %.3f um2, frozen %.3f um2" $l_core $frozen_l_core]
    }
    return $problems
}

# the box that the part's sizing rule gives for this area (outline_sized_box)
proc sized_box {area} {
    global frozen_outline
    outline_sized_box $frozen_outline $area
}
