#!/usr/bin/env tclsh

if {[llength $argv] != 1} {
    puts stderr "usage: check_chain_abutment.tcl ABSTRACT.lef\[.gz\]"
    exit 2
}
set path [lindex $argv 0]
if {[catch {open $path} file]} {
    puts "FAIL check_chain_abutment: cannot read $path"
    exit 2
}
if {[string match *.gz $path]} {
    zlib push gunzip $file
}
set failures 0
proc fail {text} {
    global failures
    incr failures
    puts "FAIL check_chain_abutment: $text"
}

# pin shapes in database units; a shape outside a pin's PORT is not read
set units ""
set height ""
set shapes {}
set pin ""
set layer ""
set number 0
while {[gets $file line] >= 0} {
    incr number
    set line [string trim $line]
    if {[regexp {^DATABASE\s+MICRONS\s+(\d+)\s*;} $line -> units]} continue
    if {[regexp {^SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $line -> width height]} continue
    if {[regexp {^PIN\s+(\S+)$} $line -> pin]} {
        dict set shapes $pin {}
        continue
    }
    if {[regexp {^OBS\M} $line]} {
        set pin ""
        continue
    }
    if {[regexp {^LAYER\s+(\S+)\s*;} $line -> layer]} continue
    if {$pin ne "" && [regexp {^RECT\s+(?:MASK\s+\d+\s+)?([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;} \
            $line -> x0 y0 x1 y1]} {
        dict lappend shapes $pin [list $layer [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
            [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
        continue
    }
    if {$pin ne "" && [regexp {^POLYGON\M} $line]} {
        fail "$path line $number: pin $pin has a polygon, which this check does not read"
    }
}
close $file
if {$units eq "" || $height eq "" || ![dict size $shapes]} {
    fail "$path has no DATABASE MICRONS, SIZE or pins"
    exit 1
}

proc grid {value} {
    global units
    expr {round($value * $units)}
}
set top [grid $height]

# each pin's edge: south or north where a shape touches it
set edges {}
dict for {name pin_shapes} $shapes {
    foreach shape $pin_shapes {
        lassign $shape layer x0 y0 x1 y1
        if {[grid $y0] == 0} { dict set edges $name south }
        if {[grid $y1] == $top} { dict set edges $name north }
    }
}

# A chain pin pairs with the pin of the same name past its prefix on the other edge, so that two
# instances abut in a column with every cfg_out_ pin on the cfg_in_ pin above it.
proc chain_shape {name} {
    global shapes
    set pin_shapes [dict get $shapes $name]
    if {[llength $pin_shapes] != 1} {
        fail "pin $name has [llength $pin_shapes] shapes, not one"
        return ""
    }
    return [lindex $pin_shapes 0]
}

set pairs 0
dict for {name pin_shapes} $shapes {
    if {[string match cfg_in_* $name]} {
        set partner [string map {cfg_in_ cfg_out_} $name]
        set wanted south
    } elseif {[string match cfg_out_* $name]} {
        set partner [string map {cfg_out_ cfg_in_} $name]
        set wanted north
    } else {
        if {[dict exists $edges $name]} {
            fail "pin $name is on the [dict get $edges $name] edge, which only the chain may use"
        }
        continue
    }
    if {![dict exists $edges $name]} {
        fail "pin $name is on neither the south nor the north edge"
        continue
    }
    if {[dict get $edges $name] ne $wanted} {
        fail "pin $name is on the [dict get $edges $name] edge, not the $wanted"
        continue
    }
    if {![dict exists $shapes $partner]} {
        fail "pin $name has no partner $partner"
        continue
    }
    if {$wanted eq "north"} continue

    set shape [chain_shape $name]
    set other [chain_shape $partner]
    if {$shape eq "" || $other eq ""} continue
    lassign $shape layer x0 - x1 -
    lassign $other other_layer other_x0 - other_x1 -
    if {$layer ne $other_layer} {
        fail "pin $name is on $layer, its partner $partner on $other_layer"
    }
    if {[grid $x1] - [grid $x0] != [grid $other_x1] - [grid $other_x0]} {
        fail [format "pin %s is %.3f um wide, its partner %s %.3f um" $name [expr {$x1 - $x0}] $partner \
            [expr {$other_x1 - $other_x0}]]
    }
    if {[grid $x0] + [grid $x1] != [grid $other_x0] + [grid $other_x1]} {
        fail [format "pin %s is centred at x %.3f um, its partner %s at %.3f um" $name [expr {($x0 + $x1) / 2.0}] \
            $partner [expr {($other_x0 + $other_x1) / 2.0}]]
    }
    incr pairs
}
puts "check_chain_abutment: $path: $pairs chain pairs checked, [dict size $edges] pins on the south and north edges"
if {$pairs == 0} {
    fail "$path has no chain pins"
}

if {$failures} {
    exit 1
}
puts "PASS check_chain_abutment: every cfg_in_ pin has its cfg_out_ partner above it on the same layer and width, and no other pin on the south or north edge"
