# Layout picture from a DEF, drawn by OpenROAD's viewer without the supply grid

source flow/common/read_lefs.tcl
read_def $::env(PICTURE_DEF)
save_image -resolution $::env(PICTURE_RESOLUTION) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Layers/M1 false} -display_option {Layers/M2 false} $::env(PICTURE)
