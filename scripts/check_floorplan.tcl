# Holds the placed stop and the flow's settings to the floorplan and scan plan

source flow/stop/setup.tcl

# A placed DEF, the flow's chain-order file and the kit's LEFs
foreach variable {CHECK_DEF CHECK_CHAINS TECH_LEF CELL_LEFS MACRO_LEFS} {
    if {![info exists ::env($variable)]} { puts "FAIL $variable is not set"; exit 1 }
}
foreach file [list $::env(CHECK_DEF) $::env(CHECK_CHAINS)] {
    if {![file readable $file]} { puts "FAIL $file is missing"; exit 1 }
}

source flow/common/read_lefs.tcl
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set faults {}
proc fault {text} { lappend ::faults $text }
proc um {value} { expr {$value / double($::dbu)} }

# routing layers
foreach range [list $signal_layers $clock_layers] {
    lassign [split $range -] low high
    if {[scan $high M%d level] != 1 || $level > 6} { fault "routing layers $range reach above M6" }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > 6} {
                fault "supply wire of [$net getName] on [$layer getName]"
                break
            }
        }
    }
}

# ports: side and layer
proc pin_place {term} {
    set pins [$term getBPins]
    if {![llength $pins]} { return {} }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set edge ""
    if {[$box xMin] == [$::die xMin]} { set edge west }
    if {[$box xMax] == [$::die xMax]} { set edge east }
    if {[$box yMin] == [$::die yMin]} { set edge south }
    if {[$box yMax] == [$::die yMax]} { set edge north }
    return [list $edge $layer $x $y]
}

set planned {
    {^(west_local_|west_express_|west_scan_in)} west M4
    {^(east_local_|east_express_|east_scan_out)} east M4
    {^tile_} north M5
    {^(cfg_|mbist_|event_|clk$|rst_n$|scan_en$|scan_mode$)} south M5
}
set ports 0
foreach term [$block getBTerms] {
    set name [$term getName]
    set place [pin_place $term]
    if {![llength $place]} { fault "port $name has no pin"; continue }
    lassign $place edge layer x y
    dict set where $name $place
    if {[$term getSigType] in {POWER GROUND}} {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M6"} { fault "supply pin $name on [[$box getTechLayer] getName]" }
            }
        }
        continue
    }
    incr ports
    set matched 0
    foreach {pattern side planned_layer} $planned {
        if {![regexp $pattern $name]} continue
        set matched 1
        if {$edge ne $side || $layer ne $planned_layer} { fault "port $name on $edge $layer, planned $side $planned_layer" }
    }
    if {!$matched} { fault "port $name has no planned side" }
}
if {$ports == 0} { fault "no signal ports" }
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
if {![dict exists $where clk] || abs([lindex [dict get $where clk] 2] - $centre_x) > $south_pitch * $dbu} {
    fault "clk is not at the centre of the south edge"
}

# macros: two columns facing the channel, express, local and inject from the south
set columns {lo {} hi {}}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {(express|local|inject)_(lo|hi)} [$inst getName] -> buffer half]} {
        fault "macro [$inst getName] belongs to no buffer"
        continue
    }
    dict lappend columns $half [list $buffer $inst]
}
foreach half {lo hi} {
    if {[llength [dict get $columns $half]] != 3} { fault "[llength [dict get $columns $half]] macros in the $half column, planned 3" }
}
set stack_low 1e12
set stack_high -1e12
if {![llength $faults] || [llength [dict get $columns lo]] == 3 && [llength [dict get $columns hi]] == 3} {
    set west_edge [tcl::mathfunc::max {*}[lmap entry [dict get $columns lo] { [[lindex $entry 1] getBBox] xMax }]]
    set east_edge [tcl::mathfunc::min {*}[lmap entry [dict get $columns hi] { [[lindex $entry 1] getBBox] xMin }]]
    set channel [um [expr {$east_edge - $west_edge}]]
    if {abs($channel - $macro_channel) > 0.5} { fault [format "channel between the columns is %.2f um, planned %.2f" $channel $macro_channel] }
    foreach half {lo hi} facing {xMax xMin} {
        set order [lmap entry [lsort -integer -index 1 [lmap entry [dict get $columns $half] { list [lindex $entry 0] [[[lindex $entry 1] getBBox] yMin] }]] { lindex $entry 0 }]
        if {$order ne $macro_rows} { fault "$half column holds $order from the south, planned $macro_rows" }
        foreach entry [dict get $columns $half] {
            set inst [lindex $entry 1]
            set box [$inst getBBox]
            set stack_low [expr {min($stack_low, [$box yMin])}]
            set stack_high [expr {max($stack_high, [$box yMax])}]
            set edge [$box $facing]
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} continue
                set pin [$iterm getBBox]
                if {[$pin xMin] > $edge || [$pin xMax] < $edge} {
                    fault "[$inst getName] pin [[$iterm getMTerm] getName] does not face the channel"
                    break
                }
            }
            # halo: no cell closer than the keep-out
            set keep_x [expr {round($macro_halo_x * $dbu) - 1}]
            set keep_y [expr {round($macro_halo_y * $dbu) - 1}]
            dict set keepouts [$inst getName] [list [expr {[$box xMin] - $keep_x}] [expr {[$box yMin] - $keep_y}] \
                [expr {[$box xMax] + $keep_x}] [expr {[$box yMax] + $keep_y}]]
        }
    }
}

