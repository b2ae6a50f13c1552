# MBIST mode: functional clocks, with the sequencer owning the macros
source [file join [file dirname [info script]] .. grade.sdc]
set clk_period $grade_period
set pclk_period 10000
set tck_period 40000
set clock_relation asynchronous
source [file join [file dirname [info script]] clocks.sdc]

# Scan mode is off in the functional modes
set_case_analysis 0 [get_ports scan_mode]
# Scan shift is held off with it
set_case_analysis 0 [get_ports scan_en]

# MBIST running
# The sequencer's active register, which drives every stop's mbist_active, is
# held at 1, so the stops' macros are timed through their MBIST port muxes
# alone. A register that keeps only an inverted output (QN) holds 0 there.
foreach pin [get_pins -of_objects [get_cells -hierarchical *mbist_active_q*] -filter "direction == output"] {
    # MBIST owns the macros in this mode
    set_case_analysis [expr {[get_property $pin lib_pin_name] eq "QN" ? 0 : 1}] $pin
}

# Port budgets, as in the functional mode
set ring_budget $row_ring_budget
set tile_budget $row_tile_budget
set apb_budget 4500
set tap_budget [expr {0.4 * $tck_period}]
set scan_budget [expr {0.4 * $clk_period}]
set reset_bound $clk_period
source [file join [file dirname [info script]] interface.sdc]
