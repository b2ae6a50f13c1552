# Row clock trunk to the stops, trees for the top's registers, then setup and
# hold repair at the slow and fast corners

source flow/common/save.tcl
source flow/common/hold_cells.tcl
source flow/common/report_cells.tcl
source flow/stop/report_stage.tcl
source flow/row/setup.tcl
source flow/row/corners.tcl
source flow/row/clock_report.tcl
source flow/common/spares.tcl

read_db $::env(STAGE_DIR)/place_detail.odb
read_sdc $::env(LAYOUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
if {[dict size $stop_insertion] != 2} {
    error "the stop's insertion behind its clock pin is not written at both corners (build/stop/views/ring_stop_insertion_*.txt)"
}

# A tile port's net is a micron of wire from its pin to its buffer in the
# margin above the stops. Repair is kept off it, so that nothing else joins it,
# and off the ring ports' nets and buffers alike (setup.tcl).
set_dont_touch [get_nets -of_objects [get_ports tile_*]]
set_dont_touch [tile_port_buffers]
set_dont_touch [get_nets -of_objects [get_ports ring_*]]
set_dont_touch [ring_port_buffers]
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# The spare flops hang from the taps like the other clk registers. They leave
# dont_touch until their tree is built, since odb refuses to move a kept flop's
# clock pin (ODB-0370).
set spare_flops [spare_flops]
foreach flop $spare_flops { $flop setDoNotTouch 0 }

# sinks of clk
set clock_net [[$block findBTerm clk] getNet]
set stop_pins {}
set top_sinks {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} { error "clk is driven by [$inst getName] already" }
    if {[[$inst getMaster] isBlock]} {
        regexp {^u_stop_(\d+)$} [$inst getName] -> index
        dict set stop_pins $index $iterm
    } else {
        lappend top_sinks $iterm
    }
}
if {[dict size $stop_pins] != $stop_count} { error "clk reaches [dict size $stop_pins] stops" }
foreach iterm [concat [dict values $stop_pins] $top_sinks] { $iterm disconnect }

# trunk
# The root stands at the clk pin, and the trunk splits at the centre of each
# stop quartet and pair, on the sites that the floorplan kept clear, down to a
# leaf under each stop's clock pin. Each level's wires are equal by symmetry.
proc pin_x {iterm} {
    set box [$iterm getBBox]
    expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}
}
proc trunk_buffer {name master input x y} {
    global block dbu site_width row_height
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    [$inst findITerm A] connect $input
    # The net takes a name of its own, since a netlist may not give a cell's name to a wire.
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    set left [expr {round(($x * $dbu - [[$inst getMaster] getWidth] / 2.0) / $site_width) * $site_width}]
    $inst setLocation $left [expr {round($y * $dbu / $row_height) * $row_height}]
    $inst setPlacementStatus PLACED
    return $output
}

set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set strip [expr {[[[$block findInst u_stop_0] getBBox] yMin] / double($dbu)}]
set trunk_y [expr {$strip - $stop_halo_y - $trunk_site_height}]
set stop_x {}
for {set stop 0} {$stop < $stop_count} {incr stop} { lappend stop_x [pin_x [dict get $stop_pins $stop]] }
proc centre {values} { expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0} }

set root [trunk_buffer clk_trunk $trunk_root_cell $clock_net [expr {$die_width / 2.0}] 0]
set level [list $root]
set spans [list $stop_x]
foreach name {half quarter} {
    set next_level {}
    set next_spans {}
    foreach net $level span $spans {
        set size [expr {[llength $span] / 2}]
        foreach part [list [lrange $span 0 $size-1] [lrange $span $size end]] {
            set index [llength $next_level]
            lappend next_level [trunk_buffer clk_trunk_${name}_$index $trunk_cell $net [centre $part] $trunk_y]
            lappend next_spans $part
        }
    }
    set level $next_level
    set spans $next_spans
}
# Each tap hangs behind its stop's leaf. With the inner taps beside their
# leaves the mean came within 7 ps of the stops' registers, but the end
# columns then saw clk 9 ps after the mean at FF, so the ring inputs into
# them took more hold padding.
set taps {}
for {set stop 0} {$stop < $stop_count} {incr stop} {
    set x [lindex $stop_x $stop]
    set leaf [trunk_buffer clk_leaf_$stop $trunk_cell [lindex $level [expr {$stop / 2}]] $x $trunk_y]
    [dict get $stop_pins $stop] connect $leaf
    lappend taps [trunk_buffer clk_tap_$stop $tap_cell_clock $leaf [expr {$x + $trunk_site_width}] $trunk_y]
}
puts "Clock trunk: root, 2 + 4 branch buffers and $stop_count leaves, each leaf with a tap for the top's registers"

