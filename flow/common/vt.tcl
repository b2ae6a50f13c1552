# Threshold voltage: SLVT cells only where setup needs them
# The libraries hold LVT, RVT and SLVT cells. Synthesis maps to LVT and RVT
# alone, and every repair is barred from SLVT but setup repair, which takes an
# SLVT cell only on a path that misses its margin, and the clock tree's own
# buffers, whose insertion sets the stop's clock target. The count is kept in
# each stage's cell report and judged against its bound of 35% of the cells by
# the targets script.

set slvt_pattern *_ASAP7_75t_SL

# The SLVT cells that the other patterns of DONT_USE leave free
proc slvt_cells {} {
    global slvt_pattern
    set free {}
    foreach cell [get_lib_cells -quiet */$slvt_pattern] {
        set name [get_name $cell]
        set barred 0
        foreach pattern $::env(DONT_USE) {
            if {[string match $pattern $name]} { set barred 1; break }
        }
        if {!$barred} { lappend free $cell }
    }
    if {![llength $free]} { error "no SLVT cell in the libraries ($slvt_pattern)" }
    return $free
}

proc restrict_slvt {} {
    set_dont_use [slvt_cells]
}

# Run a script with the SLVT cells free, and bar them again after it
proc with_slvt {script} {
    set cells [slvt_cells]
    unset_dont_use $cells
    set failed [catch {uplevel 1 $script} message options]
    set_dont_use $cells
    if {$failed} { return -options $options $message }
    return $message
}
