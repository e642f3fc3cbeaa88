source flow/views_setup.tcl
source scripts/macro_set.tcl
read_kit_lef

set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set sdc $::env(CHECK_SDC)
set spef $::env(CHECK_SPEF)
set limit 350.0
set failures {}
proc fail {text} {
    global failures
    lappend failures $text
    puts "FAIL check_insertion: $text"
}

read_corner_liberty $corner
read_def $::env(CHECK_DEF)

# A load set after the parasitics is timed wrongly, so the constraints come first.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {$spef ne ""} {
    read_spef $spef
    set parasitics "parasitics from $spef"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "parasitics estimated from the placement"
}
puts "check_insertion: $corner, mode $mode, $parasitics"

set block [ord::get_db_block]

# SRAM clock pins that the part's macro set names
set description [read_outline $::env(OUTLINE)]
set clock_pins_of [macro_clock_pins $description]
set described_pins {}
foreach macro [described_macros $description] {
    lassign $macro role wrapper inst master
    foreach found [find_macros $master "${wrapper}\[./\]$inst"] {
        foreach pin [dict get $clock_pins_of $master] {
            dict set described_pins "[$found getName]/$pin" 1
        }
    }
}

# clock network from the port; each register sink is grouped by the clock gates ahead of it
set tree_pins {}
set sinks [dict create register {} gate {} sram {}]
set behind [dict create]
set nets [list [list [[$block findBTerm clk] getNet] 0]]
set buffers 0
while {[llength $nets]} {
    lassign [lindex $nets 0] net gates
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        lappend tree_pins $pin
        if {[$iterm isOutputSignal]} continue
        if {[regexp {^(BUF|INV|CKINV|HB)} $master] || [regexp {^ICG} $master]} {
            set depth $gates
            if {[regexp {^ICG} $master]} {
                dict lappend sinks gate $pin
                incr depth
            } else {
                incr buffers
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [list [$output getNet] $depth]
                }
            }
        } elseif {[[$inst getMaster] isBlock]} {
            dict lappend sinks sram $pin
            if {![dict exists $described_pins $pin]} {
                fail "SRAM clock pin [string map {\\ ""} $pin] is not a clock pin of the part's macro set"
            }
            dict unset described_pins $pin
        } else {
            dict lappend sinks register $pin
            dict lappend behind $gates $pin
        }
    }
}

foreach pin [dict keys $described_pins] {
    fail "SRAM clock pin [string map {\\ ""} $pin] of the part's macro set is not on the clock network"
}
set sram_pins [llength [dict get $sinks sram]]
if {$sram_pins != [macro_clock_pin_count $description]} {
    fail "$sram_pins SRAM clock pins on the clock network, the macro set of $::env(OUTLINE) has\
        [macro_clock_pin_count $description]"
}

# insertion delay at each sink
set port_arrival [get_property [sta::find_pin clk] arrival_max_rise]
set worst 0.0
set worst_pin ""
puts [format "  %-9s %6s %9s %9s   (ps, %d buffers in the tree)" sinks count earliest latest $buffers]
dict for {kind pins} $sinks {
    if {![llength $pins]} {
        fail "no $kind clock pins found on the clock network"
        continue
    }
    set early ""
    set late ""
    foreach name $pins {
        set pin [sta::find_pin $name]
        set arrival [expr {[get_property $pin arrival_max_rise] - $port_arrival}]
        set first [expr {[get_property $pin arrival_min_rise] - $port_arrival}]
        if {$late eq "" || $arrival > $late} { set late $arrival }
        if {$early eq "" || $first < $early} { set early $first }
        if {$arrival > $worst} {
            set worst $arrival
            set worst_pin [string map {\\ ""} $name]
        }
    }
    puts [format "  %-9s %6d %9.1f %9.1f" $kind [llength $pins] $early $late]
}
puts [format "  latest sink %s at %.1f ps" $worst_pin $worst]

