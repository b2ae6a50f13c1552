# Stop partition settings, by stage (um)

set top ring_stop

# floorplan
# The core is sized as (1.15 x cell area + 1,404 um2 of macros) / 0.46, where the
# cell area is that of the scan netlist, because the scan flops alone add 13% to
# what synthesis leaves. The first synthesis of the full RTL (EJECT_DEPTH 12) gave
# 15,534 cells and 2,240 um2, and 2,540 um2 once its 4,124 flops were swapped for
# scan flops, so (1.15 x 2,540 + 1,404) / 0.46 = 9,404 um2. At 1:2 that is 508 rows
# (137.16 um) by 1,270 sites (68.58 um). floorplan.tcl prints both figures again
# for the netlist at hand.
set core_width 68.580
set core_height 137.160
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

# placement
set place_density 0.60
set place_seed 1

# scan
set scan_chains 16
set lockup_cell DLLx1_ASAP7_75t_R
