source flow/setup.tcl
read_kit_lef
read_def $::env(PICTURE_DEF)

# cells and macros, with the supply grid hidden
set die [[ord::get_db_block] getDieArea]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 640}]
save_image -resolution [expr {[$die dx] / 1000.0 / $width}] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
