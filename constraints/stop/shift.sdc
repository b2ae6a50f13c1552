# Scan shift at 100 MHz; the row holds every port to 40% of the period
set clk_period 10000
set tile_row_budget 4000
source [file join [file dirname [info script]] clock.sdc]

# Chains shift: scan mode and scan enable are both high.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] interface.sdc]
