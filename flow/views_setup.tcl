source flow/setup.tcl
set views $::env(VIEWS_OUT)

# one corner's kit Liberty, with the typical SRAM views
proc read_corner_liberty {corner} {
    global platform kit_description
    foreach vt {LVT RVT SLVT} {
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                       SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
            read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
        }
    }
    foreach macro [macro_masters $kit_description] {
        read_liberty $platform/lib/NLDM/$macro.lib
    }
}

# ideal clock until a tree drives the registers
proc clock_tree_built {} {
    foreach iterm [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] {
        if {[regexp {^SDF} [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}
