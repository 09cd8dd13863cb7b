# rcs layout picture

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SLVT_LEF)
read_lef $::env(MACRO_LEF)
read_def $::env(PICTURE_DEF)

# Size the picture by its width in pixels, where one is given, else at 0.05 um a pixel. The pins
# are drawn outside the die, so the die gets nine tenths of the width.
set resolution 0.05
if {[info exists ::env(PICTURE_WIDTH)]} {
    set die [[ord::get_db_block] getDieArea]
    set width [expr {double([$die dx]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
    set resolution [expr {$width / (0.9 * $::env(PICTURE_WIDTH))}]
}

# hide supply straps and tracks, which cover the cells
save_image -resolution $resolution \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Tracks/Pref false} \
    -display_option {Tracks/Non\ Pref false} \
    $::env(PICTURE_PNG)
