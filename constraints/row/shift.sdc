# Scan shift: all three clock pins at 100 MHz, every port at 40% of the period
set clk_period 10000
set pclk_period 10000
set tck_period 10000
set clock_relation tester
source [file join [file dirname [info script]] clocks.sdc]

# Scan mode is on while the tester shifts
set_case_analysis 1 [get_ports scan_mode]
# Scan chains shift on every clock
set_case_analysis 1 [get_ports scan_en]

set ring_budget 4000
set tile_budget 4000
set apb_budget 4000
set tap_budget 4000
set scan_budget 4000
set reset_bound 4000
source [file join [file dirname [info script]] interface.sdc]
