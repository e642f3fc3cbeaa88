source flow/setup.tcl
read_kit_lef
read_kit_liberty
read_verilog $::env(NETLIST)
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# area after the scan swap, which turns every DFFHQN into the SDFH of the same drive
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# outline from the part's description
source flow/outline.tcl
set outline [read_outline $::env(OUTLINE)]
set part [dict get $outline part]
set margin [dict get $outline margin]
set row_height [dict get $outline row_height]
set site_width [dict get $outline site_width]
set width [dict get $outline width]
set height [dict get $outline height]
set notch [dict get $outline notch]
if {$notch ne ""} {
    set notch_x [dict get $notch x]
    set notch_y [dict get $notch y]
}

# A part sized from the netlist must have the box that its utilization and aspect give
# (outline_sized_box).
set sizing [dict get $outline sizing]
if {[dict get $sizing rule] eq "netlist"} {
    lassign [outline_sized_box $outline [expr {$cell_area + $macro_area}]] sized_width sized_height exact
    puts [format "floorplan: %s sized at %.0f%%: height %.3f um (%.3f exact), width %.3f um" $part \
        [expr {100 * [dict get $sizing utilization]}] $sized_height $exact $sized_width]
    if {abs($sized_height - $height) > 1e-6 || abs($sized_width - $width) > 1e-6} {
        error [format "the description's box %.3f x %.3f um is not the sized box %.3f x %.3f um" \
            $width $height $sized_width $sized_height]
    }
}

initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]] \
    -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
load_constraints
check_constraints

if {$notch ne ""} {
    set l_area [expr {($width - 2 * $margin) * ($height - 2 * $margin) - ($width - $notch_x) * ($height - $notch_y)}]
    puts [format "floorplan: cells %.1f um2, macros %.1f um2, box %.3f x %.3f um, notch from (%.3f, %.3f), L core %.1f um2, utilization %.1f%%" \
        $cell_area $macro_area $width $height $notch_x $notch_y $l_area [expr {100 * ($cell_area + $macro_area) / $l_area}]]
} else {
    set core_area [expr {($width - 2 * $margin) * ($height - 2 * $margin)}]
    puts [format "floorplan: cells %.1f um2, macros %.1f um2, box %.3f x %.3f um, no notch, core %.1f um2, utilization %.1f%%" \
        $cell_area $macro_area $width $height $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
}

proc um {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}

# notch: hard blockage for cells, rows and every metal layer
if {$notch ne ""} {
    # Cells keep six rows from the notch, more than the core margin, so that the abstract's implant layers
    # stay no nearer the notch than release 1.0's, whatever flavour a cell by the notch takes.
    set notch_keepout [dict get $notch cell_keepout]
    set cell_keepout [list [um [expr {$notch_x - $notch_keepout}]] [um [expr {$notch_y - $notch_keepout}]] [um $width] [um $height]]
    set blockage [odb::dbBlockage_create $block {*}$cell_keepout]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < [lindex $cell_keepout 1] || [$box xMax] <= [lindex $cell_keepout 0]} continue
        set sites [expr {([lindex $cell_keepout 0] - [$box xMin]) / [um $site_width]}]
        set name [$row getName]
        set origin [$row getOrigin]
        set site [$row getSite]
        set orient [$row getOrient]
        odb::dbRow_destroy $row
        odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [um $site_width]
    }
    foreach level {1 2 3 4 5 6 7 8 9} {
        set layer [[$db getTech] findLayer M$level]
        odb::dbObstruction_create $block $layer [um $notch_x] [um $notch_y] [um $width] [um $height]
    }

    # The top routes for either part around the notch, so the signal wires keep release 1.3's clearance to
    # it on every layer. The abstract check measures the clearance from the smallest notch that the targets
    # allow, the bands' corner; each band reaches a little beyond the release's nearest obstruction of its
    # layer. The views drop the bands with the notch blockages.
    set bands [dict get $outline notch_bands]
    lassign [dict get $bands corner] notch_target_x notch_target_y
    dict for {name clearance} [dict get $bands clearances] {
        set band [expr {$clearance + [dict get $bands beyond]}]
        odb::dbObstruction_create $block [[$db getTech] findLayer $name] [um [expr {$notch_target_x - $band}]] \
            [um [expr {$notch_target_y - $band}]] [um $width] [um $height]
    }
}

