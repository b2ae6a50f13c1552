# Marks for the picture of revision 2's change: the changed nets' wires and
# the used spare group as M7 obstructions, in a scratch DEF that the viewer
# draws over the placed cells (picture_draw.tcl)

source flow/common/read_lefs.tcl
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer M7]

# changed nets, widened so that they show at the picture's scale
set widen [expr {int(0.08 * $dbu)}]
set report [open $::env(ECO_REPORT)]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set drawn 0
foreach line [split [read $report] \n] {
    lassign [split $line \t] kind name
    if {$kind ne "net"} continue
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} continue
    $shapes begin $wire
    while {[$shapes next $shape]} {
        odb::dbObstruction_create $block $layer [expr {[$shape xMin] - $widen}] [expr {[$shape yMin] - $widen}] \
            [expr {[$shape xMax] + $widen}] [expr {[$shape yMax] + $widen}]
        incr drawn
    }
}
close $report

# used spares and the revision cells
set margin [expr {int(0.1 * $dbu)}]
foreach inst [$block getInsts] {
    if {![string match $::env(PICTURE_MARK) [$inst getName]]} continue
    set box [$inst getBBox]
    odb::dbObstruction_create $block $layer [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}
puts "Picture: $drawn wire shapes of the changed nets"

write_def $::env(PICTURE_MARKED)
