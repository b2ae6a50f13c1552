# Hand-off views of the routed stop for the row: abstract LEF, and the Liberty of the one corner loaded

source flow/stop/setup.tcl
source flow/stop/corners.tcl
if {[llength $corners] != 1} { error "views are written one corner a session, not for: $corners" }
set corner [lindex $corners 0]
set views $::env(VIEWS_DIR)
file mkdir $views

read_db $::env(STAGE_DIR)/eco.odb

# write_timing_model counts an input's driving cell into every arc it writes, so
# the constraints are read with their set_driving_cell left out. The row drives
# these pins with its own cells.
rename set_driving_cell layout_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
rename set_driving_cell {}
rename layout_set_driving_cell set_driving_cell

source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end

write_timing_model -corner $corner -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib

# The stop's insertion delay behind its clock pin at this corner: the mean
# arrival at its registers, with the pin at 0 since no driving cell is set.
# The row matches its taps to it (flow/row/clock.tcl).
set insertion [mean_clock_arrival clk]
if {![string is double -strict $insertion] || $insertion <= 0} { error "no clock insertion at $corner: $insertion" }
set channel [open $views/${top}_insertion_$corner.txt w]
puts $channel [format %.1f $insertion]
close $channel
puts [format "Views: insertion behind the clock pin at %s %.1f ps" $corner $insertion]
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$top.lef
}