# line buffers in one column against the west edge, by the pixel pins, pins facing east. Side by
# side, each had a channel of its own, and the nets that the channels' cells share could cross the
# macros only on M6, where they overflowed. place_macro moves a macro up to the next M4 track for
# its pins, so each one starts a track above where the one below it ended.
# A part with an input strip keeps that many um of rows along the west edge for the inputs' first
# buffers, and the column stands east of it.
set macros [dict get $outline macros]
set input_strip [dict get $outline input_strip]
set line_x $margin
if {$input_strip > 0} {
    set line_x [expr {$margin + $input_strip}]
}
set lines [macro_entry $outline line]
set line_width [lindex [dict get $lines size] 0]
set line_gap [dict get $macros line_gap]
set y $margin
foreach name [dict get $lines wrappers] {
    set inst [find_macro [dict get $lines master] [lindex [macro_patterns $outline line $name] 0]]
    place_macro -macro_name [$inst getName] -location [list $line_x $y] -orientation MY
    set y [expr {double([[$inst getBBox] yMax]) / $dbu + 0.048}]
}
set line_top $y

# Bank pairs along the north edge of the west leg, pins facing a channel between the two; the top
# line buffer faces the back of the first bank across a gap that opens south. A bank built from two
# halves stacks them in its column, the low half south ("stacked"), or puts its high half in a row
# along the north edge and its low half in a row along the south edge east of the line buffers,
# turned so that the read data pins face the lanes between the rows ("rows").
set banks [macro_entry $outline bank]
set bank_master [dict get $banks master]
lassign [dict get $banks size] ram_width ram_height
set arrangement [expr {[dict exists $macros arrangement] ? [dict get $macros arrangement] : "row"}]
set halves [dict get $banks instances]
set channel [dict get $macros channel]
set pair_width [expr {2 * $ram_width + $channel}]
set east_end [expr {$notch ne "" ? $notch_x - $margin : $width - $margin}]

# one track below the core's top, since place_macro moves the pins up onto the M4 tracks
proc row_below_top {macro_height} {
    global margin row_height height
    expr {floor(($height - $margin - $macro_height - 0.048) / $row_height) * $row_height}
}

# a row of pairs from x on, each placed at y; the orientations are those of the west and the east macro
proc place_pairs {x y instances orientations} {
    global bank_master outline ram_width channel pair_width
    foreach {west east} [dict get [macro_entry $outline bank] wrappers] {west_inst east_inst} $instances {
        place_macro -macro_name [[find_macro $bank_master [string cat $west {[./]} $west_inst]] getName] \
            -location [list $x $y] -orientation [lindex $orientations 0]
        place_macro -macro_name [[find_macro $bank_master [string cat $east {[./]} $east_inst]] getName] \
            -location [list [expr {$x + $ram_width + $channel}] $y] -orientation [lindex $orientations 1]
        set x [expr {$x + $pair_width}]
    }
    return $x
}

