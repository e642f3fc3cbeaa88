source flow/views_setup.tcl
set corner $::env(VIEWS_CORNER)
read_corner_liberty $corner
read_db $::env(VIEWS_DB)

set ::clock_tree_built [clock_tree_built]
read_sdc $::env(VIEWS_SDC)
read_spef $views/$design.spef

write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
