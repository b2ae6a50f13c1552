# Scan chains by location: stripes of equal count from south to north, each stitched west to east

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

set flops {}
foreach inst [$block getInsts] {
    if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
}
set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
set count [llength $flops]
if {$count < $scan_chains} { error "$count scan flops for $scan_chains chains" }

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

set order_file [open $::env(STAGE_DIR)/scan_chains.txt w]
puts $order_file "# Scan chains of the stop, stitched by location; written by flow/stop/scan_stitch.tcl"
puts $order_file "# chain position instance"
set lockup_master [[ord::get_db] findMaster $lockup_cell]
set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [expr {$count / $scan_chains + ($chain < $count % $scan_chains)}]
    set stripe [lsort -integer -index 1 [lrange $flops $first [expr {$first + $length - 1}]]]
    incr first $length

    # A synchronizer's first stage must feed only its second stage, so it never ends a chain.
    if {[regexp {meta} [[lindex $stripe end 0] getName]]} {
        set stripe [linsert [lrange $stripe 0 end-2] end [lindex $stripe end] [lindex $stripe end-1]]
    }

    set previous [port_net $block "west_scan_in\[$chain\]"]
    set position 0
    puts $order_file "$chain $position west_scan_in\[$chain\]"
    foreach entry $stripe {
        set flop [lindex $entry 0]
        [$flop findITerm SI] connect $previous
        set previous [output_net $block $flop QN]
        puts $order_file "$chain [incr position] [$flop getName]"
    }

    # The lockup latch opens on the falling edge, so the next partition's first flop
    # takes the data on the following rising edge whatever the skew between them.
    set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
    [$lockup findITerm D] connect $previous
    [$lockup findITerm CLK] connect $clock_net
    puts $order_file "$chain [incr position] scan_lockup_$chain"

    # The latch has half a period to reach the next stop, so it stands at its port.
    set out_term [$block findBTerm "east_scan_out\[$chain\]"]
    set pin_box [$out_term getBBox]
    set lockup_width [[$lockup getMaster] getWidth]
    $lockup setLocation [expr {[$pin_box xMin] - 4 * $lockup_width}] [$pin_box yMin]
    $lockup setPlacementStatus PLACED

    # The RTL ties the scan outputs low; the latch takes the port's net from the tie cell.
    set out_net [port_net $block "east_scan_out\[$chain\]"]
    foreach iterm [$out_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach other [$driver getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set used 1 }
        }
        if {!$used} { odb::dbInst_destroy $driver }
    }
    [$lockup findITerm Q] connect $out_net
    puts $order_file "$chain [incr position] east_scan_out\[$chain\]"
}
close $order_file
puts "Scan stitch: $count flops in $scan_chains chains of [expr {$count / $scan_chains}] to [expr {($count + $scan_chains - 1) / $scan_chains}]"