set x [expr {$line_x + $line_width + $line_gap}]
switch -- $arrangement {
    row {
        set ram_y [row_below_top $ram_height]
        set row_end [place_pairs $x $ram_y [lrepeat 6 [lindex $halves 0]] {MY R0}]
    }
    stacked {
        lassign $halves low high
        set low_y [row_below_top [expr {2 * $ram_height + 0.048}]]
        place_pairs $x $low_y [lrepeat 6 $low] {MY R0}
        set first_low [find_macro $bank_master [lindex [macro_patterns $outline bank [lindex [dict get $banks wrappers] 0]] 0]]
        set high_y [expr {double([[$first_low getBBox] yMax]) / $dbu + 0.048}]
        set row_end [place_pairs $x $high_y [lrepeat 6 $high] {MY R0}]
    }
    rows {
        lassign $halves low high
        set north_x $line_x
        set north_y [row_below_top $ram_height]
        if {$north_y < $line_top} {
            error [format "the north bank row at %.2f um would stand on the line buffers, which end at %.2f um" $north_y $line_top]
        }
        set north_end [place_pairs $north_x $north_y [lrepeat 6 $high] {MY R0}]
        set row_end [place_pairs $x $margin [lrepeat 6 $low] {R180 MX}]
        set row_end [expr {max($north_end, $row_end)}]
    }
    default {
        error "unknown macro arrangement $arrangement"
    }
}
set strip [expr {$east_end - $row_end}]
puts [format "floorplan: %s banks, chain column %.3f um wide east of them" $arrangement $strip]
if {$strip < 8.0} {
    error "the macro row is too wide for the core: [format %.2f $strip] um left east of it for the chain"
}

# global placement keeps a strip along each bank's pin edge free, so that the router can reach the
# pins past the channel's registers; the blockage is soft, since the rows' end taps lie in it
set pin_strip [dict get $macros pin_strip]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_master} continue
    set box [$inst getBBox]
    if {[$inst getOrient] in {MY R180}} {
        set strip [list [$box xMax] [$box yMin] [expr {[$box xMax] + [um $pin_strip]}] [$box yMax]]
    } else {
        set strip [list [expr {[$box xMin] - [um $pin_strip]}] [$box yMin] [$box xMin] [$box yMax]]
    }
    [odb::dbBlockage_create $block {*}$strip] setSoft
}

set problems [macro_problems]
if {[llength $problems]} {
    error "illegal macro placement: [join $problems {; }]"
}

# taps; tapcell closes every row with a tap cell, the short rows of the channels too
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 1.0 -halo_width_y 1.0

# Pins come from the abstract that the description names. Release 1.0 put the chain pins at equal x on the
# south and north edges between backptr and the notch, the pixel pins low on the west edge by the line
# buffers, the seam pins on the east edge below the notch, and the rest on the west edge. A part with the
# plan "edges" keeps each pin's edge, layer, size and order, and places them along its own box.
proc reference_pins {path} {
    set file [open $path rb]
    zlib push gunzip $file
    set text [read $file]
    close $file
    set pins {}
    set name ""
    foreach line [split $text "\n"] {
        if {[regexp {^\s*PIN (\S+)} $line -> name]} {
            set use SIGNAL
            set layer ""
            set rects {}
        } elseif {$name ne "" && [regexp {^\s*USE (\w+)} $line -> use]} {
        } elseif {$name ne "" && [regexp {^\s*LAYER (\S+)} $line -> layer]} {
        } elseif {$name ne "" && [regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+)} $line -> x0 y0 x1 y1]} {
            lappend rects [list $layer $x0 $y0 $x1 $y1]
        } elseif {$name ne "" && [regexp {^\s*END (\S+)\s*$} $line -> ended] && $ended eq $name} {
            if {$use eq "SIGNAL"} {
                if {[llength $rects] != 1} { error "pin $name of $path has [llength $rects] shapes" }
                dict set pins $name [lindex $rects 0]
            }
            set name ""
        }
    }
    return $pins
}

