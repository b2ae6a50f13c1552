# Revision cells of the IDCODE version, placed in pairs beside its capture flops

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set revision_bits 4
set revision_masters {high TIEHIx1_ASAP7_75t_R low TIELOx1_ASAP7_75t_R}

# pairs and capture flops by name
set revision_cells [dict create]
set capture_flops [dict create]
foreach inst [$block getInsts] {
    set plain [string map {\\ ""} [$inst getName]]
    if {[regexp {^u_tap\.u_revision_(\d+)\.u_(high|low)$} $plain -> bit side]} {
        dict set revision_cells $bit $side $inst
    } elseif {[regexp {^u_tap\.dr_q\[(\d+)\]} $plain -> index] && $index >= 28 && $index < 32} {
        dict set capture_flops [expr {$index - 28}] $inst
    }
}

set missing {}
for {set bit 0} {$bit < $revision_bits} {incr bit} {
    dict for {side master} $revision_masters {
        if {![dict exists $revision_cells $bit $side]} {
            lappend missing "u_tap.u_revision_$bit.u_$side"
        } elseif {[[[dict get $revision_cells $bit $side] getMaster] getName] ne $master} {
            lappend missing "u_tap.u_revision_$bit.u_$side as $master"
        }
    }
    if {![dict exists $capture_flops $bit]} { lappend missing "capture flop u_tap.dr_q\[[expr {28 + $bit}]\]" }
}
if {[llength $missing]} { error "revision: missing [join $missing {, }]" }
if {[dict size $revision_cells] != $revision_bits} {
    error "revision: [dict size $revision_cells] revision bits, expected $revision_bits"
}

# obstacles in the strip
# Fixed cells and every placement blockage, soft ones too, since those keep
# the clock trunk's buffer sites clear.
set strip_top [[[$block findInst u_stop_0] getBBox] yMin]
set obstacles {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    if {[$box yMin] >= $strip_top} continue
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMin] >= $strip_top} continue
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc pair_is_free {boxes x0 y0 x1 y1} {
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} { return 0 }
    }
    return 1
}

# Each pair takes the free sites in the strip nearest its flop, tie-high to the
# west, and is then fixed, so that neither detailed placement nor repair
# separates the two cells.
set search_sites 400
for {set bit 0} {$bit < $revision_bits} {incr bit} {
    set high [dict get $revision_cells $bit high]
    set low [dict get $revision_cells $bit low]
    set high_width [[$high getMaster] getWidth]
    set pair_width [expr {$high_width + [[$low getMaster] getWidth]}]
    lassign [[dict get $capture_flops $bit] getLocation] target_x target_y

    set best {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] > $strip_top} continue
        set step [$row getSpacing]
        set row_x [$box xMin]
        set y [$box yMin]
        set row_obstacles {}
        foreach obstacle $obstacles {
            if {[lindex $obstacle 1] < [$box yMax] && $y < [lindex $obstacle 3]} { lappend row_obstacles $obstacle }
        }
        set sites [expr {([$box xMax] - $row_x - $pair_width) / $step}]
        if {$sites < 0} continue
        set nearest [expr {max(0, min($sites, round(($target_x - $row_x) / double($step))))}]
        for {set offset 0} {$offset <= $search_sites} {incr offset} {
            set found 0
            foreach site [list [expr {$nearest - $offset}] [expr {$nearest + $offset}]] {
                if {$site < 0 || $site > $sites} continue
                set x [expr {$row_x + $site * $step}]
                if {![pair_is_free $row_obstacles $x $y [expr {$x + $pair_width}] [$box yMax]]} continue
                set cost [expr {abs($x - $target_x) + abs($y - $target_y)}]
                if {![llength $best] || $cost < [lindex $best 0]} {
                    set best [list $cost $x $y [$row getOrient]]
                }
                set found 1
            }
            if {$found} break
        }
    }
    if {![llength $best]} { error "revision: no free sites for bit $bit within $search_sites sites of its flop" }

    lassign $best cost x y orient
    foreach inst [list $high $low] left [list $x [expr {$x + $high_width}]] {
        $inst setOrient $orient
        $inst setLocation $left $y
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
        set box [$inst getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
        }
    }
    puts [format "Revision: bit %d pair at (%.3f, %.3f) %s, %.3f um from u_tap.dr_q\[%d\]" \
        [expr {28 + $bit}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orient \
        [expr {$cost / double($dbu)}] [expr {28 + $bit}]]
}
