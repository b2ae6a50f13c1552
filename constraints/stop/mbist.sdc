# MBIST at full rate
source [file join [file dirname [info script]] .. grade.sdc]
set clk_period $grade_period
set tile_row_budget $row_tile_budget
source [file join [file dirname [info script]] clock.sdc]

# The scan logic is idle outside test.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# MBIST owns the macros: the stop's registered mbist_active is held high. The kit's
# flops drive QN alone, so that pin is held low.
set_case_analysis 0 [get_pins -of_objects [get_cells -hierarchical *mbist_active_q*] -filter "name == QN"]

source [file join [file dirname [info script]] interface.sdc]
