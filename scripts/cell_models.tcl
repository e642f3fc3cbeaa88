#!/usr/bin/env tclsh

if {[llength $argv] < 2} {
    puts stderr "usage: cell_models.tcl OUT.v LIBERTY..."
    exit 2
}
lassign $argv out
set libraries [lrange $argv 1 end]

# Liberty function to Verilog
proc expression {text} {
    set text [string trim $text {" }]
    if {[regexp {'} $text] || [regexp {[A-Za-z0-9_)]\s+[A-Za-z0-9_(!]} $text]} {
        error "cannot read the function \"$text\""
    }
    string map {! ~ * & + |} $text
}

# clock expression as an edge
proc clock_edge {text} {
    set text [string trim $text {" }]
    if {[regexp {^!\s*(\w+)$} $text -> pin]} { return "negedge $pin" }
    if {[regexp {^\w+$} $text]} { return "posedge $text" }
    error "cannot read the clock \"$text\""
}

proc write_cell {file cell} {
    set pins [dict get $cell pins]
    set name [dict get $cell name]
    set ports [lsort [lmap {pin info} $pins {expr {[dict get $info direction] in {input output} ? $pin : [continue]}}]]
    puts $file "module $name ([join $ports {, }]);"
    foreach pin $ports {
        puts $file "  [dict get $pins $pin direction] $pin;"
    }
    switch -- [dict get $cell kind] {
        ff {
            # A nonblocking assignment lets a flop read its neighbour's state from before the edge.
            lassign [dict get $cell state] state inverse
            puts $file "  reg $state;"
            puts $file "  wire $inverse = ~$state;"
            set events [list [clock_edge [dict get $cell clocked_on]]]
            set body "$state <= [expression [dict get $cell next_state]];"
            foreach key {preset clear} value {1'b1 1'b0} {
                if {![dict exists $cell $key]} continue
                lappend events [clock_edge [dict get $cell $key]]
                set body "if ([expression [dict get $cell $key]]) $state <= $value; else $body"
            }
            puts $file "  always @([join $events { or }]) $body"
        }
        latch {
            lassign [dict get $cell state] state inverse
            puts $file "  reg $state;"
            puts $file "  wire $inverse = ~$state;"
            puts $file "  always @* if ([expression [dict get $cell enable]]) $state <= [expression [dict get $cell data_in]];"
        }
        gate {
            set enable {}
            set clock ""
            dict for {pin info} $pins {
                if {![dict exists $info gate_role]} continue
                switch -- [dict get $info gate_role] {
                    enable - test { lappend enable $pin }
                    clock { set clock $pin }
                }
            }
            if {$clock eq "" || ![llength $enable]} {
                error "$name: no clock or enable pin"
            }
            puts $file "  reg IQ;"
            puts $file "  always @* if (!$clock) IQ <= [join $enable { | }];"
        }
    }
    dict for {pin info} $pins {
        if {[dict get $info direction] ne "output"} continue
        if {[dict exists $info function]} {
            puts $file "  assign $pin = [expression [dict get $info function]];"
        } elseif {[dict exists $info state_function]} {
            puts $file "  assign $pin = [expression [dict get $info state_function]];"
        } else {
            error "$name/$pin has no function"
        }
    }
    puts $file "endmodule"
    puts $file ""
}

set file [open $out w]
puts $file "// written by scripts/cell_models.tcl from [join [lmap path $libraries {file tail $path}] {, }]"
puts $file "`timescale 1ns/1ps"
puts $file ""
set written 0
foreach path $libraries {
    set library [open $path]
    set cell ""
    set pin ""
    set group ""
    set depth 0
    while {[gets $library line] >= 0} {
        set line [string trim $line]
        if {[regexp {^cell\s*\(\s*"?(\w+)"?\s*\)} $line -> name]} {
            if {$cell ne "" && [dict get $cell kind] ne ""} {
                write_cell $file $cell
                incr written
            }
            set cell [dict create name $name kind "" pins {}]
            set group ""
        } elseif {$cell eq ""} {
            continue
        } elseif {[regexp {^(ff|latch)\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)} $line -> kind state inverse]} {
            dict set cell kind $kind
            dict set cell state [list $state $inverse]
            set group $kind
        } elseif {[regexp {^clock_gating_integrated_cell\s*:\s*"?(\w+)"?} $line -> type]} {
            if {$type ne "latch_posedge_precontrol"} {
                error "[dict get $cell name]: clock gate of type $type"
            }
            dict set cell kind gate
        } elseif {[regexp {^pin\s*\(\s*"?(\w+)"?\s*\)} $line -> pin]} {
            dict set cell pins $pin direction internal
            set group pin
        } elseif {[regexp {^(statetable|pg_pin|bus|bundle)\M} $line]} {
            set group other
        } elseif {$group eq "pin" && [regexp {^direction\s*:\s*"?(\w+)"?} $line -> direction]} {
            dict set cell pins $pin direction $direction
        } elseif {$group eq "pin" && [regexp {^(function|state_function)\s*:\s*(".*")} $line -> key value]} {
            dict set cell pins $pin $key $value
        } elseif {$group eq "pin" && [regexp {^clock_gate_(enable|test|clock|out)_pin\s*:\s*true} $line -> role]} {
            dict set cell pins $pin gate_role $role
        } elseif {$group in {ff latch} && [regexp {^(clocked_on|next_state|enable|data_in|clear|preset)\s*:\s*(".*")} $line -> key value]} {
            dict set cell $key $value
        }
    }
    if {$cell ne "" && [dict get $cell kind] ne ""} {
        write_cell $file $cell
        incr written
    }
    close $library
}
close $file
puts "cell_models: $written sequential cells written to $out"
