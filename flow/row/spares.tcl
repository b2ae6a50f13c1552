# Row spares: lines of groups along the strip and the north margin, and a
# column of groups in each end column

source flow/common/spares.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set stop_box [[$block findInst u_stop_0] getBBox]
set stop_bottom [expr {[$stop_box yMin] / double($dbu)}]
set stop_top [expr {[$stop_box yMax] / double($dbu)}]
set west_column [expr {[$stop_box xMin] / double($dbu)}]
set east_column [expr {$die_width - [[[$block findInst u_stop_[expr {$stop_count - 1}]] getBBox] xMax] / double($dbu)}]

set points {}
set count [expr {round($row_width / $spare_pitch)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
for {set index 0} {$index < $count} {incr index} {
    set x [expr {($index + 0.5) * $spare_pitch}]
    lappend points [list $x $spare_strip_y]
    lappend points [list $x [expr {$stop_top + $stop_halo_y + $row_height}]]
}
set step [expr {($stop_top - $stop_bottom) / $spare_column_groups}]
for {set index 0} {$index < $spare_column_groups} {incr index} {
    set y [expr {$stop_bottom + ($index + 0.5) * $step}]
    lappend points [list [expr {$west_column / 2.0}] $y]
    lappend points [list [expr {$die_width - $east_column / 2.0}] $y]
}
insert_spares $points $::env(STAGE_DIR)/spares.txt
