# outline fixed at RTL freeze, in um
set frozen_width 238.896
set frozen_height 149.310
set frozen_margin 1.08
set frozen_notch_x 167.238
set frozen_notch_y 96.930
set frozen_l_core 31082.256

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
    list [to_dbu $block $frozen_notch_x] [to_dbu $block $frozen_notch_y] \
        [to_dbu $block $frozen_width] [to_dbu $block $frozen_height]
}

# the one M1 blockage over the frozen notch, or empty
proc find_notch {block} {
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

# core less the notch, in um2, or empty without a notch
proc l_core_area {block} {
    set notch [find_notch $block]
    if {$notch eq ""} {
        return ""
    }
    lassign $notch x0 y0 x1 y1
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    expr {([$core dx] * [$core dy] - ($x1 - $x0) * ($y1 - $y0)) / double($dbu) / $dbu}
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

    set notch [find_notch $block]
    if {$notch eq ""} {
        lappend problems "no single M1 blockage over the notch [box_text $block [frozen_notch $block]]"
    } elseif {$notch ne [frozen_notch $block]} {
        lappend problems "notch [box_text $block $notch], frozen [box_text $block [frozen_notch $block]]"
    }

    set l_core [l_core_area $block]
    if {$l_core ne "" && abs($l_core - $frozen_l_core) > 0.001} {
        lappend problems [format "L core %.3f um2, frozen %.3f um2" $l_core $frozen_l_core]
    }
    return $problems
}
