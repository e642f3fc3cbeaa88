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

# L outline, fixed at RTL freeze from the scan-inserted netlist at 54%:
# a 1.6:1 box less a north-east notch of 0.3 of the width and 0.35 of the height
set margin 1.08
set row_height 0.270
set site_width 0.054
set width 238.896
set height 149.310
set notch_x 167.238
set notch_y 96.930

initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]] \
    -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
load_constraints
check_constraints

set l_area [expr {($width - 2 * $margin) * ($height - 2 * $margin) - ($width - $notch_x) * ($height - $notch_y)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, box %.3f x %.3f um, notch from (%.3f, %.3f), L core %.1f um2, utilization %.1f%%" \
    $cell_area $macro_area $width $height $notch_x $notch_y $l_area [expr {100 * ($cell_area + $macro_area) / $l_area}]]

# notch: hard blockage for cells, rows and every metal layer
proc um {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}
# Cells keep 1.62 um (six rows) from the notch, more than the core margin, so that the abstract's implant layers
# stay no nearer the notch than release 1.0's, whatever flavour a cell by the notch takes.
set notch_keepout 1.62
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
# allow, whose corner lies at (168.422, 97.798); each band reaches 0.05 um beyond the release's nearest
# obstruction of its layer. The views drop the bands with the notch blockages.
set notch_target_x 168.422
set notch_target_y 97.798
set release_clearances {M2 2.164 M3 1.625 M4 0.958 M5 0.947 M6 0.998 M7 0.987}
foreach {name clearance} $release_clearances {
    set band [expr {$clearance + 0.05}]
    odb::dbObstruction_create $block [[$db getTech] findLayer $name] [um [expr {$notch_target_x - $band}]] \
        [um [expr {$notch_target_y - $band}]] [um $width] [um $height]
}

# line buffers in one column against the west edge, by the pixel pins, pins facing east. Side by
# side, each had a channel of its own, and the nets that the channels' cells share could cross the
# macros only on M6, where they overflowed. place_macro moves a macro up to the next M4 track for
# its pins, so each one starts a track above where the one below it ended.
set line_width 8.36
set line_gap 5.4
set y $margin
foreach name {u_line0 u_line1 u_line2} {
    set inst [find_macro fakeregfile_64x64 "${name}\[./\]u_ram"]
    place_macro -macro_name [$inst getName] -location [list $margin $y] -orientation MY
    set y [expr {double([[$inst getBBox] yMax]) / $dbu + 0.048}]
}

# bank pairs along the north edge of the west leg, pins facing a channel between the two; the top
# line buffer faces the back of the first bank across a gap that opens south
set ram_width 16.72
set ram_height 84.0
set channel 14.0
# one track below the core's top, since place_macro moves the pins up onto the M4 tracks
set ram_y [expr {floor(($height - $margin - $ram_height - 0.048) / $row_height) * $row_height}]
set pair_width [expr {2 * $ram_width + $channel}]
set x [expr {$margin + $line_width + $line_gap}]
set strip [expr {$notch_x - $margin - $x - 3 * $pair_width}]
if {$strip < 8.0} {
    error "the west leg is too narrow for three bank pairs: [format %.2f $strip] um left for the chain strip"
}
foreach {west east} {u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_backptr} {
    place_macro -macro_name [[find_macro fakeram_256x128 "${west}\[./\]u_ram"] getName] \
        -location [list $x $ram_y] -orientation MY
    place_macro -macro_name [[find_macro fakeram_256x128 "${east}\[./\]u_ram"] getName] \
        -location [list [expr {$x + $ram_width + $channel}] $ram_y] -orientation R0
    set x [expr {$x + $pair_width}]
}

# global placement keeps a strip along each bank's pin edge free, so that the router can reach the
# pins past the channel's registers; the blockage is soft, since the rows' end taps lie in it
set pin_strip 1.5
foreach inst [find_macros fakeram_256x128 {u_ram}] {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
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

# Pins stand where release 1.0 placed them, read from its abstract, so that the top sees the same pins.
# That release put the chain pins at equal x on the south and north edges between backptr and the notch,
# the pixel pins low on the west edge by the line buffers, the seam pins on the east edge below the notch,
# and the rest on the west edge.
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
set pins [reference_pins $::env(PIN_REFERENCE)]
set ports [lsort [lmap port [get_ports *] {get_name $port}]]
if {[lsort [dict keys $pins]] ne $ports} {
    error "the pins of $::env(PIN_REFERENCE) are not the block's ports"
}
dict for {name shape} $pins {
    lassign $shape layer x0 y0 x1 y1
    place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
        -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}
puts "floorplan: [dict size $pins] pins placed as in $::env(PIN_REFERENCE)"

save_checkpoint floorplan
