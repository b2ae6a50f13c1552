# Clock arrivals of the final row on extracted wires, at the slow and fast corners

source flow/row/setup.tcl
source flow/row/corners.tcl
source flow/row/clock_report.tcl

read_db $::env(STAGE_DIR)/eco.odb
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

trace_taps
puts "Clock final: [dict size $tap_of] registers traced to their taps"
report_clock_arrivals final
report_clock_skew
report_clock_skew -hold
report_clock_latency
