# The LEF abstract of one macro, as the abstract checks read it: its database units, size, pins with
# their direction, use and shapes, and its obstructions by layer.

# Coordinates are kept in database units, so that pins compare exactly. A line that the reader
# does not know stops the check, since a shape in it would otherwise go unchecked. CHECK names the
# check in the FAIL lines, and UNITS the database units of a file without DATABASE MICRONS, or is
# empty where the statement is required.
proc read_abstract {path check {units 1000}} {
    if {[catch {open $path} file]} {
        puts "FAIL $check: cannot read $path"
        exit 2
    }
    if {[string match *.gz $path]} {
        zlib push gunzip $file
    }
    set macro ""
    set width ""
    set pins {}
    set shapes {}
    set obstructions {}
    set owner ""
    set layer ""
    set number 0
    while {[gets $file line] >= 0} {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {[regexp {^DATABASE\s+MICRONS\s+(\d+)\s*;} $line -> units]} continue
        if {$units eq "" && [regexp {^(SIZE|RECT|POLYGON)\M} $line]} {
            puts "FAIL $check: $path line $number comes ahead of DATABASE MICRONS"
            exit 2
        }
        if {[regexp {^MACRO\s+(\S+)$} $line -> name]} {
            if {$macro ne ""} {
                puts "FAIL $check: $path holds more than one macro"
                exit 2
            }
            set macro $name
            continue
        }
        if {[regexp {^SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $line -> width height]} {
            set width [expr {round($width * $units)}]
            set height [expr {round($height * $units)}]
            continue
        }
        if {[regexp {^PIN\s+(\S+)$} $line -> owner]} {
            dict set pins $owner [dict create direction "" use ""]
            dict set shapes $owner {}
            continue
        }
        if {[regexp {^OBS$} $line]} {
            set owner OBS
            continue
        }
        if {$owner ni {"" OBS} && [regexp {^(DIRECTION|USE)\s+(\S+)\s*;} $line -> field value]} {
            dict set pins $owner [string tolower $field] $value
            continue
        }
        if {[regexp {^LAYER\s+(\S+)\s*;} $line -> layer]} continue
        set points {}
        if {[regexp {^RECT\s+(?:MASK\s+\d+\s+)?([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;} \
                $line -> x0 y0 x1 y1]} {
            set kind RECT
            set points [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
        } elseif {[regexp {^POLYGON\s+(?:MASK\s+\d+\s+)?([-0-9. ]+);} $line -> points]} {
            set kind POLYGON
        }
        if {[llength $points]} {
            set points [lmap value $points {expr {round($value * $units)}}]
            if {$owner eq ""} {
                puts "FAIL $check: $path line $number: a shape outside a pin or OBS"
                exit 2
            } elseif {$owner eq "OBS"} {
                dict lappend obstructions $layer [bounding_box $points]
            } else {
                dict lappend shapes $owner [list $layer $kind {*}$points]
            }
            continue
        }
        if {[regexp {^(VERSION|BUSBITCHARS|DIVIDERCHAR|UNITS|FOREIGN|CLASS|PORT|END)\M} $line]} continue
        puts "FAIL $check: $path line $number is not read: $line"
        exit 2
    }
    close $file
    if {$macro eq "" || $width eq "" || ![dict size $pins]} {
        puts "FAIL $check: $path has no macro, SIZE or pins"
        exit 2
    }
    dict for {name pin_shapes} $shapes {
        dict set pins $name shapes [lsort $pin_shapes]
    }
    return [dict create units $units macro $macro width $width height $height pins $pins obstructions $obstructions]
}

proc bounding_box {points} {
    set xs {}
    set ys {}
    foreach {x y} $points {
        lappend xs $x
        lappend ys $y
    }
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] \
        [tcl::mathfunc::max {*}$ys]]
}
