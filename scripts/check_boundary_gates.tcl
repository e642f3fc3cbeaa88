# Gates on the ports' paths that take one signal on two inputs (flow/boundary_gates.tcl), in the DEF
# CHECK_DEF: PASS where there are none, else FAIL with each gate. With BOUNDARY_FAULT=copy it first
# copies the first gate on an input port's path onto that gate's own inputs and moves another input of
# a gate that it drives onto the copy, so that the check must find the driven gate.
source flow/views_setup.tcl
read_kit_lef
read_def $::env(CHECK_DEF)
source flow/boundary_gates.tcl

proc output_iterms {inst} {
    lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}
}

proc input_iterms {inst} {
    lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}
}

# a gate of logic: not a register, macro, buffer, inverter, tie or filler, with one output
proc logic_gate {inst} {
    set master [[$inst getMaster] getName]
    expr {![sequential $inst] && ![regexp {^(BUF|HB|INV|TIE|FILL|DECAP|TAP)} $master]
        && [llength [output_iterms $inst]] == 1 && [llength [input_iterms $inst]] >= 1}
}

proc copy_fault {} {
    set block [ord::get_db_block]
    set ports [lsort [lmap bterm [$block getBTerms] {expr {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"
        && [$bterm getName] ni {clk scan_en} ? [$bterm getName] : [continue]}}]]
    foreach port $ports {
        # through the port's buffers to the first gate of logic
        set nets [list [[$block findBTerm $port] getNet]]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                    lappend nets [[lindex [output_iterms $inst] 0] getNet]
                    continue
                }
                if {![logic_gate $inst] || [gate_function $inst] eq {}} continue
                set output [[lindex [output_iterms $inst] 0] getNet]
                foreach load [$output getITerms] {
                    if {![$load isInputSignal]} continue
                    set driven [$load getInst]
                    if {![logic_gate $driven]} continue
                    set others [lmap other [input_iterms $driven] {expr {[$other getNet] ne $output ? $other : [continue]}}]
                    if {[llength $others] == 0} continue
                    set moved [lindex $others 0]
                    set copy [odb::dbInst_create $block [$inst getMaster] fault_copy]
                    foreach pin [input_iterms $inst] {
                        [$copy findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
                    }
                    set copy_net [odb::dbNet_create $block fault_copy_y]
                    [$copy findITerm [[[lindex [output_iterms $inst] 0] getMTerm] getName]] connect $copy_net
                    $moved disconnect
                    $moved connect $copy_net
                    puts "fault: [$inst getName] ([[$inst getMaster] getName]) on $port's path copied onto its inputs;\
                        [$driven getName]/[[$moved getMTerm] getName] moved onto the copy"
                    return $driven
                }
            }
        }
    }
    error "no gate on an input port's path drives a gate with another input"
}

if {[info exists ::env(BOUNDARY_FAULT)]} {
    if {$::env(BOUNDARY_FAULT) ne "copy"} {
        error "BOUNDARY_FAULT is '$::env(BOUNDARY_FAULT)', not copy"
    }
    copy_fault
}

set shared [shared_boundary_gates]
if {[llength $shared]} {
    puts "FAIL boundary gates: [llength $shared] gates on the ports' paths take one signal twice in $::env(CHECK_DEF)"
    foreach entry $shared {
        lassign $entry inst kind
        puts "  gate [$inst getName] [[$inst getMaster] getName] $kind"
    }
    exit 1
}
puts "PASS boundary gates: no gate on the ports' paths takes one signal twice in $::env(CHECK_DEF)"
