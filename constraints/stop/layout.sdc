# Layout: functional clock with scan_en and scan_mode left free, so that the
# shift paths get their hold repair in the same runs
set clk_period 943
set tile_row_budget 470
source [file join [file dirname [info script]] clock.sdc]
source [file join [file dirname [info script]] interface.sdc]
