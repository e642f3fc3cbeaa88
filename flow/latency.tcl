# Clock latency against the released part: the top balances four copies on the mean insertion at the
# register clock pins and on the clock tree paths of the views, so the ECO stage trims the routed tree to
# the reference release's figures: a delay at the root for the register mean, and delay buffers in
# front of each SRAM gate for its pin's arrival. Both only add delay, so the tree and the SRAM spine are
# built early enough for it.

# reference figures: {corner mode mean} lines, and {pin arrival} lines
proc read_reference {path width} {
    set lines {}
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*(#|$)} $line]} continue
        if {[llength $line] != $width || ![string is double [lindex $line end]]} {
            error "cannot read the line '$line' of $path"
        }
        lappend lines $line
    }
    close $file
    return $lines
}

proc reference_mean {path corner mode} {
    foreach line [read_reference $path 3] {
        if {[lindex $line 0] eq $corner && [lindex $line 1] eq $mode} { return [lindex $line 2] }
    }
    error "no mean for $corner, mode $mode in $path"
}

proc reference_arrivals {path} {
    set arrivals [dict create]
    foreach line [read_reference $path 2] {
        dict set arrivals {*}$line
    }
    return $arrivals
}

# mean latest rise at the register clock pins, in ps
proc register_mean {} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set inst [$pin instance]
        if {[get_property $inst is_macro] || [regexp {^ICG} [get_property $inst ref_name]]} continue
        # spare flops hold their clock pin low until a change in metal uses them
        if {[string match spare_* [get_full_name $inst]]} continue
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    expr {$sum / $count}
}

proc arrival_of {name} {
    get_property [get_pins $name] arrival_max_rise
}

proc mean_arrival {names} {
    expr {[tcl::mathop::+ {*}[lmap name $names {arrival_of $name}]] / [llength $names]}
}

# a buffer in front of some loads of a net, and its undoing
proc insert_delay {net loads master name} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    return $buffer
}

proc remove_delay {buffer} {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $buffer} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}

proc delay_masters {} {
    set masters {}
    foreach drive {2 4} {
        foreach flavour {SL L R} {
            lappend masters [[ord::get_db] findMaster BUFx${drive}_ASAP7_75t_$flavour]
        }
    }
    return $masters
}

# Adds up to three buffers in front of the loads, each the one that brings measure (a command that gives
# the figure) nearest its target; stops when none brings it nearer by 0.5 ps. A netlist edit leaves the
# extracted wires stale, so the choice is made on placement estimates, by the change each buffer makes
# there against the extracted figure. Returns the buffers.
proc trim {net loads measure current target prefix} {
    estimate_parasitics -placement
    set goal [expr {$target - $current + [{*}$measure]}]
    set added {}
    set error [expr {abs([{*}$measure] - $goal)}]
    for {set step 0} {$step < 3} {incr step} {
        set best ""
        foreach master [delay_masters] {
            set buffer [insert_delay $net $loads $master "${prefix}_$step"]
            estimate_parasitics -placement
            set trial [expr {abs([{*}$measure] - $goal)}]
            remove_delay $buffer
            if {$best eq "" || $trial < [lindex $best 0]} { set best [list $trial $master] }
        }
        if {[lindex $best 0] > $error - 0.5} break
        set buffer [insert_delay $net $loads [lindex $best 1] "${prefix}_$step"]
        lappend added $buffer
        set error [lindex $best 0]
        set net [[$buffer findITerm Y] getNet]
    }
    estimate_parasitics -placement
    return [list $added [expr {[{*}$measure] - $goal + $target}]]
}

