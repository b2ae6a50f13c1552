# Marks for the pictures of revision 2's change: the changed nets' wires and
# the cells whose pins the change connects (the used spares, the revision
# cells) as M7 obstructions, in a scratch DEF that the viewer draws over the
# placed cells (picture_draw.tcl)

source flow/common/read_lefs.tcl
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer M7]

# changed nets, widened so that they show at the picture's scale
set widen [expr {int($::env(PICTURE_WIDEN) * $dbu)}]
set report [open $::env(ECO_REPORT)]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set drawn 0
set marked {}
foreach line [split [read $report] \n] {
    lassign [split $line \t] kind name
    if {$kind eq "pin" && $name ni $marked} { lappend marked $name }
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
set margin [expr {int($::env(PICTURE_MARGIN) * $dbu)}]
foreach name $marked {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "cell $name of the change's report is not in the layout" }
    set box [$inst getBBox]
    odb::dbObstruction_create $block $layer [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}
puts "Picture: $drawn wire shapes of the changed nets, [llength $marked] cells marked"

write_def $::env(PICTURE_MARKED)
