# Scan flops in place of the plain ones

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0
set unswapped {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![$master isSequential]} continue
    if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> edge drive flavour]} {
        if {[regexp {^DFF} [$master getName]]} { lappend unswapped [$inst getName] }
        continue
    }
    # The kit's scan flops drive QN alone, as the plain ones do, so each swap keeps
    # its nets. SI stays open until the chains are stitched after global placement.
    set scan_master [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}
if {[llength $unswapped]} {
    error "flops with no scan twin: [lrange $unswapped 0 9]"
}
puts "Scan swap: $swapped flops"

# Clock gates from synthesis come with their test input tied low. It goes onto
# scan_en, so that shift clocks every flop behind a gate.
set retied 0
set ties {}
foreach inst [$block getInsts] {
    if {![string match ICGx* [[$inst getMaster] getName]]} continue
    set test [$inst findITerm SE]
    set net [$test getNet]
    if {$net eq $scan_enable} continue
    if {$net ne "NULL"} { dict set ties [$net getName] $net }
    $test disconnect
    $test connect $scan_enable
    incr retied
}
dict for {name net} $ties {
    set loads 0
    set drivers {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { lappend drivers [$term getInst] } else { incr loads }
    }
    if {$loads == 0} {
        foreach driver $drivers { odb::dbInst_destroy $driver }
        odb::dbNet_destroy $net
    }
}
puts "Scan swap: $retied clock gates take scan_en"
