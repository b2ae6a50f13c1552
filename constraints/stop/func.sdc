# Functional mode
set clk_period 943
set tile_row_budget 470
source [file join [file dirname [info script]] clock.sdc]

# The scan logic is idle outside test.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] interface.sdc]
