source flow/setup.tcl
read_kit_lef
read_def $::env(PICTURE_DEF)

# cells and macros, with the supply grid hidden
set die [[ord::get_db_block] getDieArea]
save_image -resolution [expr {[$die dx] / 1000.0 / 640}] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
