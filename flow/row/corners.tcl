# Slow and fast corners for repair, or the one corner named by CORNERS, each with the stop's view of its own corner

set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
    set code [dict get {slow _SS_ fast _FF_ typical _TT_} $corner]
    foreach file $::env(CELL_LIBS) {
        read_liberty -corner $corner [string map [list _SS_ $code] $file]
    }
    foreach file $::env(MACRO_LIBS) {
        read_liberty -corner $corner [string map [list ring_stop_slow.lib ring_stop_$corner.lib] $file]
    }
}
