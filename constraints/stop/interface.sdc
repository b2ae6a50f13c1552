# Stop ports, by interface (ps, fF)

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
# clk is driven by the row's clock trunk, whose last buffer (BUFx16f) stands
# under the pin. A BUFx4 there would add about 10 ps to the insertion, all of
# it in the 59 um of wire from the pin to the tree's root, so the pin gets the
# strongest driver that sign-off admits at a port (drive 8).
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports clk]
set_load 10 [all_outputs]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The macro has a typical view only, so it gets twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Budgets. A lane between two stops runs from an output flop across the 6 um
# channel into the next stop's input flop, and so does a lane between a stop and
# the row-end retiming registers. Each stop gets half of that path: every ring
# port has (period + wire + skew) / 2 outside, with 5 ps of channel wire and 30 ps
# of skew between partitions, so the two halves inside add up to the period less
# wire and skew. That is (943 + 35) / 2 = 489 ps in func and mbist at 1.06 GHz,
# (833 + 35) / 2 = 434 ps at 1.2 GHz, and (10000 + 35) / 2 = 5018 ps in scan.
# A scan lane leaves through a lockup latch that opens on the falling edge, so its
# two halves share half a period: (471.5 + 35) / 2 = 253 ps at 1.06 GHz,
# (416.5 + 35) / 2 = 226 ps at 1.2 GHz, and 2518 ps in scan.
# Tile ports come from the row's north edge through the row's port buffer, a
# plain buffer, and a few microns of the north band's wire. Their budget is the
# row's, plus that buffer (up to 20 ps), the wire (5 ps) and the offset of the
# row's mean register arrival from the stop's (up to 10 ps, the taps' match):
# 470 + 35 = 505 ps at 1.06 GHz, 415 + 35 = 450 ps at 1.2 GHz, and 4000 + 35 in
# scan. Hold on the tile inputs is repaired here, inside the stop, so that the
# row's port buffers stay plain buffers.
# The south strip drives cfg_, mbist_, rst_n and the scan controls from its
# registers: about 60 ps clock to output, up to 40 um of strip wire with a buffer,
# and the skew fit in 200 ps. Its counters and status registers take the events
# and fail flags with 450 ps outside, for a 32-bit increment and its setup.
set channel_wire 5
set partition_skew 30
set ring_budget [expr {($clk_period + $channel_wire + $partition_skew) / 2.0}]
set scan_budget [expr {($clk_period / 2.0 + $channel_wire + $partition_skew) / 2.0}]
set tile_port_buffer 20
set tile_band_wire 5
set tile_clock_offset 10
set tile_budget [expr {$tile_row_budget + $tile_port_buffer + $tile_band_wire + $tile_clock_offset}]
set strip_input_budget 200
set strip_output_budget 450
# Every output holds 30 ps after the edge, which covers the partition skew for
# the input flop on the other side.
set output_hold 30

# ring lanes, west edge
set ring_inputs [get_ports {west_local_valid west_local_flit* west_express_valid* west_express_flit*}]
set ring_outputs [get_ports {west_local_credit* west_local_ready west_express_credit* west_express_ready*}]

# ring lanes, east edge
lappend ring_inputs {*}[get_ports {east_local_credit* east_local_ready east_express_credit* east_express_ready*}]
lappend ring_outputs {*}[get_ports {east_local_valid east_local_flit* east_express_valid* east_express_flit*}]

set_input_delay {*}$outside -max $ring_budget $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs
set_output_delay {*}$outside -max $ring_budget $ring_outputs
set_output_delay {*}$outside -min -$output_hold $ring_outputs

# scan lanes, launched by the previous stop's lockup latch on the falling edge
set_input_delay {*}$outside -clock_fall -max $scan_budget [get_ports west_scan_in*]
set_input_delay {*}$outside -clock_fall -min 0 [get_ports west_scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports east_scan_out*]
set_output_delay {*}$outside -min -$output_hold [get_ports east_scan_out*]

# tile, north edge
set tile_inputs [get_ports {tile_inject_valid tile_inject_flit* tile_eject_credit* tile_eject_ready}]
set tile_outputs [get_ports {tile_inject_credit* tile_inject_ready tile_inject_limit* tile_eject_valid tile_eject_flit*}]
set_input_delay {*}$outside -max $tile_budget $tile_inputs
# The tile inputs may change as early as the offset before the stop's mean
# arrival, which the stop's own hold repair covers.
set_input_delay {*}$outside -min [expr {-$tile_clock_offset}] $tile_inputs
set_output_delay {*}$outside -max $tile_budget $tile_outputs
set_output_delay {*}$outside -min -$output_hold $tile_outputs

# south strip
set strip_inputs [get_ports {cfg_* mbist_active mbist_clear mbist_read mbist_write mbist_address* mbist_background* mbist_invert rst_n scan_en scan_mode}]
set strip_outputs [get_ports {mbist_fail* event_*}]
set_input_delay {*}$outside -max $strip_input_budget $strip_inputs
set_input_delay {*}$outside -min 0 $strip_inputs
set_output_delay {*}$outside -max $strip_output_budget $strip_outputs
set_output_delay {*}$outside -min -$output_hold $strip_outputs
