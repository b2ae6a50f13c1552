# Supply rails of the band above the stops: every M2 rail there must reach a
# via up to the straps at least every two M5 strap pitches, so that no stretch
# over a stop is fed from its ends alone

read_db $::env(RAILS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set stop_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { set stop_top [expr {max($stop_top, [[$inst getBBox] yMax])}] }
}
if {$stop_top == 0} { error "Rails: no stop in [$::env(RAILS_DB)]" }

source flow/row/setup.tcl
set largest_gap [expr {2 * $m5_strap_pitch}]

set checked 0
set faults {}
foreach name {VDD VSS} {
    set rails {}
    set vias {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                if {[[$via getBottomLayer] getName] eq "M2"} { lappend vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
            } elseif {[[$box getTechLayer] getName] eq "M2" && [$box yMin] >= $stop_top} {
                lappend rails [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach rail $rails {
        lassign $rail x0 y0 x1 y1
        set ties {}
        foreach via $vias {
            lassign $via vx0 vy0 vx1 vy1
            if {$vx1 > $x0 && $vx0 < $x1 && $vy1 > $y0 && $vy0 < $y1} { lappend ties [expr {($vx0 + $vx1) / 2}] }
        }
        set ties [lsort -integer $ties]
        set gap 0
        set gap_from $x0
        set last $x0
        foreach x [concat $ties $x1] {
            if {$x - $last > $gap} {
                set gap [expr {$x - $last}]
                set gap_from $last
            }
            set last $x
        }
        incr checked
        set line [format "%s rail at y = %.3f um, %d vias up, largest stretch without one %.3f um from x = %.3f um" \
            $name [expr {($y0 + $y1) / 2.0 / $dbu}] [llength $ties] [expr {$gap / double($dbu)}] [expr {$gap_from / double($dbu)}]]
        if {$gap / double($dbu) > $largest_gap} { lappend faults $line } else { puts "Rails: $line" }
    }
}
if {$checked == 0} { error "Rails: no M2 rail above the stops (top at [expr {$stop_top / double($dbu)}] um)" }
foreach fault $faults { puts "Rails: FAIL, $fault" }
if {[llength $faults]} { error "Rails: [llength $faults] of $checked rails above the stops run over $largest_gap um without a via up" }
puts "Rails: PASS, all $checked rails above the stops reach a via up within every $largest_gap um"
