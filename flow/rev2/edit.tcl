# Revision 2, first step: the new connections on release 1.2's final row, with
# the wires of every changed net removed

source flow/row/setup.tcl
source flow/rev2/change.tcl

read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc inst_centre {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc find_iterm {inst_name pin} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} { error "no instance $inst_name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "no pin $pin on $inst_name" }
    return $iterm
}

# Cells that the new logic connects to
set anchors {}
foreach name $eco_inputs {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "no net $name in the base" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend anchors [$iterm getInst] }
    }
}
foreach {inst_name pin net_name} $eco_moves {
    if {[string match u_tap.* $inst_name]} continue
    lappend anchors [$block findInst $inst_name]
}

# Spare group: of the groups whose gates are all unused (every input on the
# group's own ties, every output open), the one nearest these cells
set groups {}
foreach inst [$block getInsts] {
    if {[regexp "^(${spare_prefix}\\d+)_(\\w+)$" [$inst getName] -> group kind] && ![string match tie_* $kind]} {
        dict lappend groups $group $inst
    }
}
set candidates {}
dict for {group cells} $groups {
    set unused 1
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {[$iterm isOutputSignal]} {
                if {$net ne "NULL"} { set unused 0 }
            } elseif {[[$iterm getMTerm] getName] ne "CLK"} {
                if {$net eq "NULL" || [$net getName] ni [list ${group}_low ${group}_high]} { set unused 0 }
            }
        }
    }
    if {!$unused} continue
    lassign [inst_centre [lindex $cells 0]] group_x group_y
    set distance 0.0
    foreach inst $anchors {
        lassign [inst_centre $inst] x y
        set distance [expr {$distance + abs($x - $group_x) + abs($y - $group_y)}]
    }
    lappend candidates [list $group [expr {$distance / [llength $anchors]}] $group_x $group_y]
}
set candidates [lsort -real -index 1 $candidates]
set group [lindex $candidates 0 0]
puts "Revision 2: spare group $group, mean distance [format %.1f [lindex $candidates 0 1]] um to [llength $anchors] cells"

# Connections
set changed_nets {}
set pin_rows {}
proc connect_pin {iterm net_name} {
    global block changed_nets pin_rows
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
        dict set changed_nets $net_name "new"
    }
    set old [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    # Spares and revision cells are dont_touch against repair; they keep the
    # mark once connected.
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        if {[$old getName] eq $net_name} { error "[$inst getName]/$pin is already on $net_name" }
        dict lappend changed_nets [$old getName] "loses [$inst getName]/$pin"
        set keep_old [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $keep_old
    }
    set keep_net [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $keep_net
    $inst setDoNotTouch $keep
    dict lappend changed_nets $net_name "gains [$inst getName]/$pin"
    lappend pin_rows [list [$inst getName] [[$inst getMaster] getName] $pin $net_name]
}
foreach {kind pin net_name} $eco_gates {
    connect_pin [find_iterm ${group}_$kind $pin] $net_name
}
foreach {inst_name pin net_name} $eco_moves {
    connect_pin [find_iterm $inst_name $pin] $net_name
}

# Wires of the changed nets go; the router lays them again.
dict for {net_name reasons} $changed_nets {
    set wire [[$block findNet $net_name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# Report of the change
set report [open $::env(ECO_REPORT) w]
puts $report "# Revision 2 change on release 1.2's row, written by flow/rev2/edit.tcl"
puts $report "# spare group candidates (group, mean distance um to the cells it joins, x, y), nearest first:"
foreach candidate [lrange $candidates 0 4] {
    puts $report "#   [format {%s %.1f %.3f %.3f} {*}$candidate]"
}
puts $report "# pin: instance, master, pin, net after the change"
foreach row $pin_rows {
    puts $report [join [concat pin $row] \t]
}
puts $report "# net: every net routed again, and why"
dict for {net_name reasons} $changed_nets {
    puts $report [join [list net $net_name [join $reasons ", "]] \t]
}
close $report
puts "Revision 2: [llength $pin_rows] pins connected, [dict size $changed_nets] nets to route"

write_db $::env(STAGE_DIR)/edit.odb
write_def $::env(STAGE_DIR)/edit.def
