# Stop routing: global route and detailed route on the signal layers

source flow/common/save.tcl
source flow/common/report_cells.tcl
source flow/stop/report_stage.tcl
source flow/stop/setup.tcl
source flow/stop/corners.tcl

read_db $::env(STAGE_DIR)/cts.odb
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE)
source flow/common/vt.tcl
restrict_slvt
set_routing_layers -signal $signal_layers -clock $clock_layers

set reports $::env(STAGE_DIR)/reports
file mkdir $reports
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# global route
global_route -verbose -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_stage global

# input ports
# Hold from registers is set aside for this one repair, so that only paths
# from the inputs are padded to the port margin.
set_false_path -hold -from [all_registers]
global_route -start_incremental
repair_timing -hold -hold_margin $port_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_ports.rpt
check_placement
unset_path_exceptions -hold -from [all_registers]
save_stage route_global
estimate_parasitics -global_routing
report_stage ports

# Detailed routing is only worth its time on a layout within 3% of the clock.
set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set period [get_property [get_clocks clk] period]
if {$worst_setup < -0.03 * $period} { error "setup misses by [format %.1f $worst_setup] ps at global route: mend the paths first" }

# congestion map: each gcell's usage over its capacity, summed over the signal layers, in percent
lassign [split $signal_layers -] low high
set layers {}
for {set level [[$tech findLayer $low] getRoutingLevel]} {$level <= [[$tech findLayer $high] getRoutingLevel]} {incr level} {
    lappend layers [$tech findRoutingLayer $level]
}
set grid [$block getGCellGrid]
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
set map [open $reports/congestion_map.txt w]
puts $map "gcells $columns $rows layers [lmap layer $layers { $layer getName }]"
for {set y 0} {$y < $rows} {incr y} {
    set line {}
    for {set x 0} {$x < $columns} {incr x} {
        set capacity 0
        set usage 0
        foreach layer $layers {
            set capacity [expr {$capacity + [$grid getCapacity $layer $x $y]}]
            set usage [expr {$usage + [$grid getUsage $layer $x $y]}]
        }
        lappend line [expr {$capacity > 0 ? round(100.0 * $usage / $capacity) : 0}]
    }
    puts $map $line
}
close $map

# detailed route
detailed_route -top_routing_layer $high -output_drc $reports/route_drc.rpt -verbose 1

puts "Router: [detailed_route_num_drvs] violations left"

set antenna_faults [check_antennas -report_file $reports/antenna.rpt]
puts "Antenna: $antenna_faults nets break the rules"
save_stage route_detail
