# rcs layout picture

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(MACRO_LEF)
read_def $::env(PICTURE_DEF)

# hide supply straps and tracks, which cover the cells
save_image -resolution 0.05 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Tracks/Pref false} \
    -display_option {Tracks/Non\ Pref false} \
    $::env(PICTURE_PNG)