# mean insertion at the register clock pins, by the number of clock gates ahead of them
proc mean_arrival {names} {
    global port_arrival
    set sum 0.0
    foreach name $names {
        set sum [expr {$sum + [get_property [sta::find_pin $name] arrival_max_rise] - $port_arrival}]
    }
    expr {$sum / [llength $names]}
}
set register_mean [mean_arrival [dict get $sinks register]]
foreach gates [lsort -integer [dict keys $behind]] {
    puts [format "  registers behind %d clock gates: %5d, mean %.1f ps" $gates \
        [llength [dict get $behind $gates]] [mean_arrival [dict get $behind $gates]]]
}
puts [format "  register mean %.1f ps" $register_mean]
foreach name [dict get $sinks sram] {
    set arrival [expr {[get_property [sta::find_pin $name] arrival_max_rise] - $port_arrival}]
    puts [format "  %-40s %6.1f ps, %5.1f ps ahead of the register mean" [string map {\\ ""} $name] $arrival \
        [expr {$register_mean - $arrival}]]
}

# The top balances four copies on these figures, so they keep within CHECK_TOLERANCE (10 ps unless set)
# of the reference release.
proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set tolerance [setting CHECK_TOLERANCE 10.0]
if {[info exists ::env(CHECK_REFERENCE)] && $::env(CHECK_REFERENCE) ne ""} {
    set reference ""
    set file [open $::env(CHECK_REFERENCE)]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*(#|$)} $line]} continue
        if {[llength $line] != 3 || ![string is double [lindex $line 2]]} {
            fail "cannot read the line '$line' of $::env(CHECK_REFERENCE)"
            continue
        }
        if {[lindex $line 0] eq $corner && [lindex $line 1] eq $mode} { set reference [lindex $line 2] }
    }
    close $file
    if {$reference eq ""} {
        fail "no reference mean for $corner, mode $mode in $::env(CHECK_REFERENCE)"
    } else {
        set move [expr {$register_mean - $reference}]
        puts [format "  register mean %.1f ps against %.1f ps in the reference, %+.1f ps" $register_mean $reference $move]
        if {abs($move) > $tolerance} {
            fail [format "the register mean moved %+.1f ps from the reference's %.1f ps, more than %g ps" $move $reference \
                $tolerance]
        }
    }
}

