# Row global placement of the top logic around the fixed stops, then scan chains
# stitched by location

source flow/common/read_libraries.tcl
source flow/common/save.tcl
source flow/row/setup.tcl

read_db $::env(STAGE_DIR)/pdn.odb
read_sdc $::env(LAYOUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density -random_seed $place_seed

source flow/row/revision.tcl
source flow/row/scan_stitch.tcl
source flow/row/spares.tcl

save_stage place_global
