# Revision 2, last step: the spliced DEF as the revision's final row database

source flow/common/read_lefs.tcl
source flow/row/setup.tcl
read_def $::env(STAGE_DIR)/eco.def
write_db $::env(STAGE_DIR)/eco.odb
write_verilog -remove_cells [list $tap_cell] $::env(STAGE_DIR)/eco.v

# Wires of the changed nets, layer by layer
set block [ord::get_db_block]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set layers {}
set report [open $::env(ECO_REPORT)]
foreach line [split [read $report] \n] {
    lassign [split $line \t] kind name
    if {$kind ne "net"} continue
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} continue
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            dict incr layers [$via getName]
        } else {
            dict incr layers [[$shape getTechLayer] getName]
        }
    }
}
close $report
puts "Revision 2 wires: $layers"
