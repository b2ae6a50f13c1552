# Row power grid: rails and M5/M6 straps in the strip and columns, M7 over
# everything onto the stops' M6 pins, and the M8/M9 mesh under the bumps

source flow/common/read_lefs.tcl
source flow/common/read_libraries.tcl
source flow/common/save.tcl
source flow/row/setup.tcl

read_db $::env(STAGE_DIR)/pins.odb

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strip and columns
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
    -pitch $m6_strap_pitch -offset $m6_strap_offset

# over the whole row
# The VDD straps of M8 and M9 are centred on the VDD bump grid, and the VSS
# straps half a pitch further, on the VSS grid.
set vdd_x [lindex [dict get $bump_offset VDD] 0]
set vdd_y [lindex [dict get $bump_offset VDD] 1]
set m9_offset [expr {fmod($vdd_x, $mesh_pitch)}]
set m8_offset [expr {fmod($vdd_y, $mesh_pitch)}]
set mesh_spacing [expr {$mesh_pitch / 2.0 - $mesh_width}]
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing [expr {$m7_strap_pitch / 2.0 - $m7_strap_width}] \
    -pitch $m7_strap_pitch -offset $m7_strap_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m9_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's own cut arrays break the V6 and V8 spacing rules of the kit's deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# stops: M7 lands on their M6 strap pins
define_pdn_grid -name stops -macro -cells $stop_cell -voltage_domains CORE
add_pdn_connect -grid stops -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen
global_connect

# census
set block [ord::get_db_block]
foreach net {VDD VSS} {
    set wires 0
    foreach swire [[$block findNet $net] getSWires] { incr wires [llength [$swire getWires]] }
    puts "Grid: $net has $wires shapes"
}
save_stage pdn
