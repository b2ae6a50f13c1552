# Stop partition settings, by stage (um)

set top ring_stop

# floorplan
# The core holds the routed content at 46%. The row's width of 600 um, on the
# bump pitch, leaves 66.474 um a stop with its ring, so the core is 1,211 sites
# (65.394 um) wide. Release 1.2's stop routed 4,434 um2 of cells, taps and
# macros in 546 rows. With clock gates in place of the enable multiplexers the
# first gated build (147.42 um core) routed 4,241 um2, which at 46% takes
# 9,220 um2, so 522 rows (140.94 um). floorplan.tcl prints the scan netlist's
# figure again for the netlist at hand.
set core_width 65.394
set core_height 140.940
set core_margin 0.540
set site asap7sc7p5t
set target_utilization 0.46
set cell_area_growth 1.15

# macros: two columns of three, pin edges facing the channel, express at the bottom
set macro_cell fakeregfile_64x64
set macro_channel 16.0
set macro_gap 1.08
set macro_halo_x 2.0
set macro_halo_y 1.08
set macro_rows {express local inject}
set south_band 15.0

# pins: lanes and scan on M4 west and east, tile on M5 north, control on M5 south
set lane_layer M4
set lane_pitch 0.096
set north_layer M5
set north_pitch 0.192
set south_layer M5
set south_pitch 0.480
set scan_pitch 0.480
# lane slots by band, south to north; slot 0 and local face their own macros
set south_band_slots {1}
set north_band_slots {3 2}

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# power grid
set rail_pitch 0.54
set m5_strap_width 0.12
set m5_strap_spacing 0.072
# M5 pairs every 2.7 um, half the M6 pitch. Rails that end at a macro halo then
# reach a via stack within 1.9 um, and each macro has three pairs, one over its centre.
set m5_strap_pitch 2.7
set m5_strap_offset 0.300
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.4
set m6_strap_offset 0.513

# routing
set signal_layers M2-M6
set clock_layers M4-M6

# hold
# Input ports lost up to 13 ps of hold at FF between the clock stage's estimate
# and sign-off's extracted wires, and the ECO mends only ends that sign-off
# fails. The route stage therefore repairs the inputs alone on the global
# routes to this margin, which read about 3 ps worse than sign-off there.
# A port margin in the clock stage instead padded every input and cost 194 um2.
set hold_margin 10
set port_hold_margin 3
# The ECO mends every end below this at FF, so that sign-off's hold stays 2 ps
# or more.
set hold_floor 3.0

# placement
set place_density 0.60
set place_seed 1

# spares
# Each group has the gates that a small fix most often needs and one flop, on
# the stop's RVT, with one tie cell for each level. A grid of three columns by
# six rows keeps every cell within about 25 um of each kind.
set spare_prefix spare_
set spare_cells {
    nand NAND2x1_ASAP7_75t_R nor NOR2x1_ASAP7_75t_R inv_a INVx1_ASAP7_75t_R inv_b INVx1_ASAP7_75t_R
    aoi AOI22x1_ASAP7_75t_R oai OAI22x1_ASAP7_75t_R xor XOR2x2_ASAP7_75t_R buf BUFx2_ASAP7_75t_R
    flop DFFHQNx1_ASAP7_75t_R
}
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_high_inputs {^(nand|aoi)$}
set spare_rows 6

# scan
set scan_chains 16
set lockup_cell DLLx1_ASAP7_75t_R