# each SRAM clock pin against its arrival in the reference; a line of two fields (pin, arrival) holds at SS
set sram_reference [setting CHECK_SRAM_REFERENCE ""]
if {$sram_reference ne ""} {
    set sram_tolerance [setting CHECK_SRAM_TOLERANCE $tolerance]
    set expected [dict create]
    if {[catch {open $sram_reference} file]} {
        fail "cannot read $sram_reference"
    } else {
        foreach line [split [read $file] "\n"] {
            if {[regexp {^\s*(#|$)} $line]} continue
            if {[llength $line] == 2} {
                set line [list SS $mode {*}$line]
            }
            if {[llength $line] != 4 || ![string is double -strict [lindex $line 3]]} {
                fail "cannot read the line '$line' of $sram_reference"
                continue
            }
            lassign $line line_corner line_mode pin arrival
            if {$line_corner eq $corner && $line_mode eq $mode} { dict set expected $pin $arrival }
        }
        close $file
    }
    if {![dict size $expected]} {
        fail "no SRAM clock pin arrival for $corner, mode $mode in $sram_reference"
    } else {
        set largest 0.0
        set largest_pin ""
        foreach name [dict get $sinks sram] {
            set shown [string map {\\ ""} $name]
            if {![dict exists $expected $shown]} {
                fail "SRAM clock pin $shown has no arrival in $sram_reference"
                continue
            }
            set arrival [expr {[get_property [sta::find_pin $name] arrival_max_rise] - $port_arrival}]
            set move [expr {$arrival - [dict get $expected $shown]}]
            dict unset expected $shown
            if {$largest_pin eq "" || abs($move) > abs($largest)} {
                set largest $move
                set largest_pin $shown
            }
            if {abs($move) > $sram_tolerance} {
                fail [format "SRAM clock pin %s moved %+.1f ps from the reference's %.1f ps, more than %g ps" $shown \
                    $move [expr {$arrival - $move}] $sram_tolerance]
            }
        }
        foreach pin [dict keys $expected] {
            fail "SRAM clock pin $pin of $sram_reference is not on the clock network"
        }
        puts [format "  SRAM clock pins against %s: largest move %+.1f ps at %s" $sram_reference $largest $largest_pin]
    }
}
if {$corner eq "SS" && $worst > $limit} {
    fail [format "insertion delay %.1f ps at %s is above %.0f ps" $worst $worst_pin $limit]
}

# clock slew where the constraints limit it
set slew_limit ""
set text [read [set file [open $sdc]]]
close $file
foreach line [split $text "\n"] {
    if {[regexp {^\s*set_max_transition\s+.*-clock_path} $line]} {
        regexp {set_max_transition\s+(?:-\S+\s+)*([0-9.]+)} $line -> slew_limit
    }
}
if {$slew_limit eq ""} {
    puts "  the constraints set no slew limit on clock paths, so clock slew is not checked here"
} else {
    set over 0
    set worst_slew 0.0
    foreach name [lsort -unique $tree_pins] {
        set slew [get_property [sta::find_pin $name] slew_max]
        if {$slew > $worst_slew} { set worst_slew $slew }
        if {$slew > $slew_limit} {
            incr over
            if {$over <= 10} {
                fail [format "clock slew %.1f ps at %s is above %s ps" $slew [string map {\\ ""} $name] $slew_limit]
            }
        }
    }
    puts [format "  clock slew: worst %.1f ps on %d tree pins, limit %s ps, %d over" $worst_slew \
        [llength [lsort -unique $tree_pins]] $slew_limit $over]
}

# buffers and delay cells at the SRAM inputs
puts [format "  %-36s %6s %8s %8s" sram inputs buffers longest]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set cells {}
    set inputs 0
    set longest 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set master [[$inst getMaster] getName]
        if {[dict exists $clock_pins_of $master] && [[$iterm getMTerm] getName] in [dict get $clock_pins_of $master]} continue
        incr inputs
        set net [$iterm getNet]
        set depth 0
        while {1} {
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} { set driver [$other getInst] }
            }
            if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
            dict set cells [$driver getName] 1
            incr depth
            set net [[$driver findITerm A] getNet]
        }
        set longest [expr {max($longest, $depth)}]
    }
    puts [format "  %-36s %6d %8d %8d" [string map {\\ ""} [$inst getName]] $inputs [dict size $cells] $longest]
}

# cell density in the bank channels, between the same macro of the two banks of a pair (each half of
# a bank built from two)
set dbu [$block getDbUnitsPerMicron]
set halves [dict get $description macro_set bank instances]
foreach {west east} [dict get $description macro_set bank wrappers] {
    set west_macros [wrapper_macros $description bank $west]
    set east_macros [wrapper_macros $description bank $east]
    if {![llength $west_macros] || ![llength $east_macros]} {
        fail "cannot find the macros of the banks $west and $east"
        continue
    }
    foreach west_inst $west_macros east_inst $east_macros half $halves {
        set west_box [$west_inst getBBox]
        set east_box [$east_inst getBBox]
        set x0 [$west_box xMax]
        set x1 [$east_box xMin]
        set y0 [expr {max([$west_box yMin], [$east_box yMin])}]
        set y1 [expr {min([$west_box yMax], [$east_box yMax])}]
        set used 0.0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getType] in {BLOCK CORE_SPACER} || ![$inst isPlaced]} continue
            set box [$inst getBBox]
            set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
            set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
            if {$dx > 0 && $dy > 0} {
                set used [expr {$used + double($dx) * $dy}]
            }
        }
        set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
        set label [expr {[llength $halves] > 1 ? "$west-$east $half" : "$west-$east"}]
        puts [format "  channel %s: %.2f x %.2f um, cells %.1f%% of its area" $label \
            [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}] [expr {100.0 * $used / $area}]]
    }
}

if {[llength $failures]} {
    exit 1
}
puts "PASS check_insertion: $corner, mode $mode"
