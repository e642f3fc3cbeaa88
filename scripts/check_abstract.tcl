#!/usr/bin/env tclsh

set aspect 1.6
set notch_width_share 0.30
set notch_height_share 0.35
set share_tolerance 0.005

if {[llength $argv] != 1} {
    puts stderr "usage: check_abstract.tcl ABSTRACT.lef"
    exit 2
}
set path [lindex $argv 0]
if {[catch {open $path} file]} {
    puts "FAIL check_abstract: cannot read $path"
    exit 2
}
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
if {$width eq "" || ![llength $shapes]} {
    fail "$path has no SIZE or no shapes"
    exit 1
}

# outline
if {abs($width / $height - $aspect) > 0.01} {
    fail [format "SIZE %.3f by %.3f is not %.1f:1" $width $height $aspect]
}

# smallest notch within the targets
set notch_x [expr {(1 - $notch_width_share + $share_tolerance) * $width}]
set notch_y [expr {(1 - $notch_height_share + $share_tolerance) * $height}]
puts [format "check_abstract: %s: box %.3f by %.3f um, notch from (%.3f, %.3f) at least" \
    $path $width $height $notch_x $notch_y]

set layers {}
set in_notch {}
foreach shape $shapes {
    lassign $shape owner layer x0 y0 x1 y1
    if {![regexp {^M\d$} $layer]} continue
    dict lappend layers $layer $shape
    if {$x1 > $notch_x && $y1 > $notch_y} {
        dict incr in_notch $layer
        fail [format "%s shape of %s at (%.3f %.3f %.3f %.3f) lies in the notch" $layer $owner $x0 $y0 $x1 $y1]
    }
    if {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height} {
        fail [format "%s shape of %s leaves the box" $layer $owner]
    }
}
foreach level {1 2 3 4 5 6 7 8 9} {
    set count [expr {[dict exists $layers M$level] ? [llength [dict get $layers M$level]] : 0}]
    set inside [expr {[dict exists $in_notch M$level] ? [dict get $in_notch M$level] : 0}]
    puts [format "  M%d: %6d shapes, %d in the notch" $level $count $inside]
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
        if {$y0 != 0 || $py1 != $height || abs(($x0 + $x1) - ($px0 + $px1)) > 1e-6} {
            fail "$name and $partner are not at equal x on the south and north edges"
        }
        incr chain
    } elseif {![string match cfg_out_* $name] && $x0 != 0 && $x1 != $width} {
        fail "pin $name is on neither the west nor the east edge"
    }
}
puts "  [dict size $pins] pins, $chain chain pairs at equal x"

if {$failures} {
    exit 1
}
puts "PASS check_abstract: the obstructions and pins stay within the L"
