# Scan capture: all three clock pins pulsed together at 100 MHz, every port at
# 40% of the period
set clk_period 10000
set pclk_period 10000
set tck_period 10000
set clock_relation tester
source [file join [file dirname [info script]] clocks.sdc]

# Scan mode is on while the tester captures
set_case_analysis 1 [get_ports scan_mode]
# scan_en is left free here, so that its tree is timed. The tester changes it
# 40% into the cycle before each capture pulse and before the first shift pulse
# after it, and it must reach every scan enable and clock gate before that
# edge. The shift paths are timed with it, as in shift.

set ring_budget 4000
set tile_budget 4000
set apb_budget 4000
set tap_budget 4000
set scan_budget 4000
set reset_bound 4000
source [file join [file dirname [info script]] interface.sdc]
