#!/usr/bin/env tclsh

source [file join [file dirname [info script]] .. flow outline.tcl]

set limit 32.0
set keywords {module endmodule input output inout wire assign supply0 supply1}

if {[llength $argv] != 2} {
    puts stderr "usage: check_vt.tcl NETLIST.v|LAYOUT.def PART.json"
    exit 2
}
lassign $argv path description_path

# each macro master of the part and how many of it the description names
set description [read_outline $description_path]
set macros [dict create]
dict for {role entry} [dict get $description macro_set] {
    dict incr macros [dict get $entry master] [expr {[llength [dict get $entry wrappers]] * [llength [dict get $entry instances]]}]
}

if {[catch {open $path} file]} {
    puts "FAIL check_vt: cannot read $path"
    exit 2
}

# instance masters
set masters {}
set unknown {}
if {[string match *.def $path]} {
    set inside 0
    while {[gets $file line] >= 0} {
        if {[regexp {^COMPONENTS } $line]} { set inside 1; continue }
        if {[regexp {^END COMPONENTS} $line]} { set inside 0; continue }
        if {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
            lappend masters $master
        }
    }
} else {
    while {[gets $file line] >= 0} {
        if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> master]} continue
        if {$master in $keywords} continue
        lappend masters $master
    }
}
close $file

# taps, fill and decap left out
set counts [dict create L 0 R 0 SL 0]
set physical 0
set found_macros [dict create]
foreach master $masters {
    if {[dict exists $macros $master]} {
        dict incr found_macros $master
        continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
        dict incr unknown $master
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        incr physical
        continue
    }
    dict incr counts $flavour
}

set failed 0
dict for {master count} $macros {
    set found [expr {[dict exists $found_macros $master] ? [dict get $found_macros $master] : 0}]
    if {$found != $count} {
        puts "FAIL check_vt: $found $master in $path, the macro set of $description_path has $count"
        set failed 1
    }
}
if {[dict size $unknown]} {
    puts "FAIL check_vt: masters of no known threshold voltage: [dict keys $unknown]"
    set failed 1
}
if {$failed} {
    exit 1
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$cells == 0} {
    puts "FAIL check_vt: no standard cells in $path"
    exit 1
}

set share [expr {100.0 * [dict get $counts SL] / $cells}]
puts [format "check_vt: %s: %d cells (%d taps and fill left out)" $path $cells $physical]
foreach flavour {L R SL} name {LVT RVT SLVT} {
    puts [format "  %-5s %7d  %5.1f%%" $name [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $cells}]]
}
if {$share > $limit} {
    puts [format "FAIL check_vt: SLVT is %.1f%% of cells, above %.0f%%" $share $limit]
    exit 1
}
puts [format "PASS check_vt: SLVT %.1f%% of cells, limit %.0f%%" $share $limit]
