#!/usr/bin/env tclsh

source [file join [file dirname [info script]] .. flow outline.tcl]
source [file join [file dirname [info script]] lef_abstract.tcl]

if {[llength $argv] != 3} {
    puts stderr "usage: compare_abstract.tcl RELEASE.lef\[.gz\] CURRENT.lef\[.gz\] OUTLINE.json"
    exit 2
}
set failures 0
proc fail {text} {
    global failures
    incr failures
    puts "FAIL compare_abstract: $text"
}

# the part's box, and the shares of the smallest notch that the targets allow
if {[catch {read_outline [lindex $argv 2]} outline]} {
    puts "FAIL compare_abstract: $outline"
    exit 2
}
set notch [dict get $outline notch]
if {$notch ne ""} {
    set notch_width_share [dict get $notch width_share]
    set notch_height_share [dict get $notch height_share]
    set share_tolerance [dict get $notch share_tolerance]
}

proc microns {abstract value} {
    return [format %.3f [expr {double($value) / [dict get $abstract units]}]]
}

proc describe {abstract shape} {
    if {$shape eq ""} {
        return none
    }
    return "[lrange $shape 0 1] [lmap value [lrange $shape 2 end] {microns $abstract $value}]"
}

# smallest notch that the targets allow, from which the clearances are measured
proc notch_corner {abstract} {
    global notch_width_share notch_height_share share_tolerance
    set width [dict get $abstract width]
    set height [dict get $abstract height]
    return [list [expr {round((1 - $notch_width_share + $share_tolerance) * $width)}] \
        [expr {round((1 - $notch_height_share + $share_tolerance) * $height)}]]
}

# distance from a box to the notch, zero for a box that reaches into it
proc notch_distance {corner box} {
    lassign $corner notch_x notch_y
    lassign $box x0 y0 x1 y1
    return [expr {hypot(max(0, $notch_x - $x1), max(0, $notch_y - $y1))}]
}

lassign $argv release_path current_path
set release [read_abstract $release_path compare_abstract]
set current [read_abstract $current_path compare_abstract]
puts "compare_abstract: $current_path against $release_path"

# macro and outline
if {[dict get $release macro] ne [dict get $current macro]} {
    fail "macro [dict get $current macro] is not [dict get $release macro]"
}
if {[dict get $release units] != [dict get $current units]} {
    fail "database units [dict get $current units] are not [dict get $release units]"
}
set size [format "%s by %s um" [microns $current [dict get $current width]] [microns $current [dict get $current height]]]
if {[dict get $release width] != [dict get $current width] || [dict get $release height] != [dict get $current height]} {
    fail [format "SIZE %s is not %s by %s um" $size [microns $release [dict get $release width]] \
        [microns $release [dict get $release height]]]
}
set units [dict get $current units]
if {round([dict get $outline width] * $units) != [dict get $current width]
        || round([dict get $outline height] * $units) != [dict get $current height]} {
    fail [format "SIZE %s is not the description's %.3f by %.3f um" $size [dict get $outline width] \
        [dict get $outline height]]
}
set width [dict get $current width]
set height [dict get $current height]
if {$notch ne ""} {
    set corner [notch_corner $current]
    lassign $corner notch_x notch_y
    if {$corner ne [notch_corner $release]} {
        lassign [notch_corner $release] release_x release_y
        fail [format "the notch from (%s, %s) is not the release's, from (%s, %s)" [microns $current $notch_x] \
            [microns $current $notch_y] [microns $release $release_x] [microns $release $release_y]]
    }
    puts [format "  SIZE %s, notch from (%s, %s) at least" $size [microns $current $notch_x] [microns $current $notch_y]]
} else {
    puts "  SIZE $size, no notch"
}

# pins
set release_pins [dict get $release pins]
set current_pins [dict get $current pins]
set moved 0
dict for {name pin} $release_pins {
    if {![dict exists $current_pins $name]} {
        fail "pin $name of the release is missing"
        continue
    }
    set other [dict get $current_pins $name]
    foreach field {direction use} {
        if {[dict get $pin $field] ne [dict get $other $field]} {
            fail "pin $name has $field [dict get $other $field], not [dict get $pin $field]"
        }
    }
    set shapes [dict get $pin shapes]
    set other_shapes [dict get $other shapes]
    if {$shapes ne $other_shapes} {
        incr moved
        set gone [lmap shape $shapes {if {$shape in $other_shapes} continue; set shape}]
        set added [lmap shape $other_shapes {if {$shape in $shapes} continue; set shape}]
        fail "pin $name has other shapes: [llength $added] new, first [describe $current [lindex $added 0]],\
            and [llength $gone] gone, first [describe $release [lindex $gone 0]]"
    }
}
dict for {name pin} $current_pins {
    if {![dict exists $release_pins $name]} {
        fail "pin $name is not in the release"
    }
}
puts "  [dict size $current_pins] pins, [dict size $release_pins] in the release, $moved with other shapes"

