#!/usr/bin/env tclsh

if {[llength $argv] < 2} {
    puts stderr "usage: gate_totals.tcl PART.json LOG..."
    exit 2
}

# every clock pin of every macro of the part's macro set, as wrapper.instance.pin
source [file join [file dirname [info script]] .. .. flow outline.tcl]
set description [read_outline [lindex $argv 0]]
set argv [lrange $argv 1 end]
set pins {}
dict for {role entry} [dict get $description macro_set] {
    foreach wrapper [dict get $entry wrappers] {
        foreach inst [dict get $entry instances] {
            foreach pin [dict get $entry clock_pins] {
                lappend pins $wrapper.$inst.$pin
            }
        }
    }
}
set fields {accessed idle after_idle reset reset_accessed mismatches}
set failures 0
foreach pin $pins {
    foreach field $fields { dict set totals $pin $field 0 }
}

# one line of counts for every pin in every log
foreach path $argv {
    set file [open $path]
    set seen {}
    while {[gets $file line] >= 0} {
        if {![string match "gate *" $line]} continue
        set pattern {^gate (\S+): (\d+) accessed, (\d+) idle, (\d+) after idle, (\d+) in reset, (\d+) accessed in reset, (\d+) mismatches$}
        if {![regexp $pattern $line -> pin {*}$fields]} {
            puts "FAIL gate_totals: $path: cannot read \"$line\""
            incr failures
            continue
        }
        if {$pin ni $pins || $pin in $seen} {
            puts "FAIL gate_totals: $path: unexpected line for $pin"
            incr failures
            continue
        }
        lappend seen $pin
        foreach field $fields {
            dict set totals $pin $field [expr {[dict get $totals $pin $field] + [set $field]}]
        }
    }
    close $file
    if {[llength $seen] != [llength $pins]} {
        puts "FAIL gate_totals: $path has counts for [llength $seen] of [llength $pins] pins"
        incr failures
    }
}

# a pin that was never idle, never accessed or never woken from idle shows nothing
set width [tcl::mathfunc::max 20 {*}[lmap pin $pins {string length $pin}]]
puts [format "%-*s %9s %9s %11s %7s %15s %10s" $width pin accessed idle after_idle reset reset_accessed mismatches]
foreach pin $pins {
    set counts [dict get $totals $pin]
    puts [format "%-*s %9d %9d %11d %7d %15d %10d" $width $pin {*}[dict values $counts]]
    foreach field {accessed idle after_idle reset} {
        if {[dict get $counts $field] == 0} {
            puts "FAIL gate_totals: $pin has no cycle counted as $field"
            incr failures
        }
    }
    if {[dict get $counts mismatches] != 0} {
        puts "FAIL gate_totals: $pin has [dict get $counts mismatches] mismatches"
        incr failures
    }
}
if {$failures} {
    exit 1
}
puts "PASS gate_totals: [llength $pins] SRAM clock pins over [llength $argv] runs"
