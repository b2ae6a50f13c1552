# Row ports, by interface (ps, fF)

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# ring lanes and credits, west and east edges (clk)
set outside [at_mean_arrival clk]
set ring_inputs [get_ports {ring_west_local_valid ring_west_local_flit* ring_west_express_valid* ring_west_express_flit*
    ring_east_local_credit* ring_east_local_ready ring_east_express_credit* ring_east_express_ready*}]
set ring_outputs [get_ports {ring_east_local_valid ring_east_local_flit* ring_east_express_valid* ring_east_express_flit*
    ring_west_local_credit* ring_west_local_ready ring_west_express_credit* ring_west_express_ready*}]
set_input_delay {*}$outside -max $ring_budget $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs
set_output_delay {*}$outside -max $ring_budget $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs

# tile injection and ejection, north edge (clk)
set tile_inputs [get_ports {tile_inject_valid* tile_inject_flit* tile_eject_credit* tile_eject_ready*}]
set tile_outputs [get_ports {tile_inject_credit* tile_inject_ready* tile_inject_limit* tile_eject_valid* tile_eject_flit*}]
set_input_delay {*}$outside -max $tile_budget $tile_inputs
set_input_delay {*}$outside -min 0 $tile_inputs
set_output_delay {*}$outside -max $tile_budget $tile_outputs
set_output_delay {*}$outside -min 0 $tile_outputs

# scan, south edge (clk)
set scan_inputs [get_ports {scan_in* scan_en scan_mode}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# APB, south edge (pclk)
set outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$outside -max $apb_budget $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max $apb_budget $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs

# TAP, south edge (tck)
# tap_tdo leaves a falling-edge register and is sampled outside on the rising edge.
set outside [at_mean_arrival tck]
set_input_delay {*}$outside -max $tap_budget [get_ports {tap_tms tap_tdi}]
set_input_delay {*}$outside -min 0 [get_ports {tap_tms tap_tdi}]
set_output_delay {*}$outside -max $tap_budget [get_ports tap_tdo]
set_output_delay {*}$outside -min 0 [get_ports tap_tdo]

# resets
# The three resets are asynchronous: each asserts at once and releases through
# a synchronizer of its own domain. Their paths are bounded (one clk period in
# the functional modes; in scan modes, where the synchronizers are bypassed and
# the tester drives every reset directly, 40% of the 10 ns period like the
# other ports) and have no hold check, since no clock launches them.
set resets [get_ports {rst_n apb_presetn tap_trst_n}]
# Asynchronous inputs: bounded, no launching clock
set_max_delay $reset_bound -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
