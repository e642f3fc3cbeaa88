#!/usr/bin/env tclsh

source [file join [file dirname [info script]] frozen_outline.tcl]
source [file join [file dirname [info script]] lef_abstract.tcl]

if {[llength $argv] != 2} {
    puts stderr "usage: check_abstract.tcl ABSTRACT.lef\[.gz\] OUTLINE.json"
    exit 2
}
lassign $argv path outline_path
if {[catch {load_outline $outline_path} message]} {
    puts "FAIL check_abstract: $message"
    exit 2
}
set failures 0
proc fail {text} {
    global failures
    incr failures
    puts "FAIL check_abstract: $text"
}

# shapes by pin and layer, each as its box in database units
set abstract [read_abstract $path check_abstract ""]
set units [dict get $abstract units]
set width [dict get $abstract width]
set height [dict get $abstract height]
set shapes {}
dict for {name pin} [dict get $abstract pins] {
    foreach shape [dict get $pin shapes] {
        lappend shapes [list $name [lindex $shape 0] {*}[bounding_box [lrange $shape 2 end]]]
    }
}
dict for {layer boxes} [dict get $abstract obstructions] {
    foreach box $boxes {
        lappend shapes [list OBS $layer {*}$box]
    }
}
if {![llength $shapes]} {
    fail "$path has no shapes"
    exit 1
}

# The outline is compared in database units, so a move of one grid step fails.
proc grid {value} {
    global units
    expr {round($value * $units)}
}
proc microns {value} {
    global units
    expr {double($value) / $units}
}
proc shape_text {shape} {
    lassign $shape owner layer x0 y0 x1 y1
    format "%s shape of %s at (%.3f %.3f %.3f %.3f)" $layer $owner [microns $x0] [microns $y0] [microns $x1] \
        [microns $y1]
}
set notch_text "no notch"
if {[has_notch]} {
    set notch_text [format "notch from (%.3f, %.3f)" $frozen_notch_x $frozen_notch_y]
}
puts [format "check_abstract: %s: box %.3f by %.3f um, frozen %.3f by %.3f um, %s" \
    $path [microns $width] [microns $height] $frozen_width $frozen_height $notch_text]
if {$width != [grid $frozen_width] || $height != [grid $frozen_height]} {
    fail [format "SIZE %.3f by %.3f um is not the frozen die, %.3f by %.3f um" [microns $width] [microns $height] \
        $frozen_width $frozen_height]
}

# nothing on any layer in the frozen notch or outside the frozen die
set layers {}
set in_notch {}
foreach shape $shapes {
    lassign $shape owner layer x0 y0 x1 y1
    dict incr layers $layer
    if {[has_notch] && $x1 > [grid $frozen_notch_x] && $y1 > [grid $frozen_notch_y]} {
        dict incr in_notch $layer
        fail "[shape_text $shape] lies in the frozen notch"
    }
    if {$x0 < 0 || $y0 < 0 || $x1 > [grid $frozen_width] || $y1 > [grid $frozen_height]} {
        fail "[shape_text $shape] leaves the frozen die"
    }
}
foreach layer [lsort -dictionary [dict keys $layers]] {
    set inside [expr {[dict exists $in_notch $layer] ? [dict get $in_notch $layer] : 0}]
    if {[has_notch]} {
        puts [format "  %-5s %6d shapes, %d in the notch" $layer [dict get $layers $layer] $inside]
    } else {
        puts [format "  %-5s %6d shapes" $layer [dict get $layers $layer]]
    }
}

# Supplies on M9 and every other pin on the west or east edge. The chain pins' edges and positions
# are check_chain_abutment's, which the same targets run.
set pins [dict get $abstract pins]
set chain 0
dict for {name pin} $pins {
    set boxes [lmap shape [dict get $pin shapes] {bounding_box [lrange $shape 2 end]}]
    set pin_layers [lsort -unique [lmap shape [dict get $pin shapes] {lindex $shape 0}]]
    if {![llength $boxes]} {
        fail "pin $name has no shape"
        continue
    }
    if {$name in {VDD VSS}} {
        foreach layer $pin_layers {
            if {$layer ne "M9"} {
                fail "supply pin $name has a shape on $layer"
            }
        }
        continue
    }
    if {[regexp {^cfg_(in|out)_} $name]} {
        incr chain
        continue
    }
    set on_edge 0
    foreach box $boxes {
        lassign $box x0 - x1 -
        if {$x0 == 0 || $x1 == [grid $frozen_width]} {
            set on_edge 1
        }
    }
    if {!$on_edge} {
        fail "pin $name is on neither the west nor the east edge"
    }
}
puts "  [dict size $pins] pins, $chain of them on the chain"

if {$failures} {
    exit 1
}
puts "PASS check_abstract: the frozen die, and every obstruction and pin within the frozen [expr {[has_notch] ? "L" : "box"}]"
