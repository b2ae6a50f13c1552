# Timing of one mode of a saved stage at the slow and fast corners, clocks propagated

source flow/stop/report_stage.tcl
source flow/stop/corners.tcl

read_db $::env(STAGE_DIR)/$::env(STAGE).odb
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {$::env(STAGE) in {final eco}} {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

puts "Mode $::env(MODE), stage $::env(STAGE)"
report_stage "$::env(STAGE) $::env(MODE)"

# register clock arrivals at each corner, midway between early and late, macros and gates aside
dict for {corner pins} [::clock_arrival::sinks clk] {
    set times [dict values $pins]
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    puts [format "Clock clk %s: %d registers from %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" $corner \
        [llength $times] $earliest $latest [mean_clock_arrival clk $corner] [expr {$latest - $earliest}]]
}

report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
