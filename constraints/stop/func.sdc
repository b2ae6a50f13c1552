# Functional mode
source [file join [file dirname [info script]] .. grade.sdc]
set clk_period $grade_period
set tile_row_budget $row_tile_budget
source [file join [file dirname [info script]] clock.sdc]

# The scan logic is idle outside test.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] interface.sdc]
