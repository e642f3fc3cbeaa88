#!/usr/bin/env tclsh

source [file join [file dirname [info script]] lef_abstract.tcl]

if {[llength $argv] != 1} {
    puts stderr "usage: check_chain_abutment.tcl ABSTRACT.lef\[.gz\]"
    exit 2
}
set path [lindex $argv 0]
set failures 0
proc fail {text} {
    global failures
    incr failures
    puts "FAIL check_chain_abutment: $text"
}

# pin shapes in database units, each a layer and a box; a polygon is not read
set abstract [read_abstract $path check_chain_abutment ""]
set units [dict get $abstract units]
set top [dict get $abstract height]
set shapes {}
dict for {name pin} [dict get $abstract pins] {
    dict set shapes $name {}
    foreach shape [dict get $pin shapes] {
        if {[lindex $shape 1] ne "RECT"} {
            fail "$path: pin $name has a polygon, which this check does not read"
            continue
        }
        dict lappend shapes $name [list [lindex $shape 0] {*}[lrange $shape 2 end]]
    }
}

proc microns {value} {
    global units
    expr {double($value) / $units}
}

# each pin's edge: south or north where a shape touches it
set edges {}
dict for {name pin_shapes} $shapes {
    foreach shape $pin_shapes {
        lassign $shape layer x0 y0 x1 y1
        if {$y0 == 0} { dict set edges $name south }
        if {$y1 == $top} { dict set edges $name north }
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
    if {$x1 - $x0 != $other_x1 - $other_x0} {
        fail [format "pin %s is %.3f um wide, its partner %s %.3f um" $name [microns [expr {$x1 - $x0}]] $partner \
            [microns [expr {$other_x1 - $other_x0}]]]
    }
    if {$x0 + $x1 != $other_x0 + $other_x1} {
        fail [format "pin %s is centred at x %.3f um, its partner %s at %.3f um" $name \
            [microns [expr {($x0 + $x1) / 2.0}]] $partner [microns [expr {($other_x0 + $other_x1) / 2.0}]]]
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
