# Where two inputs of a gate on a port's path carry one signal, on one net, through buffers and
# inverters, or from a copy of a gate that the repair made on the same inputs, both switch at once,
# which the gate's Liberty arcs, and so the block's timing views, cannot show. Synthesis makes such
# gates because a larger AND-OR cell with two inputs joined is smaller here than the cell that fits,
# and builds every enable as an AND-OR of the enable and its complement, since the kit has no
# multiplexer. Gates with one net on two inputs are rebuilt from cells whose inputs are all distinct;
# gates with a signal and its copy or complement become two levels of NAND or NOR, so that each gate
# takes the signal once.

set gate_shapes {
    AO21x1 {sum {{A1 A2} B}} AO22x1 {sum {{A1 A2} {B1 B2}}} AO31x2 {sum {{A1 A2 A3} B}}
    AO32x1 {sum {{A1 A2 A3} {B1 B2}}} AO33x2 {sum {{A1 A2 A3} {B1 B2 B3}}} AO211x2 {sum {{A1 A2} B C}}
    AO221x1 {sum {{A1 A2} {B1 B2} C}} AO222x2 {sum {{A1 A2} {B1 B2} {C1 C2}}}
    AO322x2 {sum {{A1 A2 A3} {B1 B2} {C1 C2}}} AO331x1 {sum {{A1 A2 A3} {B1 B2 B3} C}}
    AO332x1 {sum {{A1 A2 A3} {B1 B2 B3} {C1 C2}}} AO333x1 {sum {{A1 A2 A3} {B1 B2 B3} {C1 C2 C3}}}
    OA21x2 {product {{A1 A2} B}} OA22x2 {product {{A1 A2} {B1 B2}}} OA31x2 {product {{A1 A2 A3} B1}}
    OA33x2 {product {{A1 A2 A3} {B1 B2 B3}}} OA211x2 {product {{A1 A2} B C}}
    OA221x2 {product {{A1 A2} {B1 B2} C}} OA222x2 {product {{A1 A2} {B1 B2} {C1 C2}}}
    OA331x1 {product {{A1 A2 A3} {B1 B2 B3} C1}} OA332x1 {product {{A1 A2 A3} {B1 B2 B3} {C1 C2}}}
    OA333x1 {product {{A1 A2 A3} {B1 B2 B3} {C1 C2 C3}}}
    AND2x2 {sum {{A B}}} AND3x1 {sum {{A B C}}} OR2x2 {product {{A B}}} OR3x1 {product {{A B C}}}
}

proc group_sizes {groups} {
    lsort -integer -decreasing [lmap group $groups {llength $group}]
}

proc by_size {groups} {
    lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $groups
}

# the cell of a shape, as the groups' sizes in falling order, or none; an AND is a sum of one
# product and an OR a product of one sum, and either of two single terms is the other family's gate
proc shape_cell {family groups} {
    global gate_shapes
    set sizes [group_sizes $groups]
    if {$sizes eq {1 1}} {
        set family [expr {$family eq "sum" ? "product" : "sum"}]
        set groups [list [concat {*}$groups]]
        set sizes 2
    }
    dict for {cell shape} $gate_shapes {
        lassign $shape cell_family cell_groups
        if {$cell_family eq $family && [group_sizes $cell_groups] eq $sizes} {
            return [list $cell $groups $cell_groups]
        }
    }
    return {}
}