# The top's clk registers go to the tap of the nearest stop, the end columns to
# the end stops.
set tap_of {}
foreach iterm $top_sinks {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set nearest 0
    for {set stop 1} {$stop < $stop_count} {incr stop} {
        if {abs($x - [lindex $stop_x $stop]) < abs($x - [lindex $stop_x $nearest])} { set nearest $stop }
    }
    $iterm connect [lindex $taps $nearest]
    dict set tap_of [string map {\\ ""} [$inst getName]] $nearest
}
for {set stop 0} {$stop < $stop_count} {incr stop} {
    puts "Clock trunk: tap $stop holds [llength [[lindex $taps $stop] getITerms]] pins"
}

# clock gates
# The tree builder builds behind a gate only when the gate's output is listed.
# A register behind a gate on a tap belongs to that tap.
set gated_nets {}
foreach inst [$block getInsts] {
    if {![string match ICGx* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    lappend gated_nets [$gated getName]
    set gate_name [string map {\\ ""} [$inst getName]]
    if {![dict exists $tap_of $gate_name]} continue
    foreach iterm [$gated getITerms] {
        if {[$iterm isOutputSignal]} continue
        dict set tap_of [string map {\\ ""} [[$iterm getInst] getName]] [dict get $tap_of $gate_name]
        dict set gated_sinks [string map {\\ ""} [[$iterm getInst] getName]] 1
    }
}
puts "Clock trunk: [llength $gated_nets] clock gates, their outputs built as trees of their own"

# trees below the taps, and the pclk and tck trees
set tree_nets [lmap net $taps { $net getName }]
foreach port {pclk tck} { lappend tree_nets [[[$block findBTerm $port] getNet] getName] }
lappend tree_nets {*}$gated_nets
clock_tree_synthesis -clk_nets $tree_nets -max_skew 20 -sink_clustering_size 40 -buf_list $clock_buffers
foreach flop $spare_flops { $flop setDoNotTouch 1 }

# arrivals as built
# One delay cell adds some 28 ps at the slow corner.
set delay_step 28.0
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
estimate_parasitics -placement
report_clock_arrivals built

# gated branches balanced against their taps
# The tree builder builds each gate's branch but does not balance it against
# its tap's other registers: in release 1.4 the registers behind the counters'
# gates saw clk some 60 ps after the rest of the strip, and the port budgets
# counted from one of them. Each gate's clock pin moves up its tap's tree to
# the net whose arrival brings its registers' mean nearest the tap's mean at
# the slow corner, or takes delay cells ahead of it where the branch is early.
# A tree buffer that is left without loads goes. A step is taken only where
# it brings the gap nearer zero: moving up a level saves some 25 ps and a
# delay cell adds some 28 ps, so a gate stays within about half a step of its
# tap. Rounds repeat until a round changes nothing.
proc gate_registers {gate} {
    set pins {}
    set front [list [[$gate findITerm GCLK] getNet]]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[string match BUF* [[$inst getMaster] getName]]} {
                    lappend next [[$inst findITerm Y] getNet]
                } else {
                    lappend pins [get_pins [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]]
                }
            }
        }
        set front $next
    }
    return $pins
}
# The nets from a gate's clock pin up to its tap, nearest first, each with its
# driver's output pin
proc nets_to_tap {gate stop} {
    set found {}
    set net [[$gate findITerm CLK] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        lappend found [list $net [get_pins [string map {\\ ""} [[$driver getInst] getName]]/[[$driver getMTerm] getName]]]
        if {[$net getName] eq "clk_tap_${stop}_out"} break
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return $found
}
proc remove_unloaded_clock_buffers {} {
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {![string match clkbuf_* [$inst getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && [llength [$output getITerms]] > 1} continue
            if {$output ne "NULL"} { odb::dbNet_destroy $output }
            odb::dbInst_destroy $inst
            incr removed
            set again 1
        }
    }
    return $removed
}
set gates {}
foreach inst [$block getInsts] {
    if {![string match ICGx* [[$inst getMaster] getName]]} continue
    set name [string map {\\ ""} [$inst getName]]
    if {[dict exists $tap_of $name]} { lappend gates $inst }
}
set gate_delay_count 0
set gate_delay_step $delay_step
for {set round 0} {$round < 8} {incr round} {
    set tap_means {}
    dict for {stop values} [dict get [tap_arrivals] slow] { dict set tap_means $stop [mean $values] }
    set moved 0
    set worst 0.0
    foreach gate $gates {
        set name [string map {\\ ""} [$gate getName]]
        set stop [dict get $tap_of $name]
        set pins [gate_registers $gate]
        if {![llength $pins]} continue
        set late [expr {[mean [lmap pin $pins { clock_arrival $pin slow }]] - [dict get $tap_means $stop]}]
        set worst [expr {max($worst, abs($late))}]
        if {abs($late) <= $tap_tolerance} continue
        set clock_pin [get_pins $name/CLK]
        if {$late < 0} {
            # early: a delay cell ahead of the gate, where it leaves the gap smaller
            if {abs($late + $gate_delay_step) >= abs($late)} continue
            insert_buffer -buffer_cell $delay_cell -load_pins $clock_pin \
                -buffer_name clk_gate_delay_$gate_delay_count -net_name clk_gate_wire_$gate_delay_count
            incr gate_delay_count
            incr moved
            continue
        }
        # late: the net up the tree that leaves the smallest gap, if smaller
        set now [clock_arrival $clock_pin slow]
        set best ""
        set best_gap [expr {abs($late)}]
        foreach candidate [lrange [nets_to_tap $gate $stop] 1 end] {
            lassign $candidate net driver
            set gap [expr {abs($late - ($now - [clock_arrival $driver slow]))}]
            if {$gap < $best_gap} { set best $net; set best_gap $gap }
        }
        if {$best eq ""} continue
        set iterm [$gate findITerm CLK]
        $iterm disconnect
        $iterm connect $best
        incr moved
    }
    set removed [remove_unloaded_clock_buffers]
    puts [format "Clock gates: round %d, %d of %d gates moved or delayed, %d tree buffers removed, worst gap %.1f ps before" \
        $round $moved [llength $gates] $removed $worst]
    if {!$moved} break
    estimate_parasitics -placement
}

# taps delayed to the stops' own insertion
# The tap's registers should see clk when the stop's registers do: the stop pin's
# arrival plus the stop's insertion delay, at the slow corner. Buffers go in
# ahead of the tap one at a time, each only where it brings the gap nearer
# zero, so a tap ends within half a buffer's delay of its stop. One delay cell
# adds some 28 ps at the slow corner. The match follows the gates' moves,
# which load the taps' trees and made them some 15 ps later.
for {set round 0} {$round < 24} {incr round} {
    set arrivals [dict get [tap_arrivals] slow]
    set changed 0
    for {set stop 0} {$stop < $stop_count} {incr stop} {
        set wanted [expr {[clock_arrival [get_pins u_stop_$stop/clk] slow] + [dict get $stop_insertion slow]}]
        set gap [expr {$wanted - [mean [dict get $arrivals $stop]]}]
        if {$gap > $tap_tolerance && abs($gap - $delay_step) < $gap} {
            insert_buffer -buffer_cell $delay_cell -load_pins [get_pins clk_tap_$stop/A] \
                -buffer_name clk_tap_delay_$stop -net_name clk_tap_wire_$stop
            set changed 1
        }
    }
    if {!$changed} break
    estimate_parasitics -placement
}
puts "Clock trunk: taps matched in $round rounds"

# pclk and tck delayed to clk
# In shift and capture the tester drives all three clock pins from one clock,
# so the paths between the domains hold only if the pclk and tck registers see
# the edge when the top's clk registers do. Buffers go in ahead of each tree's
# root one at a time, until the gap at the slow corner is under half a
# buffer's delay.
proc sink_mean {clock scene} {
    mean [dict values [dict get [::clock_arrival::sinks $clock] $scene]]
}
foreach port {pclk tck} {
    set net [[$block findBTerm $port] getNet]
    for {set round 0} {$round < 40} {incr round} {
        set gap [expr {[sink_mean clk slow] - [sink_mean $port slow]}]
        if {$gap <= $tap_tolerance} break
        set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
        insert_buffer -buffer_cell $delay_cell -load_pins $loads \
            -buffer_name ${port}_delay_$round -net_name ${port}_delay_wire_$round
        estimate_parasitics -placement
    }
    puts [format "Clock trunk: %s delayed by %d buffers to %.1f ps of clk at the slow corner" $port $round $gap]
}

read_sdc $::env(LAYOUT_SDC)
estimate_parasitics -placement
puts "Clock tree as built"
report_clock_arrivals tree
report_clock_skew
report_clock_skew -hold
report_stage tree

# repair
# Hold is repaired with scan_en free, so shift paths get their padding too.
repair_design
repair_timing -setup -setup_margin 20
repair_hold_with_hold_cells -hold_margin $hold_margin -hold_missed_only
detailed_placement
check_placement
global_connect

save_stage cts

estimate_parasitics -placement
report_design_area
report_cells cts
puts "Clock tree after repair"
report_clock_arrivals repaired
report_clock_skew
report_stage repaired
