source flow/views_setup.tcl
set mode $::env(VIEWS_MODE)
read_corner_liberty SS
read_db $::env(VIEWS_DB)

set ::clock_tree_built [clock_tree_built]
read_sdc constraints/$mode.sdc
write_sdc $views/${design}_$mode.sdc
