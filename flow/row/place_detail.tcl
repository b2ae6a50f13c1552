# Row repair before the tree, and detailed placement

source flow/common/read_libraries.tcl
source flow/common/save.tcl
source flow/row/setup.tcl

read_db $::env(STAGE_DIR)/place_global.odb
read_sdc $::env(LAYOUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# port buffers
# Each tile port's buffer stands in the margin rows above the stops, under its
# pin. The scan controls are under case analysis, which buffer_ports passes over.
buffer_ports -inputs -outputs
set buffer_cell [lindex [get_lib_cells */BUFx4_ASAP7_75t_L] 0]
foreach port {scan_en scan_mode} {
    insert_buffer -buffer_cell $buffer_cell -net [get_nets $port] -buffer_name ${port}_port
}

# trees for scan_en, the resets and other wide nets, then slew and load
estimate_parasitics -placement
repair_design -case_ports

# The configuration and MBIST nets run from the strip's centre to all eight
# stops, about 300 um each way, so they are buffered for timing already here.
repair_timing -setup

detailed_placement
check_placement
global_connect

save_stage place_detail
write_verilog -remove_cells [list $tap_cell] $::env(STAGE_DIR)/place_detail.v

# top-logic census, and how full the strip and the columns are
set strip_top [[[$block findInst u_stop_0] getBBox] yMin]
set counts {cells 0 taps 0}
set used {strip 0.0 columns 0.0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master getName] eq $tap_cell} { dict incr counts taps } else { dict incr counts cells }
    set region [expr {[[$inst getBBox] yMin] < $strip_top ? "strip" : "columns"}]
    dict set used $region [expr {[dict get $used $region] + $area}]
}
set rows {strip 0.0 columns 0.0}
foreach row [$block getRows] {
    set box [$row getBBox]
    set region [expr {[$box yMin] < $strip_top ? "strip" : "columns"}]
    dict set rows $region [expr {[dict get $rows $region] + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}
puts [format "Placed: %d cells of top logic and %d taps" [dict get $counts cells] [dict get $counts taps]]
foreach region {strip columns} {
    puts [format "Placed: %s %.0f of %.0f um2 of rows, %.1f%% with taps" $region \
        [dict get $used $region] [dict get $rows $region] [expr {100.0 * [dict get $used $region] / [dict get $rows $region]}]]
}

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