# lanes: same heights on both edges, one run a slot, bypass slots beside the macros
proc lane_group {name} {
    if {![regexp {^(west|east)_(local|express)_(valid|flit|credit|ready)\[?(\d*)\]?$} $name -> edge lane field index]} { return {} }
    if {$index eq ""} { set index 0 }
    set width [dict get {valid 1 flit 128 credit 2 ready 1} $field]
    set group [expr {$lane eq "local" ? "local" : "slot[expr {$index / $width}]"}]
    return [list $edge $group "${lane}_${field}\[$index\]"]
}
set runs {}
dict for {name place} $where {
    set group [lane_group $name]
    if {[llength $group]} {
        lassign $group edge label key
        dict lappend runs $edge [list [lindex $place 3] $label]
        dict set heights $edge $key [lindex $place 3]
    } elseif {[regexp {^(west_scan_in|east_scan_out)\[(\d+)\]$} $name -> base index]} {
        dict set heights [expr {$base eq "west_scan_in" ? "west" : "east"}] "scan\[$index\]" [lindex $place 3]
    }
}
if {![dict exists $heights west] || ![dict exists $heights east]} {
    fault "no lane pins on one of the edges"
} else {
    dict for {key y} [dict get $heights west] {
        if {![dict exists $heights east $key]} { fault "west $key has no east twin"; continue }
        if {[dict get $heights east $key] != $y} { fault "west and east $key stand at different heights" }
    }
    if {[dict size [dict get $heights west]] != [dict size [dict get $heights east]]} { fault "the edges hold different lane pins" }
    foreach edge {west east} {
        set previous ""
        set closed {}
        foreach entry [lsort -integer -index 0 [dict get $runs $edge]] {
            lassign $entry y label
            if {$label ne $previous} {
                if {$label in $closed} { fault "$edge $label pins are not in one run" }
                lappend closed $previous
                set previous $label
            }
            set inside [expr {$y > $stack_low && $y < $stack_high}]
            if {$label in {local slot0} && !$inside} { fault "$edge $label pin outside the middle band" }
            if {$label ni {local slot0} && $inside} { fault "$edge $label pin beside the macro columns" }
        }
    }
}

# cells: keep-outs and utilization
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set area [expr {double([$box dx]) * [$box dy]}]
    if {[[$inst getMaster] isBlock]} { set macro_area [expr {$macro_area + $area}]; continue }
    if {![$inst isPlaced]} { fault "[$inst getName] is not placed"; continue }
    set cell_area [expr {$cell_area + $area}]
    if {[info exists keepouts]} {
        dict for {macro keep} $keepouts {
            lassign $keep x0 y0 x1 y1
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                fault "[$inst getName] stands in the keep-out of $macro"
            }
        }
    }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "Utilization %.1f%% (planned %.0f%%): cells %.0f um2, macros %.0f um2, core %.0f um2" \
    [expr {100 * $utilization}] [expr {100 * $target_utilization}] [um [um $cell_area]] [um [um $macro_area]] [um [um $core_area]]]
