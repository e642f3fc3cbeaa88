source flow/setup.tcl
source scripts/macro_set.tcl
read_kit_lef

set netlist $::env(SCAN_NETLIST)
set work $::env(SCAN_WORK)
set chains 8
file mkdir $work

# connections only, without Liberty
suppress_message ORD 2011
read_verilog $netlist
link_design $design
set block [ord::get_db_block]

# The simulation takes the macros' models from the part's description, so the netlist must hold
# exactly the macros that it names.
set description [read_outline $::env(OUTLINE)]
set problems [macro_set_problems $description]
foreach problem $problems {
    puts "FAIL scan_shift: $problem"
}
if {[llength $problems]} {
    exit 1
}

# scan flops behind buffers and inverters
proc chain_loads {net inversions} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^SDF} $master]} {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list $inst $inversions]
            }
            continue
        }
        if {![regexp {^(BUF|HB|INV|CKINV)} $master]} continue
        set step [regexp {^(INV|CKINV)} $master]
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found {*}[chain_loads [$output getNet] [expr {$inversions + $step}]]
            }
        }
    }
    return $found
}

# inversions up to a port
proc port_inversions {net port inversions} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} { return $inversions }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {![regexp {^(BUF|HB|INV|CKINV)} $master]} continue
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                set found [port_inversions [$output getNet] $port [expr {$inversions + [regexp {^(INV|CKINV)} $master]}]]
                if {$found ne ""} { return $found }
            }
        }
    }
    return ""
}

# driving pin of a net, or "" where a port drives it
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

# clock gates between a clock pin's net and the clk port, nearest first, through buffers and inverters
proc clock_gates {net} {
    global gates_behind
    set name [$net getName]
    if {[info exists gates_behind($name)]} { return $gates_behind($name) }
    if {"clk" in [lmap bterm [$net getBTerms] {$bterm getName}]} {
        set gates {}
    } else {
        set iterm [driver $net]
        if {$iterm eq ""} {
            error "net $name reaches no clk port"
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^ICG} $master]} {
            set gates [list $inst {*}[clock_gates [[$inst findITerm CLK] getNet]]]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set upstream [input_net $inst]
            if {$upstream eq "NULL"} {
                error "[$inst getName] on the clock of net $name has no input"
            }
            set gates [clock_gates $upstream]
        } else {
            error "net $name is a clock driven by [$inst getName] ($master)"
        }
    }
    set gates_behind($name) $gates
    return $gates
}

# inversions from a port to a net through buffers and inverters, or "" where another cell drives it
proc from_port {net port} {
    if {$port in [lmap bterm [$net getBTerms] {$bterm getName}]} { return 0 }
    set iterm [driver $net]
    if {$iterm eq ""} { return "" }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV|CKINV)} $master] || [input_net $inst] eq "NULL"} { return "" }
    set inversions [from_port [input_net $inst] $port]
    if {$inversions eq ""} { return "" }
    return [expr {$inversions + [regexp {^(INV|CKINV)} $master]}]
}

# chain trace
# An SDFH has only QN, so every flop of a chain inverts.
set lengths {}
set inverts {}
set failures 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set inversions 0
    set length 0
    while {1} {
        set loads [chain_loads $net $inversions]
        if {[llength $loads] == 0} break
        if {[llength $loads] > 1} {
            puts "FAIL scan_shift: chain $chain forks at [$net getName]"
            incr failures
            break
        }
        lassign [lindex $loads 0] flop inversions
        incr inversions
        incr length
        lappend chain_flops($chain) $flop
        set net [[$flop findITerm QN] getNet]
    }
    set inversions [port_inversions $net "scan_out\[$chain\]" $inversions]
    if {$inversions eq "" || $length == 0} {
        puts "FAIL scan_shift: chain $chain does not reach scan_out\[$chain\]"
        incr failures
        set inversions 0
    }
    lappend lengths $length
    lappend inverts [expr {$inversions % 2}]
}
puts "scan_shift: traced chain lengths $lengths, inverting $inverts"

# Spare flops stand out of the chains, with their clocks tied off, until a change in metal puts
# one to use. Any other flop off the chains is a fault.
set on_chain {}
for {set chain 0} {$chain < $chains} {incr chain} {
    if {![info exists chain_flops($chain)]} continue
    foreach flop $chain_flops($chain) { dict set on_chain [$flop getName] 1 }
}
set spare_flops 0
set stray_flops {}
foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]] || [dict exists $on_chain [$inst getName]]} continue
    if {[string match spare_* [$inst getName]]} {
        incr spare_flops
    } else {
        lappend stray_flops [$inst getName]
    }
}
puts "scan_shift: [dict size $on_chain] flops on the chains, $spare_flops spare flops off them"
if {[llength $stray_flops]} {
    puts "FAIL scan_shift: flops on no chain that are not spares ([llength $stray_flops]): [lrange $stray_flops 0 9]"
    incr failures
}

