# Hold repair with the kit's hold buffers
# The platform bars every cell of fractional drive (*xp*), the hold buffers
# HB1xp67 to HB4xp67 with them. For the same delay they draw far less than the
# BUFx2 and BUFx4 that hold repair otherwise takes: at the fast corner, with a
# middle slew and load, HB4xp67 gives 37.8 ps for 0.36 fJ of internal energy a
# cycle and BUFx2 16.7 ps for 0.66 fJ. The RVT ones are freed for the hold
# repair alone and barred again after it, so no other repair takes them.
set hold_cell_names {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

proc repair_hold_with_hold_cells {args} {
    global hold_cell_names
    set cells [get_lib_cells [lmap name $hold_cell_names { string cat */ $name }]]
    if {[llength $cells] < [llength $hold_cell_names]} { error "hold cells missing from the libraries: $hold_cell_names" }
    unset_dont_use $cells
    set failed [catch {repair_timing -hold {*}$args} message options]
    set_dont_use $cells
    if {$failed} { return -options $options $message }
}
