# Stop global placement, then scan chains stitched by location

source flow/common/read_libraries.tcl
source flow/common/save.tcl
source flow/stop/setup.tcl

read_db $::env(STAGE_DIR)/floorplan.odb
read_sdc $::env(LAYOUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
source flow/common/vt.tcl
restrict_slvt
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density -random_seed $place_seed

source flow/stop/scan_stitch.tcl
source flow/stop/spares.tcl

save_stage place_global
