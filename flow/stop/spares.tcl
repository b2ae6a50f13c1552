# Stop spares: a grid of groups over every band, three columns by six rows

source flow/common/spares.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# The columns stand in the middle of the west side, of the macro channel and
# of the east side, so that they pass between the macros from the south band
# to the north one.
set macro_left {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macro_left [expr {[[$inst getBBox] xMin] / double($dbu)}] }
}
set west_edge [expr {[tcl::mathfunc::min {*}$macro_left] - $macro_halo_x}]
set west [expr {($core_left + $west_edge) / 2.0}]
set centre [expr {($core_left + $core_right) / 2.0}]
set columns [list $west $centre [expr {$core_left + $core_right - $west}]]

set pitch [expr {$core_height / $spare_rows}]
set points {}
for {set row 0} {$row < $spare_rows} {incr row} {
    set y [expr {$core_bottom + ($row + 0.5) * $pitch}]
    foreach x $columns { lappend points [list $x $y] }
}
insert_spares $points $::env(STAGE_DIR)/spares.txt
