# Layout: functional clocks with scan_en left free, so that the shift paths get
# their hold repair in the same runs
source [file join [file dirname [info script]] .. grade.sdc]
set clk_period $grade_period
set pclk_period 10000
set tck_period 40000
set clock_relation layout
source [file join [file dirname [info script]] clocks.sdc]

# scan_mode is static in every mode. Left free, its input budget against clk
# would time it into the pclk and tck registers as a crossing of one clk period, which
# no mode has, so it is held at its functional value here.
set_case_analysis 0 [get_ports scan_mode]

set ring_budget $row_ring_budget
set tile_budget $row_tile_budget
set apb_budget 4500
set tap_budget [expr {0.4 * $tck_period}]
set scan_budget [expr {0.4 * $clk_period}]
set reset_bound $clk_period
source [file join [file dirname [info script]] interface.sdc]

# scan_en changes only between shift and capture, at the tester's 10 ns cycle,
# where the capture mode times it. Its setup against the functional clock is no
# requirement, so only its hold and its tree's slew and load are kept here.
set_false_path -setup -from [get_ports scan_en]
