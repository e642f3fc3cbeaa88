# The outline description of a part (outline/PART.json): box, core margin, notch or none, pin plan and
# bands. read_outline returns it as a dict, objects as dicts and arrays as lists, with null as an empty
# string and numbers as the text that the file gives them. It reads the JSON that the descriptions use
# (objects, arrays, strings without escapes, numbers, true, false and null) and stops on anything else.

proc outline_error {text position} {
    error "outline description: $text at character $position"
}

proc outline_skip {text index} {
    while {$index < [string length $text] && [string is space [string index $text $index]]} {
        incr index
    }
    return $index
}

# one value from index on: the value and the index after it
proc outline_value {text index} {
    set index [outline_skip $text $index]
    set char [string index $text $index]
    switch -- $char {
        "\{" {
            set result [dict create]
            set index [outline_skip $text [expr {$index + 1}]]
            if {[string index $text $index] eq "\}"} { return [list $result [expr {$index + 1}]] }
            while 1 {
                lassign [outline_value $text $index] key index
                set index [outline_skip $text $index]
                if {[string index $text $index] ne ":"} { outline_error "':' expected" $index }
                lassign [outline_value $text [expr {$index + 1}]] value index
                if {[dict exists $result $key]} { outline_error "key '$key' given twice" $index }
                dict set result $key $value
                set index [outline_skip $text $index]
                set char [string index $text $index]
                incr index
                if {$char eq "\}"} { return [list $result $index] }
                if {$char ne ","} { outline_error "',' or '\}' expected" $index }
            }
        }
        "\[" {
            set result {}
            set index [outline_skip $text [expr {$index + 1}]]
            if {[string index $text $index] eq "\]"} { return [list $result [expr {$index + 1}]] }
            while 1 {
                lassign [outline_value $text $index] value index
                lappend result $value
                set index [outline_skip $text $index]
                set char [string index $text $index]
                incr index
                if {$char eq "\]"} { return [list $result $index] }
                if {$char ne ","} { outline_error "',' or '\]' expected" $index }
            }
        }
        "\"" {
            set end [string first "\"" $text [expr {$index + 1}]]
            if {$end < 0} { outline_error "unterminated string" $index }
            set value [string range $text [expr {$index + 1}] [expr {$end - 1}]]
            if {[string first "\\" $value] >= 0} { outline_error "escape in a string" $index }
            return [list $value [expr {$end + 1}]]
        }
        default {
            if {[regexp {\A-?[0-9]+(\.[0-9]+)?([eE][-+]?[0-9]+)?} [string range $text $index end] number]} {
                return [list $number [expr {$index + [string length $number]}]]
            }
            foreach {word value} {true 1 false 0 null {}} {
                if {[string range $text $index [expr {$index + [string length $word] - 1}]] eq $word} {
                    return [list $value [expr {$index + [string length $word]}]]
                }
            }
            outline_error "value expected" $index
        }
    }
}

proc read_outline {path} {
    set file [open $path]
    set text [read $file]
    close $file
    lassign [outline_value $text 0] outline index
    if {[outline_skip $text $index] != [string length $text]} {
        outline_error "text after the description" $index
    }
    foreach key {part design vt macro_set width height margin row_height site_width sizing notch pins notch_bands input_strip} {
        if {![dict exists $outline $key]} {
            error "outline description $path has no '$key'"
        }
    }
    dict for {role entry} [dict get $outline macro_set] {
        foreach key {wrapper wrappers master model instances size clock_pins} {
            if {![dict exists $entry $key]} {
                error "outline description $path: macro set '$role' has no '$key'"
            }
        }
    }
    return $outline
}

# The part's macro set: for each role (bank, line) the wrapper module, its instances in the top, the
# kit master, its model, the macro instances inside each wrapper, the master's size in um and its
# clock pins. Every script that names a macro master or instance takes it from here.
proc macro_masters {outline} {
    lmap {role entry} [dict get $outline macro_set] {dict get $entry master}
}

proc macro_entry {outline role} {
    dict get $outline macro_set $role
}

# the macro instances of one wrapper instance, as regular expressions that match however the
# hierarchy is spelled (a dot or a slash)
proc macro_patterns {outline role wrapper} {
    lmap inst [dict get $outline macro_set $role instances] {string cat $wrapper {[./]} $inst}
}

# how many macro clock pins the set has: wrappers times macros times clock pins
proc macro_clock_pin_count {outline} {
    set count 0
    dict for {role entry} [dict get $outline macro_set] {
        incr count [expr {[llength [dict get $entry wrappers]] * [llength [dict get $entry instances]] \
            * [llength [dict get $entry clock_pins]]}]
    }
    return $count
}

# The box that a part sized from its netlist must have, from the area of its cells and macros at the
# start of placement: the die height h solves (aspect h - 2m)(h - 2m) = area / utilization and is
# rounded up to whole rows, and the width aspect h is rounded up to the site grid. Returns the
# width, the height and the unrounded height, in um.
proc outline_sized_box {outline area} {
    set sizing [dict get $outline sizing]
    set aspect [dict get $sizing aspect]
    set margin [dict get $outline margin]
    set row_height [dict get $outline row_height]
    set site_width [dict get $outline site_width]
    set core [expr {$area / [dict get $sizing utilization]}]
    set half_sum [expr {$margin * (1.0 + $aspect)}]
    set exact [expr {($half_sum + sqrt($half_sum * $half_sum - $aspect * (4.0 * $margin * $margin - $core))) / $aspect}]
    set rows [expr {int(ceil($exact / $row_height - 1e-6))}]
    set height [expr {$rows * $row_height}]
    set sites [expr {int(ceil($aspect * $height / $site_width - 1e-6))}]
    list [expr {$sites * $site_width}] $height $exact
}
