# Spare cell groups for later metal-only fixes

# One group centred on a point (um): the cells of spare_cells in two rows,
# every input on the group's tie cells and every output open. The legalizer
# moves them onto free sites later.
proc spare_group {index x y} {
    global spare_prefix spare_cells spare_tie_low spare_tie_high spare_high_inputs
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set name $spare_prefix$index

    # ties
    set nets {}
    foreach {level master} [list low $spare_tie_low high $spare_tie_high] {
        set tie [odb::dbInst_create $block [$db findMaster $master] ${name}_tie_$level]
        set net [odb::dbNet_create $block ${name}_$level]
        $net setSigType SIGNAL
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} { $iterm connect $net }
        }
        dict set nets $level $net
        lappend cells $tie
    }

    # gates and flops
    foreach {kind master} $spare_cells {
        set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_$kind]
        if {$inst eq "NULL"} { error "cannot create spare $master" }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} continue
            set pin [$mterm getName]
            if {$pin eq "CLK"} {
                $iterm connect [[$block findBTerm clk] getNet]
            } elseif {[regexp -- $spare_high_inputs $kind]} {
                $iterm connect [dict get $nets high]
            } else {
                $iterm connect [dict get $nets low]
            }
        }
        lappend cells $inst
    }

    # two rows, left to right
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set total 0
    foreach inst $cells { incr total [[$inst getMaster] getWidth] }
    set start [expr {round(($x * $dbu - $total / 4.0) / $site_width) * $site_width}]
    set bottom [expr {round($y * $dbu / $row_height - 1) * $row_height}]
    set left $start
    set row 0
    foreach inst $cells {
        if {$row == 0 && $left - $start >= $total / 2} {
            set row 1
            set left $start
        }
        $inst setLocation $left [expr {$bottom + $row * $row_height}]
        $inst setPlacementStatus PLACED
        incr left [[$inst getMaster] getWidth]
    }
    return $cells
}

# Every group at its point, kept from repair, and the list that the targets
# script compares with the final layout
proc insert_spares {points list_file} {
    global spare_prefix
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells {}
    set index 0
    foreach point $points {
        lappend cells {*}[spare_group $index {*}$point]
        incr index
    }

    # The tree builder stops on a dont_touch flop, so clock.tcl frees them for
    # the tree and marks them again after it.
    foreach inst $cells {
        $inst setDoNotTouch 1
        if {[regexp {_tie_(low|high)$} [$inst getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} { [$iterm getNet] setDoNotTouch 1 }
            }
        }
    }

    set area 0.0
    set list [open $list_file w]
    puts $list "# Spare cells placed by the spare stage: instance master kind area_um2"
    foreach inst $cells {
        set master [$inst getMaster]
        set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        set area [expr {$area + $cell_area}]
        regsub {_ASAP7_75t_\w+$} [$master getName] "" kind
        puts $list [format "%s %s %s %.4f" [$inst getName] [$master getName] $kind $cell_area]
    }
    close $list
    puts [format "Spares: %d groups, %d cells, %.2f um2" [llength $points] [llength $cells] $area]
}

# Spare flops leave and rejoin dont_touch around the tree builder
proc spare_flops {} {
    global spare_prefix
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $spare_prefix* [$inst getName]] && [regexp {^DFF} [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}
