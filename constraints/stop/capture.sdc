# Scan capture at 100 MHz; the row holds every port to 40% of the period
set clk_period 10000
set tile_row_budget 4000
source [file join [file dirname [info script]] clock.sdc]

# Capture clocks the functional paths into the scan flops.
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] interface.sdc]

# scan_en is left free here, so that its tree is timed. The tester changes it
# 40% into the cycle before a capture or shift pulse, and the row's own tree
# from its pin to the stop's takes up to 300 ps more.
set_input_delay {*}$outside -max [expr {0.4 * $clk_period + 300}] [get_ports scan_en]
