# Placed timing of one mode at the slow corner, with ideal clocks

source flow/common/read_libraries.tcl
read_db $::env(STAGE_DIR)/place_detail.odb
read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

puts "Mode $::env(MODE)"
check_setup -verbose
report_worst_slack -max
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
