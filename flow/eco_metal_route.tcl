# A scratch session from the pruned DEF. Every net is held as special wires but the new nets, which
# are routed whole, and the branches of nets that gained pins, which run from the new pins to the
# nearest pin that the net kept, or to the end that its pruning left open. Nothing is drawn above
# the top layer, nor where the release's abstract leaves a layer open.
source flow/setup.tcl
source flow/eco_common.tcl
read_kit_lef

# An anchor is the pin of a cell made for this session, on the layer and at the place of an open
# end, so that the router has a pin to reach there. The cell is never written back.
set lef [open $::env(ECO_ROUTE_OUT).anchor.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
foreach layer {M2 M3 M4} {
    puts $lef "MACRO ECO_ANCHOR_$layer\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 0.072 BY 0.072 ;"
    puts $lef "  PIN A\n    DIRECTION INOUT ;\n    USE SIGNAL ;\n    PORT\n      LAYER $layer ;\n        RECT 0 0 0.072 0.072 ;"
    puts $lef "    END\n  END A\nEND ECO_ANCHOR_$layer"
}
puts $lef "END LIBRARY"
close $lef
read_lef $::env(ECO_ROUTE_OUT).anchor.lef
read_def $::env(ECO_ROUTE_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set top $::env(ECO_ROUTE_TOP)

proc read_lines {path} {
    set file [open $path]
    set lines [lmap line [split [string trim [read $file]] \n] {expr {$line eq "" ? [continue] : $line}}]
    close $file
    return $lines
}
set routed [dict create]
foreach name [read_lines $::env(ECO_ROUTE_NEW)] { dict set routed $name 1 }
set gained [dict create]
foreach line [read_lines $::env(ECO_ROUTE_BRANCHES)] {
    set fields [split $line \t]
    dict set gained [lindex $fields 0] [lmap pin [lrange $fields 1 end] {split $pin /}]
}
set anchors [dict create]
foreach line [read_lines $::env(ECO_ROUTE_ANCHORS)] {
    lassign [split $line \t] name layer x y
    dict lappend anchors $name [list $layer $x $y]
}

# the openings of the abstract's obstructions, blocked
set blocked 0
set dbu [$block getDbUnitsPerMicron]
foreach line [read_lines $::env(ECO_ROUTE_OPENINGS)] {
    lassign [split $line \t] layer x1 y1 x2 y2
    odb::dbObstruction_create $block [$tech findLayer $layer] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    incr blocked
}

# Each net that gained pins keeps its wiring and takes a branch net, which the router routes from
# its new pins to the end that its pruning left open, marked by an anchor, or else to the pin that
# it kept nearest them. The held wiring on that anchor or pin belongs to the branch net here, so
# that the two may touch. A kept pin that the router found no way into, or whose way broke a rule,
# is named in ECO_ROUTE_AVOID.
set avoid {}
if {[info exists ::env(ECO_ROUTE_AVOID)] && [file exists $::env(ECO_ROUTE_AVOID)]} { set avoid [read_lines $::env(ECO_ROUTE_AVOID)] }
set branch_table [open $::env(ECO_ROUTE_OUT).branches w]
set target_table [open $::env(ECO_ROUTE_OUT).targets w]
set branch_boxes [dict create]
foreach name [dict keys $gained] {
    set net [$block findNet $name]
    set moving {}
    set points {}
    foreach iterm [$net getITerms] {
        if {[list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] in [dict get $gained $name]} {
            lappend moving $iterm
            lappend points [[$iterm getInst] getLocation]
        }
    }
    set branch [odb::dbNet_create $block "${name}_branch"]
    $branch setSigType [$net getSigType]
    if {[dict exists $anchors $name]} {
        if {[llength [dict get $anchors $name]] != 1} { error "$name has [llength [dict get $anchors $name]] open ends" }
        lassign [lindex [dict get $anchors $name] 0] layer x y
        set master [[ord::get_db] findMaster "ECO_ANCHOR_$layer"]
        set half [expr {[$master getWidth] / 2}]
        set inst [odb::dbInst_create $block $master "${name}_anchor"]
        $inst setLocation [expr {$x - $half}] [expr {$y - $half}]
        $inst setPlacementStatus FIRM
        [$inst findITerm A] connect $branch
        set box [odb::Rect [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
        set target "anchor"
    } else {
        set nearest {}
        set distance {}
        foreach iterm [$net getITerms] {
            if {$iterm in $moving} continue
            if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" in $avoid} continue
            lassign [[$iterm getInst] getLocation] x y
            foreach point $points {
                set d [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
                if {$distance eq "" || $d < $distance} { set distance $d; set nearest $iterm }
            }
        }
        if {$nearest eq ""} { error "$name keeps no pin for its branch" }
        set box [$nearest getBBox]
        set target "[[$nearest getInst] getName]/[[$nearest getMTerm] getName]"
        $nearest disconnect
        $nearest connect $branch
    }
    foreach iterm $moving {
        $iterm disconnect
        $iterm connect $branch
    }
    dict set branch_boxes $name [list $box [odb::dbSWire_create $branch ROUTED]]
    dict set routed [$branch getName] 1
    puts $branch_table "$name\t[$branch getName]"
    puts $target_table "$name\t$target"
}
close $branch_table
close $target_table
proc owner {net shape special} {
    global branch_boxes
    if {![dict exists $branch_boxes [$net getName]]} { return $special }
    lassign [dict get $branch_boxes [$net getName]] box branch
    expr {[$shape xMin] <= [$box xMax] && [$shape xMax] >= [$box xMin] && [$shape yMin] <= [$box yMax]
          && [$shape yMax] >= [$box yMin] ? $branch : $special}
}

# Three tracks stay clear around a port's own net, and one around a wire of a port's path or of a
# clock: such wires are drawn that much wider here, so that new wires add no coupling that the
# views would show. The DEF keeps their widths.
set paths [port_path_nets $block]
set room [expr {[info exists ::env(ECO_ROUTE_ROOM)] && $::env(ECO_ROUTE_ROOM)}]
set held 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    set port_net [expr {[llength [$net getBTerms]] && [$net getSigType] eq "SIGNAL"}]
    set tracks [expr {!$room ? 0 : ($port_net ? 3 : (([dict exists $paths [$net getName]] || [$net getSigType] eq "CLOCK") ? 1 : 0))}]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        set target [owner $net $shape $special]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set box [$via getBBox]
            odb::dbSBox_create $target $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
            continue
        }
        set layer [$shape getTechLayer]
        lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x1 y1 x2 y2
        if {$tracks && $target eq $special} {
            set pitch [expr {$tracks * [$layer getPitch]}]
            if {[$layer getDirection] eq "HORIZONTAL"} {
                incr y1 -$pitch
                incr y2 $pitch
            } else {
                incr x1 -$pitch
                incr x2 $pitch
            }
        }
        odb::dbSBox_create $target $layer $x1 $y1 $x2 $y2 NONE
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
foreach name [dict keys $routed] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { error "the routed net $name has wiring left" }
}
puts "eco_metal_route: $held nets held, [dict size $routed] nets routed ([dict size $gained] branches, [dict size $anchors] to anchors), $blocked openings blocked, room [expr {$room ? "kept" : "not kept"}] around port and clock wires"

set_routing_layers -signal M2-M$top -clock M2-M$top
global_route -congestion_report_file $::env(ECO_ROUTE_OUT).congestion.rpt
detailed_route -output_drc $::env(ECO_ROUTE_OUT).drc.rpt -bottom_routing_layer M2 -top_routing_layer M$top
write_def $::env(ECO_ROUTE_OUT)
