# Stop fill, supply connections and the final database, then its timing on extracted wires

source flow/common/save.tcl
source flow/common/report_cells.tcl
source flow/stop/report_stage.tcl
source flow/stop/setup.tcl
source flow/stop/corners.tcl

read_db $::env(STAGE_DIR)/route_detail.odb
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# fill and supply
# Each flavour needs fill of its own implant.
set fillers {}
foreach flavour {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend fillers ${cell}_ASAP7_75t_$flavour }
}
filler_placement $fillers
check_placement
global_connect
save_stage final
write_verilog -remove_cells [list $tap_cell] $::env(STAGE_DIR)/final.v

# timing on extracted wires, after the databases, since extraction drops the router's patches
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_design_area
report_cells final
report_clock_latency
report_clock_skew
report_clock_skew -hold
report_stage final
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1