if {$utilization > $target_utilization + 0.04} { fault [format "utilization %.1f%% is over the plan" [expr {100 * $utilization}]] }

# scan chains, traced from each input through the SI pins to the lockup latch and output
proc is_buffer {inst} { regexp {^(BUF|HB|INV)x} [[$inst getMaster] getName] }
proc loads {net} {
    set found {}
    if {$net eq "NULL"} { return {} }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal]} { lappend found {*}[loads [$out getNet]] }
            }
        } else {
            lappend found $iterm
        }
    }
    foreach term [$net getBTerms] { lappend found $term }
    return $found
}
set scan_flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} { dict set scan_flops [$inst getName] 0 }
}
if {![dict size $scan_flops]} { fault "no scan flops" }
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set term [$block findBTerm "west_scan_in\[$chain\]"]
    if {$term eq "NULL"} { fault "no west_scan_in\[$chain\]"; continue }
    set net [$term getNet]
    set flops {}
    set ended ""
    while {1} {
        set next {}
        foreach load [loads $net] {
            if {[catch {$load getMTerm}]} continue
            set pin [[$load getMTerm] getName]
            set cell [[[$load getInst] getMaster] getName]
            if {$pin eq "SI" && [regexp {^SDF} $cell]} { lappend next $load }
            if {$pin eq "D" && $cell eq $lockup_cell} { lappend next $load }
        }
        if {[llength $next] != 1} { fault "chain $chain breaks after [llength $flops] flops ([llength $next] successors)"; break }
        set inst [[lindex $next 0] getInst]
        if {[[$inst getMaster] getName] eq $lockup_cell} { set ended $inst; break }
        if {[dict get $scan_flops [$inst getName]]} { fault "chain $chain runs through [$inst getName] twice"; break }
        dict set scan_flops [$inst getName] 1
        lappend flops [$inst getName]
        set net [[$inst findITerm QN] getNet]
    }
    dict set traced $chain $flops
    lappend lengths [llength $flops]
    if {$ended eq ""} continue
    set reaches [lmap load [loads [[$ended findITerm Q] getNet]] { expr {[catch {$load getMTerm}] ? [$load getName] : [continue]} }]
    if {$reaches ne [list "east_scan_out\[$chain\]"]} { fault "chain $chain ends at $reaches, not east_scan_out\[$chain\]" }
    set clock [[$ended findITerm CLK] getNet]
    if {$clock eq "NULL" || [lsearch [lmap term [$clock getBTerms] { $term getName }] clk] < 0} {
        fault "lockup latch of chain $chain is not on clk"
    }
}
dict for {name used} $scan_flops { if {!$used} { fault "scan flop $name is on no chain" } }
if {[llength $lengths] == $scan_chains} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    puts "Chains: $scan_chains of $shortest to $longest flops"
    if {$longest == 0 || ($longest - $shortest) > 0.01 * $longest} { fault "chain lengths $shortest to $longest differ by over 1%" }
} else {
    fault "[llength $lengths] chains traced, planned $scan_chains"
}

# chain-order file against the traced chains
set listed {}
set stream [open $::env(CHECK_CHAINS)]
set line_number 0
while {[gets $stream line] >= 0} {
    incr line_number
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    if {[scan $line "%d %d %s%n" chain position name end] != 4 || [string trim [string range $line $end end]] ne ""} {
        fault "$::env(CHECK_CHAINS):$line_number: unparsed line"
        continue
    }
    if {[dict exists $scan_flops $name]} {
        dict lappend listed $chain $name
    } elseif {![regexp {^(scan_lockup_\d+|west_scan_in\[\d+\]|east_scan_out\[\d+\])$} $name]} {
        fault "$::env(CHECK_CHAINS):$line_number: $name is no scan flop, latch or port"
    }
}
close $stream
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {![dict exists $listed $chain] || ![dict exists $traced $chain] || [dict get $listed $chain] ne [dict get $traced $chain]} {
        fault "chain $chain differs from the chain-order file"
    }
}

foreach text [lrange $faults 0 39] { puts "FAIL $text" }
if {[llength $faults] > 40} { puts "FAIL ... and [expr {[llength $faults] - 40}] more" }
if {[llength $faults]} { exit 1 }
puts "PASS floorplan and scan plan"
exit 0
