source flow/views_setup.tcl

# The SPEF writer takes its units from the libraries, and writes capacitance 1e9 times too large
# when none is loaded.
read_corner_liberty SS
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]

# netlist without fill and decap
set spacers {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] eq "CORE_SPACER"} { lappend spacers [$master getName] }
    }
}
write_verilog -remove_cells $spacers $views/$design.v

# extracted parasitics, or estimates before routing
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $views/$design.spef
} else {
    puts "views: $::env(VIEWS_DB) is not routed, so the SPEF holds the placement's estimates"
    set ::clock_tree_built [clock_tree_built]
    read_sdc constraints/func.sdc
    source $platform/setRC.tcl
    estimate_parasitics -placement -spef_file $views/$design.spef
}

# The notch blockages keep the block's own cells and wires out of the notch. They are removed
# before the abstract is written, so that the top sees the notch free on every layer.
set die [$block getDieArea]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        odb::dbObstruction_destroy $obstruction
    }
}
write_abstract_lef $views/$design.lef