# builds the function from cells, factoring out a net that two groups share, and splitting a shape
# that the kit lacks into two cells
proc build_gate {name vt family groups output} {
    set block [ord::get_db_block]
    set groups [lmap group $groups {lsort -unique $group}]
    for {set i 0} {$i < [llength $groups]} {incr i} {
        for {set j [expr {$i + 1}]} {$j < [llength $groups]} {incr j} {
            set shared [lmap net [lindex $groups $i] {expr {$net in [lindex $groups $j] ? $net : [continue]}}]
            if {[llength $shared] == 0} continue
            set net [lindex $shared 0]
            set rest [lmap index [list $i $j] {lsearch -all -inline -not [lindex $groups $index] $net}]
            set inner [odb::dbNet_create $block ${name}_part_y]
            build_gate ${name}_part $vt $family $rest $inner
            set others [lreplace [lreplace $groups $j $j] $i $i]
            return [build_gate $name $vt $family [concat [list [list $net $inner]] $others] $output]
        }
    }
    set shape [shape_cell $family $groups]
    if {[llength $shape] == 0} {
        if {[llength $groups] < 2} {
            error "no cell for a $family of groups [group_sizes $groups]"
        }
        set inner [odb::dbNet_create $block ${name}_part_y]
        build_gate ${name}_part $vt $family [lrange $groups 1 end] $inner
        return [build_gate $name $vt $family [list [lindex $groups 0] $inner] $output]
    }
    lassign $shape cell groups cell_groups
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster ${cell}_ASAP7_75t_$vt] $name]
    foreach group [by_size $groups] pins [by_size $cell_groups] {
        foreach net $group pin $pins {
            [$inst findITerm $pin] connect $net
        }
    }
    [$inst findITerm Y] connect $output
    lappend ::built_gates $inst
    return $inst
}

proc sequential {inst} {
    set master [$inst getMaster]
    expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]]}
}

# the signal that a net copies through buffers and inverters: the name of the net that they start
# from or, where a gate drives that net, the gate's function of its inputs' signals, so that a copy of a
# gate that the repair made on the same inputs carries the same signal as the gate
proc signal_root {net} {
    lindex [signal_source $net] 0
}

# gates on the paths from each input port to the first registers and from the last registers to
# each output port, where a signal of the path reaches two inputs: "net" where one net does, else
# "signal"
proc shared_boundary_gates {} {
    set block [ord::get_db_block]
    set path_nets {}
    foreach port [$block getBTerms] {
        if {[$port getNet] eq "NULL" || [$port getName] eq "clk"} continue
        set inward [expr {[$port getIoType] eq "INPUT"}]
        set nets [list [$port getNet]]
        set seen {}
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[sequential $inst] || ($inward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal])} continue
                foreach other [$inst getITerms] {
                    if {[$other getNet] eq "NULL"} continue
                    if {$inward ? [$other isOutputSignal] : [$other isInputSignal]} {
                        lappend nets [$other getNet]
                    }
                    if {$inward ? $other eq $iterm : [$other isInputSignal]} {
                        dict lappend path_nets [$inst getName] [$other getNet]
                    }
                }
            }
        }
    }
    set shared {}
    dict for {name nets} $path_nets {
        set inst [$block findInst $name]
        if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
        set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}]
        set names [lmap net $inputs {$net getName}]
        set roots [lmap net $inputs {signal_root $net}]
        set kind {}
        foreach net [lsort -unique $nets] {
            if {[llength [lsearch -all -exact $names [$net getName]]] > 1} {
                set kind net
                break
            }
            if {[llength [lsearch -all -exact $roots [signal_root $net]]] > 1} {
                set kind signal
            }
        }
        if {$kind ne {}} {
            lappend shared [list $inst $kind]
        }
    }
    return $shared
}

# the net that a net copies through buffers and inverters, with the number of inverters on the way
proc buffered_source {net} {
    set inversions 0
    while {1} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq {} || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName] -> kind]} {
            return [list $net [expr {$inversions % 2}]]
        }
        set input [[lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
        if {$input eq "NULL"} {
            return [list $net [expr {$inversions % 2}]]
        }
        if {$kind eq "INV"} {
            incr inversions
        }
        set net $input
    }
}

# a gate's function of its inputs' source nets, in a form that two gates of one function on the same
# inputs share: the cell's name without drive and threshold, with the inputs in the order of the
# cell's pins, sorted within each group of pins that the function lets change places
proc gate_function {inst} {
    global gate_shapes
    set master [[$inst getMaster] getName]
    if {![regexp {^([A-Z]+[0-9]*)(x[0-9p]+)?[a-z]*_ASAP7_75t_\w+$} $master -> base]} {
        return {}
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        lassign [buffered_source [$iterm getNet]] source inverted
        dict set inputs [[$iterm getMTerm] getName] "[expr {$inverted ? "!" : ""}][$source getName]"
    }
    set cell [lindex [lmap {name shape} $gate_shapes {expr {[string match ${base}x* $name] ? $name : [continue]}}] 0]
    if {$cell ne {}} {
        set groups [lmap pins [lindex [dict get $gate_shapes $cell] 1] {lsort [lmap pin $pins {dict get $inputs $pin}]}]
        return "$base\([join [lsort $groups] {, }]\)"
    }
    if {[regexp {^(NAND|NOR|XOR|XNOR)[0-9]$} $base]} {
        return "$base\([join [lsort [dict values $inputs]] {, }]\)"
    }
    return "$base\([join [lmap pin [lsort [dict keys $inputs]] {dict get $inputs $pin}] {, }]\)"
}

