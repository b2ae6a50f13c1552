# Row scan chains by location, balanced against the stops' own segments

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# stop segments
# Every stop carries the same sixteen segments, so chain k holds eight copies of
# the stop's segment k.
set stop_flops {}
set order [open $stop_chain_order]
while {[gets $order line] >= 0} {
    if {[string match #* $line] || [llength $line] != 3} continue
    lassign $line chain position name
    if {[string match *scan_in* $name] || [string match *scan_out* $name] || [string match scan_lockup_* $name]} continue
    dict incr stop_flops $chain
}
close $order
if {[dict size $stop_flops] != $scan_chains} { error "$stop_chain_order holds [dict size $stop_flops] chains" }

# top scan flops by clock and place
set stop_west [[$block findInst u_stop_0] getBBox]
set stop_east [[$block findInst u_stop_[expr {$stop_count - 1}]] getBBox]
set groups {west {} east {} strip {} pclk {} tck {}}
foreach inst [$block getInsts] {
    if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set clock [[$inst findITerm CLK] getNet]
    # behind a clock gate, the gate's own clock
    while 1 {
        set gate {}
        foreach term [$clock getITerms] {
            if {[$term isOutputSignal] && [string match ICGx* [[[$term getInst] getMaster] getName]]} { set gate [$term getInst] }
        }
        if {$gate eq ""} break
        set clock [[$gate findITerm CLK] getNet]
    }
    set clock [$clock getName]
    switch -- $clock {
        clk {
            if {$x < [$stop_west xMin]} {
                set group west
            } elseif {$x > [$stop_east xMax]} {
                set group east
            } else {
                set group strip
            }
        }
        pclk - tck { set group $clock }
        default { error "scan flop [$inst getName] on clock net $clock" }
    }
    dict lappend groups $group [list $inst $x $y]
}
set top_count 0
dict for {group flops} $groups {
    if {[llength $flops] < $scan_chains} { error "[llength $flops] $group flops for $scan_chains chains" }
    incr top_count [llength $flops]
}

# Top flops of each chain, so that every chain holds the same number of flops
# over the whole row, give or take one.
set row_count [expr {$top_count + $stop_count * [tcl::mathop::+ {*}[dict values $stop_flops]]}]
set per_chain [expr {$row_count / $scan_chains}]
set spare [expr {$row_count % $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    dict set top_length $chain [expr {$per_chain + ($chain < $spare) - $stop_count * [dict get $stop_flops $chain]}]
}

# Splits a list into count runs of near-equal length, or of the given lengths.
proc split_runs {items count {lengths {}}} {
    set runs {}
    set first 0
    for {set index 0} {$index < $count} {incr index} {
        if {[llength $lengths]} {
            set length [lindex $lengths $index]
        } else {
            set length [expr {[llength $items] / $count + ($index < [llength $items] % $count)}]
        }
        lappend runs [lrange $items $first [expr {$first + $length - 1}]]
        incr first $length
    }
    return $runs
}

# Chains in the order of their pins' heights on a stop's edge
proc chains_by_height {inst port count} {
    set heights {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set box [[$inst findITerm "$port\[$chain\]"] getBBox]
        lappend heights [list $chain [$box yMin]]
    }
    lmap entry [lsort -integer -index 1 $heights] { lindex $entry 0 }
}

# Column flops in stripes from south to north, each facing its chain's pin on
# the end stop; strip flops in runs from west to east.
set segments {}
set west_chains [chains_by_height [$block findInst u_stop_0] west_scan_in $scan_chains]
foreach chain $west_chains run [split_runs [lsort -integer -index 2 [dict get $groups west]] $scan_chains] {
    dict set segments $chain west [lsort -integer -index 2 $run]
}
set east_chains [chains_by_height [$block findInst u_stop_[expr {$stop_count - 1}]] east_scan_out $scan_chains]
foreach chain $east_chains run [split_runs [lsort -integer -index 2 [dict get $groups east]] $scan_chains] {
    dict set segments $chain east [lsort -integer -decreasing -index 2 $run]
}
foreach group {pclk tck} {
    set chain 0
    foreach run [split_runs [lsort -integer -index 1 [dict get $groups $group]] $scan_chains] {
        dict set segments $chain $group $run
        incr chain
    }
}
set strip_lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [dict get $top_length $chain]
    foreach group {west east pclk tck} { incr length -[llength [dict get $segments $chain $group]] }
    if {$length < 1} { error "chain $chain has no room for strip flops" }
    lappend strip_lengths $length
}
if {[tcl::mathop::+ {*}$strip_lengths] != [llength [dict get $groups strip]]} { error "strip flops do not add up" }
set chain 0
foreach run [split_runs [lsort -integer -index 1 [dict get $groups strip]] $scan_chains $strip_lengths] {
    dict set segments $chain strip $run
    incr chain
}

proc port_net {block name} {
    set term [$block findBTerm $name]
    if {$term eq "NULL"} { error "no port $name" }
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $term connect $net
    }
    return $net
}

proc output_net {block inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# A synchronizer's first stage must feed only its second stage, so it never
# ends a segment.
proc segment_flops {segment} {
    set flops [lmap entry $segment { lindex $entry 0 }]
    if {[llength $flops] > 1 && [regexp {meta_q} [[lindex $flops end] getName]]} {
        set flops [linsert [lrange $flops 0 end-2] end [lindex $flops end] [lindex $flops end-1]]
    }
    return $flops
}

# A flop whose clock net a clock gate drives
proc gated_flop {flop} {
    foreach term [[[$flop findITerm CLK] getNet] getITerms] {
        if {[$term isOutputSignal] && [string match ICGx* [[[$term getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

set lockup_master [[ord::get_db] findMaster $lockup_cell]
set lockup_width [$lockup_master getWidth]
proc lockup {block master name clock at} {
    set latch [odb::dbInst_create $block $master $name]
    [$latch findITerm CLK] connect [$block findNet $clock]
    $latch setLocation {*}$at
    $latch setPlacementStatus PLACED
    return $latch
}

set file [open $::env(STAGE_DIR)/scan_chains.txt w]
puts $file "# Scan chains of the row, stitched by location; written by flow/row/scan_stitch.tcl"
puts $file "# chain position instance \[flops\]: one position for each element, a stop's segment in one line with its flop count"
set stop_first [$block findInst u_stop_0]
set stop_last [$block findInst u_stop_[expr {$stop_count - 1}]]
set ties {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set position 0
    set flops 0
    puts $file "$chain $position scan_in\[$chain\]"

    # west column, then a clk lockup ahead of stop 0
    set previous [port_net $block "scan_in\[$chain\]"]
    set stop_input [$stop_first findITerm "west_scan_in\[$chain\]"]
    $stop_input disconnect
    foreach flop [segment_flops [dict get $segments $chain west]] {
        [$flop findITerm SI] connect $previous
        set previous [output_net $block $flop QN]
        puts $file "$chain [incr position] [$flop getName]"
        incr flops
    }
    set pin_box [$stop_input getBBox]
    set latch [lockup $block $lockup_master scan_lockup_west_$chain clk \
        [list [expr {[$pin_box xMin] - 4 * $lockup_width}] [$pin_box yMin]]]
    [$latch findITerm D] connect $previous
    set previous [odb::dbNet_create $block scan_west_$chain]
    [$latch findITerm Q] connect $previous
    $stop_input connect $previous
    puts $file "$chain [incr position] [$latch getName]"

    # the stops, each ending its segment in its own lockup latch
    for {set stop 0} {$stop < $stop_count} {incr stop} {
        puts $file "$chain [incr position] u_stop_$stop [dict get $stop_flops $chain]"
        incr flops [dict get $stop_flops $chain]
    }
    set previous [output_net $block $stop_last "east_scan_out\[$chain\]"]

    # east column, then the strip's pclk and tck flops, each segment closed by a
    # lockup latch on its own clock before the next domain
    foreach group {east pclk tck} clock {clk pclk tck} {
        set last ""
        foreach flop [segment_flops [dict get $segments $chain $group]] {
            [$flop findITerm SI] connect $previous
            set previous [output_net $block $flop QN]
            puts $file "$chain [incr position] [$flop getName]"
            incr flops
            set last $flop
        }
        set latch [lockup $block $lockup_master scan_lockup_${group}_$chain $clock [$last getLocation]]
        [$latch findITerm D] connect $previous
        set previous [odb::dbNet_create $block scan_${group}_$chain]
        [$latch findITerm Q] connect $previous
        puts $file "$chain [incr position] [$latch getName]"
    }

    # strip clk flops, west to east, to scan_out
    # The last one drives scan_out, whose budget counts from its clock. A flop
    # behind a clock gate sees clk up to 80 ps late (the counters'), which
    # broke sign-off's port skew limit, so the segment ends on its last flop
    # that no gate clocks (and that is no synchronizer's first stage).
    set strip_flops [segment_flops [dict get $segments $chain strip]]
    set last_free -1
    for {set at [expr {[llength $strip_flops] - 1}]} {$at >= 0} {incr at -1} {
        set flop [lindex $strip_flops $at]
        if {![gated_flop $flop] && ![regexp {meta_q} [$flop getName]]} { set last_free $at; break }
    }
    if {$last_free < 0} { error "chain $chain has no strip flop outside the clock gates to end on" }
    set strip_flops [concat [lreplace $strip_flops $last_free $last_free] [list [lindex $strip_flops $last_free]]]
    foreach flop $strip_flops {
        [$flop findITerm SI] connect $previous
        set previous [output_net $block $flop QN]
        puts $file "$chain [incr position] [$flop getName]"
        incr flops
    }

    # The RTL ties the scan outputs low: the port leaves its tie net for the
    # last flop's output.
    set out_term [$block findBTerm "scan_out\[$chain\]"]
    set tied [$out_term getNet]
    if {$tied ne "NULL"} {
        $out_term disconnect
        lappend ties $tied
    }
    $out_term connect $previous
    puts $file "$chain [incr position] scan_out\[$chain\]"
    dict set lengths $chain $flops
}
close $file

# tie cells left without a load
foreach net [lsort -unique $ties] {
    if {[llength [$net getBTerms]]} continue
    set loads 0
    foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { incr loads } }
    if {$loads} continue
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach other [$driver getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set used 1 }
        }
        if {!$used} { odb::dbInst_destroy $driver }
    }
    odb::dbNet_destroy $net
}

set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
set longest [tcl::mathfunc::max {*}[dict values $lengths]]
puts [format "Scan stitch: %d top flops and %d stop flops in %d chains of %d to %d flops (%.2f%% apart), %d lockup latches at the top" \
    $top_count [expr {$row_count - $top_count}] $scan_chains $shortest $longest \
    [expr {100.0 * ($longest - $shortest) / $shortest}] [expr {4 * $scan_chains}]]
dict for {group flops} $groups { puts "Scan stitch: [llength $flops] $group flops" }
