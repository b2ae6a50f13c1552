# Revision 2, second step, in a scratch session from the DEF: every net that
# the change does not name becomes special, its wires special shapes, so that
# the router sees them as fixed metal and routes the changed nets alone.
# Only those nets' wiring leaves this session (splice_def.py).

source flow/common/read_lefs.tcl
source flow/rev2/change.tcl
read_def $::env(STAGE_DIR)/edit.def
set block [ord::get_db_block]

set changed {}
set report [open $::env(ECO_REPORT)]
foreach line [split [read $report] \n] {
    if {[lindex [split $line \t] 0] eq "net"} { dict set changed [lindex [split $line \t] 1] 1 }
}
close $report
if {[dict size $changed] == 0} { error "$::env(ECO_REPORT) names no net" }

# Held nets
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
set boxes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set via_box [$via getBBox]
            set x [expr {[$shape xMin] - [$via_box xMin]}]
            set y [expr {[$shape yMin] - [$via_box yMin]}]
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr boxes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "Revision 2 route: $held nets held as [format %d $boxes] special shapes, [dict size $changed] nets to route"

# The changed nets
set_routing_layers -signal M2-$eco_top_layer
global_route -verbose
detailed_route -bottom_routing_layer $eco_bottom_layer -top_routing_layer $eco_top_layer \
    -output_drc $::env(STAGE_DIR)/route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "Revision 2 route: $violations violations left"
if {$violations > 0} { error "the changed nets leave $violations routing violations" }
write_def $::env(STAGE_DIR)/route.def