# every shape inside the die, and outside any notch
set boxes {}
dict for {name pin} $current_pins {
    foreach shape [dict get $pin shapes] {
        lappend boxes [list "pin $name" [lindex $shape 0] {*}[bounding_box [lrange $shape 2 end]]]
    }
}
dict for {layer layer_boxes} [dict get $current obstructions] {
    foreach box $layer_boxes {
        lappend boxes [list obstruction $layer {*}$box]
    }
}
foreach box $boxes {
    lassign $box owner layer x0 y0 x1 y1
    set where [join [lmap value [lrange $box 2 end] {microns $current $value}]]
    if {$notch ne "" && $x1 > $notch_x && $y1 > $notch_y} {
        fail "$layer $owner at ($where) lies in the notch"
    }
    if {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height} {
        fail "$layer $owner at ($where) leaves the die"
    }
}

# Obstructions follow the routing, so they are not compared shape by shape. Each layer must keep
# at least the release's clearance to the notch.
set release_obstructions [dict get $release obstructions]
set current_obstructions [dict get $current obstructions]
set release_layers [lsort [dict keys $release_obstructions]]
set current_layers [lsort [dict keys $current_obstructions]]
if {$release_layers ne $current_layers} {
    fail "obstructions on [join $current_layers {, }], the release's on [join $release_layers {, }]"
}
# COMPARE_CLEARANCE=0 compares outline and pins alone, for a release whose clearance is not the bar
set clearance [expr {[info exists ::env(COMPARE_CLEARANCE)] ? $::env(COMPARE_CLEARANCE) : 1}]
if {$notch eq "" || !$clearance} {
    puts [format "  %-6s %10s %10s" layer shapes release]
    foreach layer $current_layers {
        set count [llength [dict get $current_obstructions $layer]]
        set release_count [expr {[dict exists $release_obstructions $layer] ? [llength [dict get $release_obstructions $layer]] : "-"}]
        puts [format "  %-6s %10d %10s" $layer $count $release_count]
    }
    if {$failures} {
        exit 1
    }
    puts "PASS compare_abstract: the same outline and pins as the release[expr {$notch ne "" ? ", notch clearance not compared" : ""}]"
    exit 0
}

# A cell by the notch may take any threshold voltage, so the implant layers keep the release's clearance
# as a group, N and P apart: the nearest implant of any flavour against the release's nearest.
proc clearance_group {layer} {
    if {[regexp {^S?L?R?VT([NP])$} $layer -> type]} { return "VT$type" }
    return $layer
}

proc nearest_box {boxes} {
    global corner
    set nearest ""
    foreach box $boxes {
        set distance [notch_distance $corner $box]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $box]
        }
    }
    return $nearest
}

puts [format "  %-6s %10s %10s %18s %18s" layer shapes release "nearest the notch" "release's nearest"]
set groups {}
foreach layer $current_layers {
    lassign [nearest_box [dict get $current_obstructions $layer]] nearest box
    set count [llength [dict get $current_obstructions $layer]]
    set group [clearance_group $layer]
    if {![dict exists $groups $group] || $nearest < [lindex [dict get $groups $group] 0]} {
        dict set groups $group [list $nearest $box $layer]
    }
    if {![dict exists $release_obstructions $layer]} {
        puts [format "  %-6s %10d %10s %18s %18s" $layer $count - [microns $current $nearest] -]
        continue
    }
    set release_nearest [lindex [nearest_box [dict get $release_obstructions $layer]] 0]
    puts [format "  %-6s %10d %10d %18s %18s" $layer $count [llength [dict get $release_obstructions $layer]] \
        [microns $current $nearest] [microns $release $release_nearest]]
}
dict for {group entry} $groups {
    lassign $entry nearest box layer
    set release_boxes {}
    foreach release_layer $release_layers {
        if {[clearance_group $release_layer] eq $group} {
            lappend release_boxes {*}[dict get $release_obstructions $release_layer]
        }
    }
    if {![llength $release_boxes]} continue
    set release_nearest [lindex [nearest_box $release_boxes] 0]
    if {$nearest < $release_nearest} {
        fail [format "%s obstruction at (%s) is %s um from the notch, nearer than the release's %s um%s" $layer \
            [join [lmap value $box {microns $current $value}]] [microns $current $nearest] \
            [microns $release $release_nearest] [expr {$group ne $layer ? " on any $group layer" : ""}]]
    }
}

if {$failures} {
    exit 1
}
puts "PASS compare_abstract: the same outline and pins as the release, obstructions no nearer the notch"
