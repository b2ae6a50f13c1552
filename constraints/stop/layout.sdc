# Layout: functional clock with scan_en and scan_mode left free, so that the
# shift paths get their hold repair in the same runs
source [file join [file dirname [info script]] .. grade.sdc]
set clk_period $grade_period
set tile_row_budget $row_tile_budget
source [file join [file dirname [info script]] clock.sdc]
source [file join [file dirname [info script]] interface.sdc]
