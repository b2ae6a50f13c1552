# Stop repair before the tree, and detailed placement

source flow/common/read_libraries.tcl
source flow/common/save.tcl
source flow/common/report_cells.tcl
source flow/stop/setup.tcl

read_db $::env(STAGE_DIR)/place_global.odb
read_sdc $::env(LAYOUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
source flow/common/vt.tcl
restrict_slvt
set_routing_layers -signal $signal_layers -clock $clock_layers

# A buffer at every port, then trees for scan_en, rst_n and other wide nets, and slew and load repair
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design

detailed_placement
check_placement
global_connect

save_stage place_detail
write_verilog -remove_cells [list $tap_cell] $::env(STAGE_DIR)/place_detail.v

estimate_parasitics -placement
report_design_area
report_cells placed
report_worst_slack -max
report_worst_slack -min
report_tns
