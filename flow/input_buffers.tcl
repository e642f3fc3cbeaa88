# Each input's first buffer stands by its pin, so that the top drives a small and steady load: the
# buffer that buffer_ports put on the input is moved to the row nearest the pin, legalized, and then
# held there (FIRM, and neither resized nor bypassed).
proc place_input_buffers {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set rows [$block getRows]
    set row_height [[[lindex $rows 0] getSite] getHeight]
    set moved {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
        set loads [$net getITerms]
        if {[llength $loads] != 1} continue
        set buffer [[lindex $loads 0] getInst]
        if {![regexp {^BUF} [[$buffer getMaster] getName]]} continue

        set pin [$bterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set x [expr {max([$core xMin], min($x, [$core xMax] - [[$buffer getMaster] getWidth]))}]
        set y [expr {max([$core yMin], min($y, [$core yMax] - $row_height))}]
        set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend moved [list $buffer $bterm $net]
    }
    detailed_placement
    foreach entry $moved {
        lassign $entry buffer bterm net
        $buffer setPlacementStatus FIRM
        $buffer setDoNotTouch 1
        $net setDoNotTouch 1
    }

    # the farthest buffer from its pin
    set farthest 0
    foreach entry $moved {
        lassign $entry buffer bterm net
        set pin [$bterm getBBox]
        set box [$buffer getBBox]
        set dx [expr {max(0, max([$box xMin] - [$pin xMax], [$pin xMin] - [$box xMax]))}]
        set dy [expr {max(0, max([$box yMin] - [$pin yMax], [$pin yMin] - [$box yMax]))}]
        set farthest [expr {max($farthest, $dx + $dy)}]
    }
    puts [format "place: %d input buffers by their pins, the farthest %.2f um away" [llength $moved] \
        [expr {double($farthest) / [$block getDbUnitsPerMicron]}]]
    return [llength $moved]
}
