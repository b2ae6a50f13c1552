# Speed grade (ps). The functional clock's period comes from CLK_PERIOD_PS,
# which each sign-off configuration's modes and the layout's runs set: 943 for
# the 1.06 GHz grade, 833 for the 1.2 GHz grade. Without it the 1.06 GHz grade
# applies. The row's port budgets keep their share of the period (ring lanes
# 380 and tile ports 470 of 943 ps), since the abutting rows and the tiles run
# on the same clock.
set grade_period [expr {[info exists ::env(CLK_PERIOD_PS)] ? $::env(CLK_PERIOD_PS) : 943}]
switch -- $grade_period {
    943 {
        set row_ring_budget 380
        set row_tile_budget 470
    }
    833 {
        set row_ring_budget 336
        set row_tile_budget 415
    }
    default {
        error "no speed grade has a clock period of $grade_period ps"
    }
}