# The west pins keep their order and the spacing within each group of neighbours, and the gaps between
# groups shrink or grow alike, so that the first and last pins keep their distance from the corners.
# Each group starts on a track of the same phase as before. East pins keep their height, and the chain
# pins move east or west together.
proc edge_pins {pins chain_x} {
    global width height
    set pitch 0.192
    set reference_width 0.0
    set reference_height 0.0
    dict for {name shape} $pins {
        lassign $shape layer x0 y0 x1 y1
        set reference_width [expr {max($reference_width, $x1)}]
        set reference_height [expr {max($reference_height, $y1)}]
    }
    set west {}
    set placed {}
    set chain_shift ""
    foreach name [lsort -dictionary [dict keys $pins]] {
        lassign [dict get $pins $name] layer x0 y0 x1 y1
        if {$x0 == 0} {
            lappend west [list $name [expr {($y0 + $y1) / 2.0}]]
        } elseif {$x1 == $reference_width} {
            dict set placed $name [list $layer [expr {$width - ($x1 - $x0)}] $y0 $width $y1]
        } elseif {$y0 == 0 || $y1 == $reference_height} {
            if {$chain_shift eq ""} {
                set first [tcl::mathfunc::min {*}[lmap {n s} $pins {expr {[lindex $s 2] == 0 ? ([lindex $s 1] + [lindex $s 3]) / 2.0 : 1e9}}]]
                set chain_shift [expr {$chain_x - $first}]
            }
            set top [expr {$y0 == 0 ? 0 : $height - ($y1 - $y0)}]
            dict set placed $name [list $layer [expr {$x0 + $chain_shift}] $top [expr {$x1 + $chain_shift}] [expr {$top + $y1 - $y0}]]
        } else {
            error "pin $name is on no edge of the reference"
        }
    }

    set west [lsort -real -index 1 $west]
    set groups {}
    set group {}
    set last ""
    foreach entry $west {
        if {$last ne "" && [lindex $entry 1] - $last > $pitch + 0.001} {
            lappend groups $group
            set group {}
        }
        lappend group $entry
        set last [lindex $entry 1]
    }
    lappend groups $group
    set first_y [lindex $west 0 1]
    set last_y [lindex $west end 1]
    set gaps 0.0
    for {set index 1} {$index < [llength $groups]} {incr index} {
        set gaps [expr {$gaps + [lindex $groups $index 0 1] - [lindex $groups [expr {$index - 1}] end 1]}]
    }
    set span [expr {($height - ($reference_height - $last_y)) - $first_y}]
    set scale [expr {($span - ($last_y - $first_y - $gaps)) / $gaps}]
    set y $first_y
    set previous ""
    foreach group $groups {
        set start [lindex $group 0 1]
        if {$previous ne ""} {
            set y [expr {$y + ($start - $previous) * $scale}]
        }
        set new_start [expr {$start + $pitch * round(($y - $start) / $pitch)}]
        foreach entry $group {
            lassign $entry name centre
            lassign [dict get $pins $name] layer x0 y0 x1 y1
            set shift [expr {$new_start - $start}]
            dict set placed $name [list $layer $x0 [expr {$y0 + $shift}] $x1 [expr {$y1 + $shift}]]
        }
        set y [expr {$y + [lindex $group end 1] - $start}]
        set previous [lindex $group end 1]
    }

    set lows [lsort -real [lmap {name shape} $placed {expr {[lindex $shape 1] == 0 ? [lindex $shape 2] : [continue]}}]]
    foreach low $lows next [lrange $lows 1 end] {
        if {$next ne "" && $next - $low < $pitch - 0.001} {
            error "west pins at $low and $next are closer than one pin pitch"
        }
    }
    if {[lindex $lows end] > $height - 1.0} {
        error "the west pins reach [lindex $lows end] um, past the box"
    }
    return $placed
}

set pin_plan [dict get $outline pins]
set pins [reference_pins $::env(PIN_REFERENCE)]
set ports [lsort [lmap port [get_ports *] {get_name $port}]]
if {[lsort [dict keys $pins]] ne $ports} {
    error "the pins of $::env(PIN_REFERENCE) are not the block's ports"
}
if {[dict get $pin_plan plan] eq "edges"} {
    set pins [edge_pins $pins [dict get $pin_plan chain_x]]
} elseif {[dict get $pin_plan plan] ne "reference"} {
    error "unknown pin plan [dict get $pin_plan plan]"
}
dict for {name shape} $pins {
    lassign $shape layer x0 y0 x1 y1
    place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
        -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}
puts "floorplan: [dict size $pins] pins placed by plan [dict get $pin_plan plan] from $::env(PIN_REFERENCE)"

save_checkpoint floorplan
