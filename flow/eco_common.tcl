# procedures that the metal-only ECO's scripts share

# a net's pins as instance and pin names, and PIN for a port
proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    foreach bterm [$net getBTerms] { lappend pins [list PIN [$bterm getName]] }
    return [lsort $pins]
}

# the nets of the scan_en buffer tree, the port's own included
proc scan_en_nets {block} {
    set nets [dict create]
    set queue [list [[$block findBTerm scan_en] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        dict set nets [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
                lappend queue [[[$iterm getInst] findITerm Y] getNet]
            }
        }
    }
    return $nets
}

# the flops of one scan chain in shift order, behind repair buffers and inverters that may also feed logic
proc chain_flops {block chain} {
    set flops {}
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while {1} {
        set next {}
        set queue [list $net]
        while {[llength $queue] && $next eq ""} {
            set queue [lassign $queue current]
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^SDFH} $master] && [[$iterm getMTerm] getName] eq "SI"} {
                    set next $inst
                    break
                }
                if {[regexp {^(BUF|HB|INV)} $master]} { lappend queue [[$inst findITerm Y] getNet] }
            }
        }
        if {$next eq ""} break
        lappend flops $next
        set net [[$next findITerm QN] getNet]
    }
    return $flops
}

# the nets between each signal port and its registers, through logic but not through registers,
# clock gates or macros; scan_en is left out, since its tree reaches every flop
proc port_path_nets {block} {
    set paths [dict create]
    set queue {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] eq "scan_en"} continue
        lappend queue [list $net [expr {[$bterm getIoType] eq "INPUT" ? "out" : "in"}]]
    }
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net direction
        if {[dict exists $paths [$net getName]]} continue
        dict set paths [$net getName] $direction
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]]} continue
            if {$direction eq "out" && [$iterm isInputSignal]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [list [$output getNet] out] }
                }
            } elseif {$direction eq "in" && [$iterm isOutputSignal]} {
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend queue [list [$input getNet] in] }
                }
            }
        }
    }
    return $paths
}

# registers that a port path reaches: their data input on an input's path, or their output on an
# output's path
proc port_registers {block paths} {
    set registers [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
        set data [[$inst findITerm D] getNet]
        set output [[$inst findITerm QN] getNet]
        if {($data ne "NULL" && [dict exists $paths [$data getName]] && [dict get $paths [$data getName]] eq "out")
                || ($output ne "NULL" && [dict exists $paths [$output getName]] && [dict get $paths [$output getName]] eq "in")} {
            dict set registers [$inst getName] 1
        }
    }
    return $registers
}