proc input_loads {net} {
    lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

# the trim itself, on extracted parasitics; returns the report lines and the buffers added
proc trim_clock_latency {mean_reference sram_reference corner mode mean_offset sram_offsets} {
    set block [ord::get_db_block]
    set lines {}
    set added {}

    # the figures on extracted wires, before any edit
    set arrivals [reference_arrivals $sram_reference]
    set before [register_mean]
    set extracted [dict create]
    dict for {pin arrival} $arrivals {
        dict set extracted $pin [arrival_of $pin]
    }

    # the register mean, by a delay between the clock port and the tree's root
    set target [expr {[reference_mean $mean_reference $corner $mode] + $mean_offset}]
    set port_net [[$block findBTerm clk] getNet]
    set root [lindex [lmap iterm [input_loads $port_net] {
        expr {[[$iterm getInst] getName] ne "sram_clock_root" ? $iterm : [continue]}}] 0]
    lassign [trim $port_net [list $root] register_mean $before $target clock_root_delay] buffers after
    lappend added {*}$buffers
    set groups [list [list $buffers register_mean $target "register mean"]]
    lappend lines [format "register mean %.1f ps, about %.1f ps after %d root delay buffers, target %.1f ps" \
        $before $after [llength $buffers] $target]

    # Each SRAM pin, by delays in front of its gates. A line buffer's two gates share them, and so do the
    # two halves of a bank, which one gate clocks.
    set by_gates [dict create]
    dict for {pin arrival} $arrivals {
        set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
        dict lappend by_gates [lindex [split $pin /] 0] [get_property [get_property $driver instance] full_name]
    }
    set by_macro [dict create]
    dict for {pin arrival} $arrivals {
        set macro [lindex [split $pin /] 0]
        set shared [lsort -unique [dict get $by_gates $macro]]
        dict for {other pins} $by_macro {
            if {[lsort -unique [dict get $by_gates $other]] eq $shared} {
                set macro $other
                break
            }
        }
        dict lappend by_macro $macro $pin
    }
    set index 0
    dict for {macro pins} $by_macro {
        set gates {}
        foreach pin $pins {
            set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
            lappend gates [get_property [get_property $driver instance] full_name]
        }
        set gates [lsort -unique $gates]
        set inputs [lmap gate $gates {[$block findInst $gate] findITerm CLK}]
        set nets [lsort -unique [lmap input $inputs {[$input getNet] getName}]]
        if {[llength $nets] != 1} { error "the gates of $macro are on [llength $nets] nets" }
        foreach gate $gates { [$block findInst $gate] setDoNotTouch 0 }
        set offset 0.0
        set master [[[$block findInst $macro] getMaster] getName]
        if {[dict exists $sram_offsets $master]} { set offset [dict get $sram_offsets $master] }
        set target [expr {[tcl::mathop::+ {*}[lmap pin $pins {dict get $arrivals $pin}]] / [llength $pins] + $offset}]
        set before [expr {[tcl::mathop::+ {*}[lmap pin $pins {dict get $extracted $pin}]] / [llength $pins]}]
        lassign [trim [$block findNet [lindex $nets 0]] $inputs [list mean_arrival $pins] $before $target \
            sram_clock_delay_$index] buffers after
        foreach gate $gates { [$block findInst $gate] setDoNotTouch 1 }
        lappend added {*}$buffers
        lappend groups [list $buffers [list mean_arrival $pins] $target $macro]
        lappend lines [format "%-30s %.1f ps, about %.1f ps after %d delay buffers, target %.1f ps" \
            $macro $before $after [llength $buffers] $target]
        incr index
    }
    return [list $lines $added $groups]
}

# Once routed and extracted, each group's buffers take the threshold flavours that bring its figure
# nearest its target: a swap between flavours keeps the cell's footprint and wires, so the extracted
# parasitics stay good. Returns the report lines.
proc tune_flavours {groups} {
    set lines {}
    foreach group $groups {
        lassign $group buffers measure target label
        if {![llength $buffers]} continue
        set choices [list {}]
        foreach buffer $buffers {
            regexp {^(BUFx\w+)_ASAP7_75t_} [[$buffer getMaster] getName] -> cell
            set next {}
            foreach choice $choices {
                foreach flavour {SL L R} { lappend next [concat $choice [list ${cell}_ASAP7_75t_$flavour]] }
            }
            set choices $next
        }
        set before [{*}$measure]
        set best ""
        foreach choice $choices {
            foreach buffer $buffers name $choice { $buffer swapMaster [[ord::get_db] findMaster $name] }
            set error [expr {abs([{*}$measure] - $target)}]
            if {$best eq "" || $error < [lindex $best 0]} { set best [list $error $choice] }
        }
        foreach buffer $buffers name [lindex $best 1] { $buffer swapMaster [[ord::get_db] findMaster $name] }
        lappend lines [format "%-30s %.1f ps routed, %.1f ps with %s, target %.1f ps" $label $before \
            [{*}$measure] [lindex $best 1] $target]
    }
    return $lines
}

# new buffers beside the cell that they drive, legalized with every other cell held in place
proc place_delays {buffers} {
    set block [ord::get_db_block]
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {PLACED}} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    foreach buffer $buffers {
        set load ""
        foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
            if {[$iterm getInst] ne $buffer} { set load [$iterm getInst] }
        }
        $buffer setLocation {*}[$load getLocation]
        $buffer setPlacementStatus PLACED
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
}
