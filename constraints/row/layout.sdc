# Layout: functional clocks with scan_en left free, so that the shift paths get
# their hold repair in the same runs
set clk_period 943
set pclk_period 10000
set tck_period 40000
set clock_relation layout
source [file join [file dirname [info script]] clocks.sdc]

# scan_mode is static in every mode. Left free, its input budget against clk
# would time it into the pclk and tck registers as a crossing of 943 ps, which
# no mode has, so it is held at its functional value here.
set_case_analysis 0 [get_ports scan_mode]

set ring_budget 380
set tile_budget 470
set apb_budget 4500
set tap_budget [expr {0.4 * $tck_period}]
set scan_budget [expr {0.4 * $clk_period}]
set reset_bound 943
source [file join [file dirname [info script]] interface.sdc]

# scan_en changes only between shift and capture, at the tester's 10 ns cycle,
# where the capture mode times it. Its setup against the 943 ps clock is no
# requirement, so only its hold and its tree's slew and load are kept here.
set_false_path -setup -from [get_ports scan_en]
