# Picture of revision 2's change from the marked DEF, other wires hidden

source flow/common/read_lefs.tcl
read_def $::env(PICTURE_MARKED)
save_image -resolution $::env(PICTURE_RESOLUTION) -area $::env(PICTURE_AREA) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::env(PICTURE)