# chain report against the trace
if {[info exists ::env(SCAN_REPORT)] && $::env(SCAN_REPORT) ne ""} {
    set file [open $::env(SCAN_REPORT)]
    while {[gets $file line] >= 0} {
        if {[regexp {^chain (\d+): (\d+) flops} $line -> chain count] && [lindex $lengths $chain] != $count} {
            puts "FAIL scan_shift: chain $chain has [lindex $lengths $chain] flops, the chain report says $count"
            incr failures
        }
    }
    close $file
}
if {$failures} {
    exit 1
}

# Shift reaches a gated flop only through its gates, and only scan_en opens them all, so every
# gate's test pin must come from scan_en without an inversion. A fault here is reported now and
# fails the run after the simulation, so that the simulation shows it too.
set gate_failures 0
set gates 0
set spare_gates 0
set on_scan_en 0
foreach inst [$block getInsts] {
    if {![regexp {^ICG} [[$inst getMaster] getName]]} continue
    incr gates
    if {[string match spare_* [$inst getName]]} { incr spare_gates }
    set net [[$inst findITerm SE] getNet]
    set inversions [expr {$net eq "NULL" ? "" : [from_port $net scan_en]}]
    if {$inversions eq "" || $inversions % 2} {
        if {$gate_failures < 10} {
            puts "FAIL scan_shift: the test pin of clock gate [$inst getName] is not on scan_en"
        }
        incr gate_failures
    } else {
        incr on_scan_en
    }
}

# flops of each chain behind one clock gate or more
set gated_total 0
set used {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set gated 0
    set deepest 0
    foreach flop $chain_flops($chain) {
        if {[catch {clock_gates [[$flop findITerm CLK] getNet]} path]} {
            if {$gate_failures < 10} {
                puts "FAIL scan_shift: the clock of [$flop getName]: $path"
            }
            incr gate_failures
            continue
        }
        if {[llength $path]} {
            incr gated
            foreach inst $path { dict set used [$inst getName] 1 }
        }
        set deepest [tcl::mathfunc::max $deepest [llength $path]]
    }
    puts "scan_shift: chain $chain: $gated of [llength $chain_flops($chain)] flops behind a clock gate, up to $deepest deep"
    incr gated_total $gated
}
puts "scan_shift: $gated_total flops behind [dict size $used] of $gates clock gates ($spare_gates of them spares),\
    $on_scan_en test pins on scan_en"
if {$gated_total == 0} {
    puts "FAIL scan_shift: no flop of any chain sits behind a clock gate, so shift through gated clocks is not shown"
    incr gate_failures
}

set header [open $work/chains.svh w]
puts $header "// written by scripts/scan_shift.tcl from $netlist"
puts $header "localparam int LENGTH \[8\] = '{[join $lengths {, }]};"
puts $header "localparam bit INVERTS \[8\] = '{[join $inverts {, }]};"
puts $header "localparam int LONGEST = [tcl::mathfunc::max {*}$lengths];"
close $header

# The kit's cell models are RVT only, so the copy of the netlist names RVT cells throughout.
# Their flops update at once and can take a neighbour's new state on the same edge, so models
# of the sequential cells are written from the Liberty in their place.
set file [open $netlist]
set text [read $file]
close $file
set file [open $work/netlist.v w]
puts -nonewline $file [regsub -all -line {^(\s*\w+_ASAP7_75t_)(SL|L)(\s)} $text {\1R\3}]
close $file

exec tclsh scripts/cell_models.tcl $work/cells.v $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib

set models $platform/verilog/stdcell
set sources [list $work/netlist.v $work/cells.v $models/empty.v \
    {*}[lmap {role entry} [dict get $description macro_set] {dict get $entry model}] scripts/scan_shift_tb.sv]
foreach group {AO INVBUF OA SIMPLE} {
    lappend sources {*}[glob $models/asap7sc7p5t_${group}_RVT_TT_*.v]
}
set flags [list --binary --timing -j $::env(FLOW_THREADS) --top-module scan_shift_tb -Mdir $work/build -I$work \
    --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -o sim]
puts "scan_shift: building the simulation of $netlist"
if {[catch {exec verilator {*}$flags {*}$sources > $work/build.log 2>@1}]} {
    puts "FAIL scan_shift: the simulator did not build, see $work/build.log"
    exit 1
}

# random start state, flushed by the first pass
catch {exec $work/build/sim +verilator+rand+reset+2 +verilator+seed+1 > $work/sim.log 2>@1}
set file [open $work/sim.log]
set log [read $file]
close $file
puts -nonewline [join [lsearch -all -inline -regexp [split $log "\n"] {^(PASS|FAIL|SCAN)}] "\n"]
puts ""
if {![regexp -line {^SCAN PASS$} $log]} {
    puts "FAIL scan_shift: see $work/sim.log"
    exit 1
}
if {$gate_failures} {
    puts "FAIL scan_shift: $gate_failures faults of the clock gates, see above"
    exit 1
}
puts "PASS scan_shift: $chains chains shift through $netlist, $gated_total flops through clock gates"
