#!/usr/bin/env tclsh

source [file join [file dirname [info script]] frozen_outline.tcl]

if {[llength $argv] != 2} {
    puts stderr "usage: check_abstract.tcl ABSTRACT.lef OUTLINE.json"
    exit 2
}
lassign $argv path outline_path
if {[catch {load_outline $outline_path} message]} {
    puts "FAIL check_abstract: $message"
    exit 2
}
if {[catch {open $path} file]} {
    puts "FAIL check_abstract: cannot read $path"
    exit 2
}
set units ""
set failures 0
proc fail {text} {
    global failures
    incr failures
    puts "FAIL check_abstract: $text"
}

# shapes by pin and layer
set width ""
set shapes {}
set owner ""
set layer ""
while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {[regexp {^DATABASE\s+MICRONS\s+(\d+)} $line -> units]} continue
    if {[regexp {^SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} continue
    if {[regexp {^PIN\s+(\S+)} $line -> owner]} continue
    if {[regexp {^OBS\M} $line]} { set owner OBS; continue }
    if {[regexp {^LAYER\s+(\S+)} $line -> layer]} continue
    if {[regexp {^RECT\s+(?:MASK\s+\d+\s+)?([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> x0 y0 x1 y1]} {
        lappend shapes [list $owner $layer [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
        continue
    }
    if {[regexp {^POLYGON\s+(.*);} $line -> points]} {
        set xs {}
        set ys {}
        foreach {x y} [regsub -all {MASK\s+\d+} $points ""] { lappend xs $x; lappend ys $y }
        lappend shapes [list $owner $layer [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
            [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
    }
}
close $file
if {$units eq "" || $width eq "" || ![llength $shapes]} {
    fail "$path has no DATABASE MICRONS, SIZE or shapes"
    exit 1
}

# The outline is compared in database units, so a move of one grid step fails.
proc grid {value} {
    global units
    expr {round($value * $units)}
}
set notch_text "no notch"
if {[has_notch]} {
    set notch_text [format "notch from (%.3f, %.3f)" $frozen_notch_x $frozen_notch_y]
}
puts [format "check_abstract: %s: box %.3f by %.3f um, frozen %.3f by %.3f um, %s" \
    $path $width $height $frozen_width $frozen_height $notch_text]
if {[grid $width] != [grid $frozen_width] || [grid $height] != [grid $frozen_height]} {
    fail [format "SIZE %.3f by %.3f um is not the frozen die, %.3f by %.3f um" $width $height \
        $frozen_width $frozen_height]
}

# nothing on any layer in the frozen notch or outside the frozen die
set layers {}
set in_notch {}
foreach shape $shapes {
    lassign $shape owner layer x0 y0 x1 y1
    dict lappend layers $layer $shape
    if {[has_notch] && [grid $x1] > [grid $frozen_notch_x] && [grid $y1] > [grid $frozen_notch_y]} {
        dict incr in_notch $layer
        fail [format "%s shape of %s at (%.3f %.3f %.3f %.3f) lies in the frozen notch" $layer $owner $x0 $y0 $x1 $y1]
    }
    if {[grid $x0] < 0 || [grid $y0] < 0 || [grid $x1] > [grid $frozen_width] || [grid $y1] > [grid $frozen_height]} {
        fail [format "%s shape of %s at (%.3f %.3f %.3f %.3f) leaves the frozen die" $layer $owner $x0 $y0 $x1 $y1]
    }
}
foreach layer [lsort -dictionary [dict keys $layers]] {
    set inside [expr {[dict exists $in_notch $layer] ? [dict get $in_notch $layer] : 0}]
    if {[has_notch]} {
        puts [format "  %-5s %6d shapes, %d in the notch" $layer [llength [dict get $layers $layer]] $inside]
    } else {
        puts [format "  %-5s %6d shapes" $layer [llength [dict get $layers $layer]]]
    }
}

# pin edges and supply layer
set pins {}
foreach shape $shapes {
    lassign $shape owner layer x0 y0 x1 y1
    if {$owner ne "OBS"} { dict lappend pins $owner $shape }
}
set chain 0
dict for {name pin_shapes} $pins {
    if {$name in {VDD VSS}} {
        foreach shape $pin_shapes {
            if {[lindex $shape 1] ne "M9"} {
                fail "supply pin $name has a shape on [lindex $shape 1]"
            }
        }
        continue
    }
    lassign [lindex $pin_shapes 0] owner layer x0 y0 x1 y1
    if {[string match cfg_in_* $name]} {
        set partner [string map {cfg_in_ cfg_out_} $name]
        if {![dict exists $pins $partner]} {
            fail "$name has no partner $partner"
            continue
        }
        lassign [lindex [dict get $pins $partner] 0] - - px0 py0 px1 py1
        if {[grid $y0] != 0 || [grid $py1] != [grid $frozen_height] || [grid [expr {$x0 + $x1}]] != [grid [expr {$px0 + $px1}]]} {
            fail "$name and $partner are not at equal x on the south and north edges"
        }
        incr chain
    } elseif {![string match cfg_out_* $name] && [grid $x0] != 0 && [grid $x1] != [grid $frozen_width]} {
        fail "pin $name is on neither the west nor the east edge"
    }
}
puts "  [dict size $pins] pins, $chain chain pairs at equal x"

if {$failures} {
    exit 1
}
puts "PASS check_abstract: the frozen die, and every obstruction and pin within the frozen [expr {[has_notch] ? "L" : "box"}]"
