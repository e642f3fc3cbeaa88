source [file join [file dirname [info script]] .. flow outline.tcl]

# every macro that the description names: role, wrapper instance, macro instance and master
proc described_macros {outline} {
    set found {}
    dict for {role entry} [dict get $outline macro_set] {
        foreach wrapper [dict get $entry wrappers] {
            foreach inst [dict get $entry instances] {
                lappend found [list $role $wrapper $inst [dict get $entry master]]
            }
        }
    }
    return $found
}

# each master of the set with its clock pins
proc macro_clock_pins {outline} {
    set pins [dict create]
    dict for {role entry} [dict get $outline macro_set] {
        dict set pins [dict get $entry master] [dict get $entry clock_pins]
    }
    return $pins
}

# the macros of one wrapper instance in the description's order, found once each, or an empty list
proc wrapper_macros {outline role wrapper} {
    set master [dict get $outline macro_set $role master]
    set found {}
    foreach pattern [macro_patterns $outline $role $wrapper] {
        set matches [find_macros $master $pattern]
        if {[llength $matches] != 1} {
            return {}
        }
        lappend found [lindex $matches 0]
    }
    return $found
}

# the block's macros against the description: each named macro there once as its master, and no other
proc macro_set_problems {outline} {
    set problems {}
    set matched {}
    foreach macro [described_macros $outline] {
        lassign $macro role wrapper inst master
        set found [find_macros $master "${wrapper}\[./\]$inst"]
        if {[llength $found] != 1} {
            lappend problems "expected one $master as $wrapper.$inst, found [llength $found]"
        }
        lappend matched {*}$found
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && $inst ni $matched} {
            lappend problems "macro [string map {\\ ""} [$inst getName]] ([[$inst getMaster] getName]) is not in the part's macro set"
        }
    }
    return $problems
}
