# a sign-off run's layout and one corner's parasitics, with the mode func's constraints and propagated
# clocks; NAME starts the error on a run folder without that corner's parasitics
proc load_signoff_run {run corner name} {
    read_kit_lef
    read_corner_liberty $corner
    read_def $run/layout/final.def
    set spef $run/parasitics/$corner.spef
    if {![file exists $spef]} {
        error "$name: no $spef"
    }
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc
    set_propagated_clock [all_clocks]
}
