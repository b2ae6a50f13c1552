# First static IR estimate of the placed row, fed at the bumps, at the larger
# of the two workloads: full traffic or MBIST on all 48 macros

source flow/common/read_lefs.tcl
source flow/row/setup.tcl
foreach file [concat $::env(POWER_LIBS) $::env(MACRO_LIBS)] { read_liberty $file }
read_db $::env(STAGE_DIR)/place_detail.odb
read_sdc $::env(LAYOUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
# The platform gives M8 and M9 no resistance, which the drop analysis needs.
foreach {layer resistance} $ir_layer_rc { set_layer_rc -layer $layer -resistance $resistance }
estimate_parasitics -placement
source $::env(STAGE_DIR)/stop_power.tcl

# Stop power: logic from the stop's placed netlist, macros from the kit's energy
set macro_mw [expr {$macro_edge_pj * 2 * 2 / $clk_period_ps * 1000.0}]
set stop_mw {}
foreach workload {traffic mbist} {
    dict set stop_mw $workload [expr {[dict get $stop_logic_mw $workload] + $macros_per_stop * $macro_mw}]
}

# Top logic at the traffic workload: random flit bits switch half the cycles.
set_power_activity -input -activity 0.5 -duty 0.5
with_output_to_variable text { report_power }
set top_mw 0.0
foreach line [split $text \n] {
    if {[regexp {^(Sequential|Combinational|Clock)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group value]} {
        set top_mw [expr {$top_mw + 1000.0 * $value}]
    }
}

set stops [get_cells u_stop_*]
set workload [expr {[dict get $stop_mw traffic] >= [dict get $stop_mw mbist] ? "traffic" : "mbist"}]
set row_mw [expr {[llength $stops] * [dict get $stop_mw $workload] + $top_mw}]
puts [format "IR: macro %.2f mW each; stop %.1f mW in traffic, %.1f mW in MBIST; top logic %.1f mW" \
    $macro_mw [dict get $stop_mw traffic] [dict get $stop_mw mbist] $top_mw]
puts [format "IR: workload %s, row %.0f mW at %.2f V" $workload $row_mw $supply_volts]
foreach stop $stops {
    set_pdnsim_inst_power -inst [get_full_name $stop] -power [expr {[dict get $stop_mw $workload] / 1000.0}]
}

# Drop on each rail, from the bump feed points
foreach net {VDD VSS} {
    set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply_volts : 0.0}]
    analyze_power_grid -net $net -vsrc $::env(STAGE_DIR)/bumps_$net.vsrc \
        -voltage_file $::env(STAGE_DIR)/reports/ir_$net.csv
    set worst 0.0
    set channel [open $::env(STAGE_DIR)/reports/ir_$net.csv]
    gets $channel
    while {[gets $channel line] >= 0} {
        set voltage [lindex [split $line ,] end]
        if {![string is double -strict $voltage]} continue
        set drop [expr {$net eq "VDD" ? $supply_volts - $voltage : $voltage}]
        if {$drop > $worst} { set worst $drop }
    }
    close $channel
    puts [format "IR: %s worst static drop %.2f mV, %.2f%% of %.2f V" $net [expr {1000 * $worst}] \
        [expr {100.0 * $worst / $supply_volts}] $supply_volts]
}
