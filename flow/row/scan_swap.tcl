# Scan flops in place of the plain ones

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0
set kept {}
set unswapped {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![$master isSequential]} continue
    # The TAP's asynchronous-clear flops, its start toggle and the reset
    # synchronizers have no scan twin and stay off the chains.
    if {[regexp {^DFFASR} [$master getName]]} {
        lappend kept [$inst getName]
        continue
    }
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> edge drive flavour]} {
        if {[regexp {^DFF} [$master getName]]} { lappend unswapped [$inst getName] }
        continue
    }
    set scan_master [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set location [$inst getLocation]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set region [$inst getRegion]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    if {$region ne "NULL"} { $region addInst $flop }
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}
if {[llength $unswapped]} {
    error "flops with no scan twin: [lrange $unswapped 0 9]"
}
puts "Scan swap: $swapped flops, [llength $kept] asynchronous-clear flops left off the chains"
