# Row settings, by stage (um)

set top ring_row

# floorplan
# West column, eight stops with channels between them, east column, and the
# south strip below the stops. The row is 600 um wide, twelve bump pitches, so
# that abutted rows stand on one bump grid. The stop's own abstract gives its
# outline, the stops and channels are centred on the placement grid, and the
# two columns take the rest.
set stop_cell ring_stop
set stop_count 8
set row_width 600.0
set channel_width 6.0
set strip_height 16.0
# The bump grid needs the row at least 166.0 um tall for seven pad rows (six
# pitches of 25 um and a 16 um pad). The stop of 142.02 um leaves the strip
# and stops 159.3 um, so the north band above the stops takes 7.02 um, which
# makes the row 166.32 um tall.
set north_margin 7.02
set site asap7sc7p5t
# The strip's top rail would lie on the stop's edge, so the row under each stop
# is cut.
set stop_halo_x 0.54
set stop_halo_y 0.27

# clock trunk: a buffer site at each branch point and under each stop's clk pin
set trunk_site_width 4.32
set trunk_site_height 2.16

# pins: ring lanes on M4 at the stop's lane heights, tile on M5 over the
# stop's tile pins, the rest on M5 along the south edge
set lane_layer M4
set north_layer M5
set south_layer M5
set south_pitch 0.480

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# power grid
# Rails and the strip's M5 and M6 straps follow the stop's own grid. M7 runs
# over everything and lands on the stops' M6 pins. M8 and M9 form the mesh
# under the bumps at a seventh of the bump pitch, with VDD straps centred on
# the VDD bumps and VSS straps half a pitch away, so that three straps of its
# own net run under every pad.
set rail_pitch 0.54
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m5_strap_offset 0.300
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.4
# The M6 pairs sit 1.08 um higher than the stop's, so that none crosses the
# strip's top edge, where a pair cut at a stop's corner left spacing faults
# against the stop's abstract; above the strip they line up with the stop's
# own M6 straps (17.28 + 0.513 = 1.593 + 3 x 5.4).
set m6_strap_offset 1.593
set m7_strap_width 0.544
set m7_strap_pitch 4.32
set m7_strap_offset 1.0
set mesh_width 1.6
set mesh_pitch [expr {50.0 / 7}]
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# bumps
# VDD and VSS bumps each stand on a 50 um grid, the VSS grid 25 um off the VDD
# grid in both directions. Across, the VDD columns stand 12.5 um inside the
# west edge and the VSS columns 12.5 um inside the east edge, so each pad lies
# inside the row and the grid runs on unbroken across an abutment. Up, the
# row is 166.32 um tall: bump rows at 8.16 um and every 25 um above it leave
# 0.16 um between the outer pads and the row's edges, and the grid's next
# rows (at -16.84 and 183.16 um) fall wholly outside the row.
set bump_pitch 50.0
set bump_offset {VDD {12.5 8.16} VSS {37.5 33.16}}
set pad_size 16.0
set feed_step 2.0

# hold
# Hold is repaired to the SDC's 8 ps uncertainty and this margin, which covers
# the step from the global routes' estimate to sign-off's extracted wires.
# Release 1.2 padded every end by 10 ps here, which took 5,209 hold buffers.
set hold_margin 3

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# placement
set place_density 0.45
set place_seed 1

# IR estimate
# Each stop's six macros draw the kit Liberty's 1.345 pJ on every edge of rclk
# and wclk, taken at one read and one write a cycle (5.7 mW a macro at 943 ps).
set macro_edge_pj 1.345
set macros_per_stop 6
set clk_period_ps 943.0
set supply_volts 0.7
# M8 and M9 resistance per micron, from the kit's extraction rules
set ir_layer_rc {M8 8.4e-3 M9 8.9e-3}

# spares
# The same group as the stop's. Lines at a 50 um pitch run along the strip,
# above its unit regions and below the clock trunk sites, and along the two
# lowest margin rows, under the tile port buffers. Each end column holds four
# groups. Every top cell is then within about 36 um of each kind.
set spare_prefix spare_
set spare_cells {
    nand NAND2x1_ASAP7_75t_R nor NOR2x1_ASAP7_75t_R inv_a INVx1_ASAP7_75t_R inv_b INVx1_ASAP7_75t_R
    aoi AOI22x1_ASAP7_75t_R oai OAI22x1_ASAP7_75t_R xor XOR2x2_ASAP7_75t_R buf BUFx2_ASAP7_75t_R
    flop DFFHQNx1_ASAP7_75t_R
}
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_high_inputs {^(nand|aoi)$}
set spare_pitch 50.0
set spare_strip_y 11.34
set spare_column_groups 4

# scan
# Each chain runs from scan_in through the west column, the eight stops, the
# east column, the strip's pclk and tck flops and the strip's clk flops to
# scan_out. The stop's segments are counted from its own chain order.
set scan_chains 16
set lockup_cell DLLx1_ASAP7_75t_R
set stop_chain_order signoff/stop.scan_chains.txt

# clock tree
# The trunk's buffers drive up to 160 um of wire each. The top's clk flops hang
# from a tap beside each leaf, delayed until their mean arrival matches the
# stop's own insertion delay behind its clock pin, so that top and stop
# registers are clocked together. The insertion is the routed stop's, which its
# views' sessions write beside the views (release 1.4's stop: 157.3 ps at the
# slow corner and 95.8 ps at the fast one), so the taps follow the stop's tree.
set trunk_root_cell BUFx24_ASAP7_75t_L
set trunk_cell BUFx16f_ASAP7_75t_L
set tap_cell_clock BUFx12f_ASAP7_75t_L
set delay_cell BUFx2_ASAP7_75t_R
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set stop_insertion {}
foreach corner {slow fast} {
    set file build/stop/views/ring_stop_insertion_$corner.txt
    if {[file readable $file]} { dict set stop_insertion $corner [string trim [read [set channel [open $file]]]][close $channel] }
}
set tap_tolerance 8.0

# The tile ports' buffers, one under each tile pin. They stay plain buffers of
# the size that placement gave them: hold on the tile inputs is repaired inside
# the stops, so no repair resizes them or puts a hold cell in their place.
proc tile_port_buffers {} {
    port_buffers tile_*
}

# The ring ports' buffers, kept alike. Hold repair otherwise resized a ring
# input's buffer to a hold cell (HB3xp67 at 505 of the 660 inputs), whose
# setup then grew with the slew that an abutting row's output drives, and a
# receiving row needed 342 ps of its 336 ps ring budget at 1.2 GHz.
proc ring_port_buffers {} {
    port_buffers ring_*
}

proc port_buffers {pattern} {
    set found {}
    foreach net [get_nets -of_objects [get_ports $pattern]] {
        foreach pin [get_pins -quiet -of_objects $net] { lappend found [get_cells -of_objects $pin] }
    }
    return [lsort -unique $found]
}
