# Row routing: global route and detailed route on the signal layers

source flow/common/save.tcl
source flow/common/hold_cells.tcl
source flow/common/report_cells.tcl
source flow/stop/report_stage.tcl
source flow/row/setup.tcl
source flow/row/corners.tcl
source flow/row/port_buffers.tcl

read_db $::env(STAGE_DIR)/cts.odb
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers

set reports $::env(STAGE_DIR)/reports

# A tile port's net is a micron of wire from its pin to its buffer in the
# margin above the stops. Repair is kept off it, so that nothing else joins it,
# and off the ring ports' nets and buffers alike (setup.tcl).
set_dont_touch [get_nets -of_objects [get_ports tile_*]]
set_dont_touch [tile_port_buffers]
set_dont_touch [get_nets -of_objects [get_ports ring_*]]
set_dont_touch [ring_port_buffers]
file mkdir $reports

# global route
global_route -verbose -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_stage global

# Repair on the global routes. The reset and snapshot nets of the flit
# counters run from the strip's centre to all eight stops, and their buffer
# trees from placement fall short once the routes are known.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 20
repair_hold_with_hold_cells -hold_margin $hold_margin -hold_missed_only

# Setup once more after hold. On one build the slew buffers of a counter path
# to the east scan outputs left it 174 ps short, and the hold repair took back
# the setup fix because it cost hold slack.
repair_timing -setup -setup_margin 20
buffer_bare_ports [lindex [get_lib_cells */BUFx4_ASAP7_75t_L] 0]
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
check_placement
save_stage route_global
estimate_parasitics -global_routing
report_stage global_repaired

# Detailed routing is only worth its time on a layout within 3% of the clock.
set worst_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set period [get_property [get_clocks clk] period]
if {$worst_setup < -0.03 * $period} { error "setup misses by [format %.1f $worst_setup] ps at global route: mend the paths first" }

# detailed route
lassign [split $signal_layers -] low high
detailed_route -top_routing_layer $high -output_drc $reports/route_drc.rpt -verbose 1

puts "Router: [detailed_route_num_drvs] violations left"

set antenna_faults [check_antennas -report_file $reports/antenna.rpt]
puts "Antenna: $antenna_faults nets break the rules"
save_stage route_detail
