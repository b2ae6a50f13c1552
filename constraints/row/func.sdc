# Functional mode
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

# Port budgets, with TAP and scan at 40% of their clock's period
set ring_budget $row_ring_budget
set tile_budget $row_tile_budget
set apb_budget 4500
set tap_budget [expr {0.4 * $tck_period}]
set scan_budget [expr {0.4 * $clk_period}]
set reset_bound $clk_period
source [file join [file dirname [info script]] interface.sdc]
