# Slow and fast corners for repair, or the one corner named by CORNERS

set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
    foreach file [concat $::env([string toupper $corner]_CELL_LIBS) $::env(MACRO_LIBS)] {
        read_liberty -corner $corner $file
    }
}
