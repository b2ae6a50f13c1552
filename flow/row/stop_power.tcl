# Power of one stop's logic at the typical corner, from the stop's placed
# netlist, for the row's IR estimate. The macros are left out here: the IR
# estimate takes their energy from the kit's Liberty.

source flow/common/read_lefs.tcl
foreach file [concat $::env(POWER_LIBS) $::env(MACRO_LIBS)] { read_liberty $file }
read_verilog $::env(STOP_NETLIST)
link_design ring_stop

# Every cell must have a view, or its power would silently count as nothing.
set unmodelled {}
foreach inst [get_cells *] {
    if {[get_lib_cells -quiet -of_objects $inst] eq ""} { lappend unmodelled [get_full_name $inst] }
}
if {[llength $unmodelled]} { error "[llength $unmodelled] cells have no Liberty view, such as [lindex $unmodelled 0]" }
create_clock -name clk -period 943 [get_ports clk]
source $::env(PLATFORM_DIR)/setRC.tcl

# Workloads
# Full traffic: flit bits are random, so lane inputs switch half the cycles.
# MBIST: lanes and tile ports are still, and the clock tree and MBIST path work.
proc logic_mw {} {
    with_output_to_variable text { report_power }
    set total 0.0
    foreach line [split $text \n] {
        if {[regexp {^(Sequential|Combinational|Clock)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group value]} {
            set total [expr {$total + $value}]
        }
    }
    expr {1000.0 * $total}
}

set_power_activity -input -activity 0.5 -duty 0.5
set traffic [logic_mw]
set_power_activity -input -activity 0.0 -duty 0.5
set_power_activity -input_ports [get_ports mbist_*] -activity 0.5 -duty 0.5
set mbist [logic_mw]
report_power

set file [open $::env(STAGE_DIR)/stop_power.tcl w]
puts $file "set stop_logic_mw {traffic [format %.2f $traffic] mbist [format %.2f $mbist]}"
close $file
puts [format "Stop power: logic %.2f mW in traffic, %.2f mW in MBIST, typical corner, estimated activity" $traffic $mbist]
