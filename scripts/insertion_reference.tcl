#!/usr/bin/env tclsh
source [file join [file dirname [info script]] .. flow outline.tcl]

if {[llength $argv] != 4} {
    puts stderr "usage: insertion_reference.tcl CHECKS_DIR RELEASE_TEXT OUT_DIR OUTLINE.json"
    exit 2
}
lassign $argv checks release out description
set corners {SS TT FF}
set modes {func shift}
set sram_pins [macro_clock_pin_count [read_outline $description]]

proc fail {text} {
    puts "FAIL insertion_reference: $text"
    exit 1
}

# register mean and SRAM pin arrivals from each passed log of make check-insertion
set means {}
set arrivals {}
foreach corner $corners {
    foreach mode $modes {
        set path [file join $checks insertion.$corner.$mode.log]
        if {[catch {open $path} file]} {
            fail "cannot read $path"
        }
        set text [read $file]
        close $file
        if {![regexp -line "^PASS check_insertion: $corner, mode $mode\$" $text]} {
            fail "$path does not end in a pass at $corner, mode $mode"
        }
        set found [regexp -all -inline -line {^  register mean ([0-9.]+) ps$} $text]
        if {[llength $found] != 2} {
            fail "$path gives no single register mean"
        }
        lappend means [list $corner $mode [lindex $found 1]]
        set pins [regexp -all -inline -line {^  (\S+/\w*clk)\s+([0-9.]+) ps, } $text]
        if {[llength $pins] != 3 * $sram_pins} {
            fail "$path gives [expr {[llength $pins] / 3}] SRAM clock pins, not $sram_pins"
        }
        foreach {- pin arrival} $pins {
            lappend arrivals [list $corner $mode $pin $arrival]
        }
    }
}

set file [open [file join $out insertion.tsv] w]
puts $file "# Mean insertion delay at the register clock pins of $release, in ps,"
puts $file "# from make check-insertion on its filled DEF and the views' SPEF (make release-reference). corner mode mean"
foreach line $means {
    puts $file [join $line " "]
}
close $file

# The SS table keeps release 1.0's form, which the ECO stage's latency trim reads.
set file [open [file join $out sram_clock.tsv] w]
puts $file "# Arrival of each SRAM clock pin of $release at SS, in ps, latest rise,"
puts $file "# from make check-insertion on its filled DEF and the views' SPEF (make release-reference). pin arrival"
foreach line $arrivals {
    lassign $line corner mode pin arrival
    if {$corner eq "SS" && $mode eq "func"} {
        puts $file "$pin $arrival"
    }
}
close $file

set file [open [file join $out sram_clock_corners.tsv] w]
puts $file "# Arrival of each SRAM clock pin of $release by corner and mode, in ps, latest rise,"
puts $file "# from make check-insertion on its filled DEF and the views' SPEF (make release-reference). corner mode pin arrival"
foreach line $arrivals {
    puts $file [join $line " "]
}
close $file
puts "insertion_reference: [llength $means] register means and [llength $arrivals] SRAM pin arrivals of $release in $out"