# the signal that a net carries, with the number of inverters on the way: the source net's name, or the
# function of the gate that drives it
proc signal_source {net} {
    lassign [buffered_source $net] source inverted
    set driver {}
    foreach iterm [$source getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne {} && ![sequential $driver] && [llength [lmap iterm [$driver getITerms] \
            {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]] == 1} {
        set function [gate_function $driver]
        if {$function ne {}} {
            return [list $function $inverted]
        }
    }
    return [list [$source getName] $inverted]
}

# one net of each signal in a term; a term that takes a signal and its complement has no rule
proc distinct_signals {name group} {
    set kept {}
    set sources {}
    foreach net $group {
        lassign [signal_source $net] root inverted
        if {[dict exists $sources $root]} {
            if {[dict get $sources $root] != $inverted} {
                error "boundary gate $name takes a signal and its complement in one term"
            }
            continue
        }
        dict set sources $root $inverted
        lappend kept $net
    }
    return $kept
}

# a sum of products as NAND gates of each product and a NAND of those, a product of sums with NOR;
# a term that takes one signal on two inputs keeps it on one, since the copies carry the same value
proc build_two_level {name vt family groups output} {
    set block [ord::get_db_block]
    set gate [expr {$family eq "sum" ? "NAND" : "NOR"}]
    set terms {}
    set index 0
    foreach group [lmap group $groups {distinct_signals $name $group}] {
        set term [odb::dbNet_create $block ${name}_term${index}_y]
        if {[llength $group] == 1} {
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_$vt] ${name}_term$index]
            [$inst findITerm A] connect [lindex $group 0]
        } else {
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster ${gate}[llength $group]x1_ASAP7_75t_$vt] ${name}_term$index]
            foreach net $group pin [lrange {A B C} 0 [llength $group]-1] {
                [$inst findITerm $pin] connect $net
            }
        }
        [$inst findITerm Y] connect $term
        lappend ::built_gates $inst
        lappend terms $term
        incr index
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster ${gate}[llength $terms]x1_ASAP7_75t_$vt] $name]
    foreach net $terms pin [lrange {A B C} 0 [llength $terms]-1] {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm Y] connect $output
    lappend ::built_gates $inst
}

# rebuilt gates are checked again, since a factored gate can still take a signal twice
proc rebuild_boundary_gates {} {
    global gate_shapes
    set rebuilt 0
    for {set round 0} {$round < 3} {incr round} {
        set shared [shared_boundary_gates]
        if {[llength $shared] == 0} break
        foreach entry $shared {
            lassign $entry inst kind
            set name [$inst getName]
            if {![regexp {^(\w+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> cell vt] || ![dict exists $gate_shapes $cell]} {
                error "boundary gate $name ([[$inst getMaster] getName]) takes one signal twice and has no rule to rebuild it"
            }
            lassign [dict get $gate_shapes $cell] family pin_groups
            set groups [lmap pins $pin_groups {lmap pin $pins {[$inst findITerm $pin] getNet}}]
            set output [[$inst findITerm Y] getNet]
            set location [$inst getLocation]
            set placed [$inst isPlaced]
            odb::dbInst_destroy $inst
            set ::built_gates {}
            if {$kind eq "net"} {
                build_gate $name $vt $family $groups $output
            } else {
                build_two_level $name $vt $family $groups $output
            }
            if {$placed} {
                foreach built $::built_gates {
                    $built setLocation {*}$location
                    $built setPlacementStatus PLACED
                }
            }
            incr rebuilt
        }
    }
    set left [shared_boundary_gates]
    if {[llength $left]} {
        error "[llength $left] gates on port paths still take one signal twice after three rounds"
    }
    return $rebuilt
}
