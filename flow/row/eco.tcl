# Row ECO: on sign-off's extracted wires, a repair of only what it reports failing, then an incremental route

source flow/common/save.tcl
source $::env(LAYOUT_HOOKS)
source flow/common/report_cells.tcl
source flow/common/power_recovery.tcl
source flow/stop/report_stage.tcl
source flow/row/setup.tcl
source flow/row/corners.tcl
source flow/row/port_buffers.tcl

read_db $::env(STAGE_DIR)/final.odb
set ::clock_tree_built 1
read_sdc -mode layout $::env(LAYOUT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] low high

set reports $::env(STAGE_DIR)/reports
file mkdir $reports
set block [ord::get_db_block]

# As in routing, repair is kept off the tile and ring ports' nets. They are freed again
# before their wires are laid anew.
set tile_nets [get_nets -of_objects [get_ports tile_*]]
set_dont_touch $tile_nets
set_dont_touch [tile_port_buffers]
set ring_nets [get_nets -of_objects [get_ports ring_*]]
set_dont_touch $ring_nets
set_dont_touch [ring_port_buffers]

# sign-off's items
set items_file [open $::env(ECO_ITEMS)]
set read_counts [dict create]
set failing [dict create]
foreach line [split [read $items_file] \n] {
    if {[regexp {^# read (\S+) (\d+) (\d+)$} $line -> class count missed]} {
        dict set read_counts $class [list $count $missed]
    } elseif {$line ne "" && ![string match "#*" $line]} {
        lassign [split $line \t] class mode corner value limit count detail
        dict lappend failing $class [list $mode $corner $value $limit $count $detail]
    }
}
close $items_file
foreach class {setup hold hold_end} {
    if {![dict exists $read_counts $class]} { error "$::env(ECO_ITEMS) has no count of $class items" }
}

proc failing_items {class} {
    global failing
    expr {[dict exists $failing $class] ? [dict get $failing $class] : {}}
}

if {[llength [failing_items hold]] && ![llength [failing_items hold_end]]} {
    error "$::env(ECO_ITEMS) has failing hold items but no end short of hold"
}

# margins
# Setup is repaired only where sign-off saw a miss, and then past the flow's
# own 5 ps by the worst miss. Hold is mended end by end, further down.
# Setup is repaired where sign-off saw a miss, or where the worst slack is
# short of the release's +10 ps: to 15 ps, 5 ps past that target, and further
# by the worst miss.
set setup_target 15
set setup_margin $setup_target
set modes {}
foreach item [failing_items setup] {
    lassign $item mode corner value
    set setup_margin [expr {max($setup_margin, $setup_target + int(ceil(-1000.0 * $value)))}]
    if {$mode ni $modes} { lappend modes $mode }
}
foreach item [concat [failing_items hold] [failing_items hold_end]] {
    set mode [lindex $item 0]
    if {$mode ni $modes} { lappend modes $mode }
}
# Every mode is loaded, since the power recovery below keeps the setup margin
# in each of them.
foreach mode {func mbist shift capture} {
    if {$mode ni $modes} { lappend modes $mode }
}
set slew_margin 0
set cap_margin 0
if {[llength [failing_items slew]]} { set slew_margin 10 }
if {[llength [failing_items capacitance]]} { set cap_margin 10 }
foreach class {slew capacitance fanout} {
    foreach item [failing_items $class] {
        set mode [lindex $item 0]
        if {$mode ni $modes} { lappend modes $mode }
    }
}

# sign-off's parasitics, and each failing mode's constraints in a mode of its own
set parasitics $::env(ECO_PARASITICS)
set spef_files {slow SS.spef fast FF.spef}
foreach corner $corners {
    read_spef -corner $corner $parasitics/[dict get $spef_files $corner]
}
if {[llength $modes]} {
    foreach corner $corners {
        read_spef -name $corner $parasitics/[dict get $spef_files $corner]
    }
}
set sdc_dir [file dirname $::env(LAYOUT_SDC)]
foreach mode $modes {
    read_sdc -mode $mode $sdc_dir/$mode.sdc
    foreach corner $corners {
        set code [dict get {slow _SS_ fast _FF_ typical _TT_} $corner]
        set liberty [lmap file $::env(CELL_LIBS) { string map [list _SS_ $code] $file }]
        lappend liberty {*}[lmap file $::env(MACRO_LIBS) { string map [list ring_stop_slow.lib ring_stop_$corner.lib] $file }]
        define_scene ${mode}_$corner -mode $mode -spef $corner -liberty $liberty
    }
}
set_mode layout

proc slack_lines {label} {
    set lines {}
    foreach scene [sta::scenes] {
        foreach side {max min} name {setup hold} {
            set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
            lappend lines [format "Slack %s %s %s: worst %.1f ps, total %.1f ps" $label [$scene name] $name $worst $total]
        }
    }
    puts [join $lines \n]
    return $lines
}
set slack_before [slack_lines signoff]

proc worst_slack {side} {
    set worst 1e30
    foreach scene [sta::scenes] {
        set worst [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_scene $scene $side]])}]
    }
    return $worst
}
set setup_before [worst_slack max]
set hold_before [worst_slack min]

# spare and revision cells
# They carry dont_touch already. The stage stops all the same if one of them
# is removed, resized or moved, because a later metal change relies on them.
proc protected_cells {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name] && ![string match *u_revision_* $name]} continue
        dict set cells $name [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}
proc check_protected {before step} {
    set after [protected_cells]
    set touched {}
    dict for {name state} $before {
        if {![dict exists $after $name] || [dict get $after $name] ne $state} { lappend touched $name }
    }
    if {[llength $touched]} {
        error "ECO: after $step, [llength $touched] spare or revision cells were removed, resized or moved: [lrange $touched 0 9]"
    }
    puts "ECO: [dict size $before] spare and revision cells seen, none touched after $step"
}
set protected [protected_cells]
foreach name [dict keys $protected] { [$block findInst $name] setDoNotTouch 1 }

# hold, end by end
# Each end that sign-off reports short gets delay cells ahead of its pin until
# this session's slack there has grown by what the end lacks plus hold_guard.
# The session reads sign-off's parasitics, so its slack at those ends is close
# to sign-off's (the difference is printed for each end). The guard covers the
# new cell's wire, which the session only estimates.
set hold_guard 2.0

# power recovery: the worst setup slack that it leaves in this session, the
# sizes that a clock buffer behind a gate may step down through, and the hold
# floor under which an end that the new sizes leave short is mended as well
set recover_margin 25
set gated_clock_sizes {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
# (2 ps left one scan path between two snapshot registers behind different
# gates 0.8 ps short in sign-off, after their branches' buffers shrank)
set recover_hold_floor 5.0
set hold_cell_name BUFx2_ASAP7_75t_R
set hold_cell [lindex [get_lib_cells */$hold_cell_name] 0]
set hold_cells_per_end 6

proc end_slack {pin side scene} {
    set worst 1e30
    foreach path [find_timing_paths -to $pin -path_delay $side -scenes $scene] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

proc repair_hold_ends {ends} {
    global hold_guard hold_cell hold_cells_per_end setup_margin hold_lines
    set scene_names [lmap scene [sta::scenes] { $scene name }]
    set wanted [dict create]
    foreach end $ends {
        lassign $end mode corner value limit count detail
        set scene ${mode}_[dict get {SS slow FF fast TT typical} $corner]
        if {$scene ni $scene_names} { error "ECO: no scene $scene in this session to time [lindex $detail 0]" }
        dict lappend wanted [lindex $detail 0] [list $scene [expr {1000.0 * $value}]]
    }
    set added {}
    set hold_lines {}
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    dict for {name misses} $wanted {
        set pin [get_pins -quiet $name]
        set location {}
        if {[llength $pin]} {
            set box [[sta::sta_to_db_pin $pin] getBBox]
            set location [list -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]]
        } else {
            set pin [get_ports -quiet $name]
        }
        if {![llength $pin]} { error "ECO: the hold end $name is not in the design" }
        set starts {}
        foreach miss $misses {
            lassign $miss scene signoff
            set here [end_slack $pin min $scene]
            if {$here > 1e29} { error "ECO: no hold path to $name in $scene" }
            lappend starts [list $scene $signoff $here]
        }
        set cells {}
        while 1 {
            set short 0
            foreach start $starts {
                lassign $start scene signoff here
                if {[end_slack $pin min $scene] - $here < -$signoff + $hold_guard} { set short 1 }
            }
            if {!$short} break
            if {[llength $cells] == $hold_cells_per_end} {
                error "ECO: $hold_cells_per_end cells ahead of $name do not mend its hold miss"
            }
            set cell [insert_buffer -buffer_cell $hold_cell -load_pins $pin {*}$location \
                -buffer_name hold_eco -net_name hold_eco_net]
            lappend cells [get_full_name $cell]
        }
        set setup 1e30
        foreach scene [sta::scenes] {
            set setup [expr {min($setup, [end_slack $pin max [$scene name]])}]
        }
        foreach start $starts {
            lassign $start scene signoff here
            lappend hold_lines [format "%s in %s: sign-off %.1f ps, here %.1f ps (%+.1f), after %.1f ps; %d cells %s; setup here %.1f ps" \
                $name $scene $signoff $here [expr {$here - $signoff}] [end_slack $pin min $scene] [llength $cells] $cells $setup]
            puts "ECO hold end [lindex $hold_lines end]"
        }
        if {$setup < $setup_margin} {
            error "ECO: the hold cells ahead of $name leave it $setup ps of setup, under the margin of $setup_margin ps"
        }
        lappend added {*}$cells
    }
    return $added
}

# Cells by name with their master and place, nets by name with their pins, and the nets with a wire
proc layout_state {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set nets [dict create]
    set wired [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
        dict set nets [$net getName] [lsort $pins]
        if {[$net getWire] ne "NULL"} { dict set wired [$net getName] 1 }
    }
    list $cells $nets $wired
}

proc cell_changes {cells} {
    set added 0
    set resized 0
    set present 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $cells $name]} {
            incr added
        } else {
            incr present
            if {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} { incr resized }
        }
    }
    list $added [expr {[dict size $cells] - $present}] $resized
}

# The signal nets that the router's report names or that have two or more pins
# and no wire, and among them those left open
proc router_faults {drc_file} {
    set block [ord::get_db_block]
    set named {}
    set open {}
    set type ""
    set file [open $drc_file]
    foreach line [split [read $file] \n] {
        if {[regexp {^violation type: (.*)$} $line -> type]} continue
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
            lappend named $name
            if {$type in {Open Tie}} { lappend open $name }
        }
    }
    close $file
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend named [$net getName]
            lappend open [$net getName]
        }
    }
    set faulty {}
    foreach name [lsort -unique $named] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        lappend faulty $net
    }
    list $faulty [lsort -unique $open]
}

# A tile port's buffer is dont_touch, and odb refuses to disconnect its pins,
# so the pin that marks the net is the first one on another cell.
proc touch_net {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] isDoNotTouch]} continue
        $iterm disconnect
        $iterm connect $net
        return
    }
    error "no pin of [$net getName] is free to mark it for routing"
}

# edits
remove_fillers
lassign [layout_state] cells_before nets_before wired_before
global_route -start_incremental

set changes [dict create]
if {[llength [concat [failing_items slew] [failing_items capacitance] [failing_items fanout]]]} {
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
}
dict set changes design [cell_changes $cells_before]
if {[llength [failing_items setup]] || $setup_before < $setup_target} {
    repair_timing -setup -setup_margin $setup_margin
}
dict set changes setup [cell_changes $cells_before]
# ring inputs' hold padding trimmed
# The clock and routing stages pad hold on their estimates, and on the routed
# row a ring input kept some 55 ps of hold slack at FF behind four hold cells
# (ring_west_express_flit[170]). At SS that padding is some 280 ps, and a
# receiving row's inputs took 358 ps of its 336 ps ring budget against an
# abutting row at 1.2 GHz. Each hold cell behind a ring input's buffer steps
# down the hold cells' sizes while the input's least hold slack at FF stays
# at the floor and the guard, and no slew limit breaks.
proc ring_input_chain {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set cells {}
    for {set depth 0} {$depth < 12} {incr depth} {
        set loads {}
        foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend loads $iterm } }
        if {[llength $loads] != 1} { return {} }
        set inst [[lindex $loads 0] getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|HB)} $master]} {
            set end [get_pins [string map {\\ ""} [$inst getName]]/[[[lindex $loads 0] getMTerm] getName]]
            return [list $cells $end]
        }
        if {[string match HB* $master]} { lappend cells $inst }
        set net [[$inst findITerm Y] getNet]
    }
    return {}
}
set hold_sizes {HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R}
set ring_hold_floor [expr {$recover_hold_floor + $hold_guard}]
set trimmed 0
set trimmed_inputs 0
set unchained 0
set slews [slew_violations]
set hold_names [lmap name $hold_sizes { string cat */ $name }]
unset_dont_use [get_lib_cells $hold_names]
foreach port [get_ports {ring_west_local_valid ring_west_local_flit* ring_west_express_valid* ring_west_express_flit*
        ring_east_local_credit* ring_east_local_ready ring_east_express_credit* ring_east_express_ready*}] {
    set chain [ring_input_chain [get_full_name $port]]
    # an input that fans out to more than one cell keeps its padding
    if {![llength $chain]} { incr unchained; continue }
    lassign $chain cells end
    if {![llength $cells] || [least_hold $end] < $ring_hold_floor} continue
    set stepped 0
    foreach inst $cells {
        set name [string map {\\ ""} [$inst getName]]
        while 1 {
            set master [[$inst getMaster] getName]
            set at [lsearch -exact $hold_sizes $master]
            if {$at < 0 || $at == [llength $hold_sizes] - 1} break
            replace_cell $name [lindex $hold_sizes $at+1]
            if {[least_hold $end] >= $ring_hold_floor && [slew_violations] <= $slews} {
                incr stepped
                continue
            }
            replace_cell $name $master
            break
        }
    }
    incr trimmed $stepped
    if {$stepped} { incr trimmed_inputs }
}
set_dont_use [get_lib_cells $hold_names]
puts "ECO: ring inputs' hold cells stepped down $trimmed times at $trimmed_inputs inputs, least hold at FF kept at $ring_hold_floor ps; $unchained inputs fan out and were left"
dict set changes trim [cell_changes $cells_before]

# power recovery after routing (flow/common/power_recovery.tcl): data cells
# to a setup margin, then the clock buffers behind the counters' gates
set listed [lmap item [failing_items hold_end] { lindex $item 5 0 }]
set mean_before [mean_clock_arrival clk fast]
recover_data_cells $recover_margin
# Where the session's worst setup already lies under the margin (the row's
# func mode at SS read 13.3 ps here on one build, -1.6 ps on another), the
# clock buffers may still shrink, as long as that worst slack does not fall.
shrink_gated_clock_buffers $gated_clock_sizes [expr {min($recover_margin, [recovery_worst max])}] $recover_hold_floor
dict set changes recover [cell_changes $cells_before]
slack_lines recovered
# The port budgets count from the register nearest the mean clock arrival,
# which smaller clock buffers make later. This session keeps the reference
# that it read, so the paths from the inputs are taken short by that shift.
set input_shift [expr {max(0.0, [mean_clock_arrival clk fast] - $mean_before)}]
puts [format "ECO: mean clock arrival at FF %.1f ps before the recovery, later by %.1f ps after it" $mean_before $input_shift]
set near 0
foreach scene [sta::scenes] {
    if {![regexp {^(func|mbist|shift|capture)_fast$} [$scene name] -> mode]} continue
    set found {}
    foreach path [find_timing_paths -path_delay min -scenes [$scene name] -slack_max $recover_hold_floor \
            -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        lappend found [list $path 0.0]
    }
    if {$input_shift > 0} {
        foreach path [find_timing_paths -from [all_inputs] -path_delay min -scenes [$scene name] \
                -slack_max [expr {$recover_hold_floor + $input_shift}] -group_path_count 10000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint] {
            lappend found [list $path $input_shift]
        }
    }
    foreach entry $found {
        lassign $entry path shift
        set end [get_full_name [get_property $path endpoint]]
        set here [expr {[get_property $path slack] - $shift}]
        # listed floor - 2 ps short of this session's slack, so that the repair,
        # which adds what an end lacks plus the 2 ps guard, ends at the floor
        dict lappend failing hold_end [list $mode FF [expr {($here + 2.0 - $recover_hold_floor) / 1000.0}] 0 1 [list $end]]
        if {$end ni $listed} { lappend listed $end; incr near }
    }
}
puts "ECO: $near ends under the hold floor of $recover_hold_floor ps after the power recovery"
set hold_buffers [repair_hold_ends [failing_items hold_end]]
dict set changes hold [cell_changes $cells_before]
if {[llength [failing_items port_buffers]]} {
    buffer_bare_ports [lindex [get_lib_cells */BUFx4_ASAP7_75t_L] 0]
}
dict set changes ports [cell_changes $cells_before]
unset_dont_touch $tile_nets
unset_dont_touch $ring_nets

# Only new and resized cells are legalized, so that the rest keep their wires.
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
    if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement
check_protected $protected legalization

# A net whose pins changed or moved loses its wire. Each net that had a wire
# and now has none is then touched, so that the incremental global route gives
# it guides. The repair also takes the wires off nets that it tries and puts
# back (179 on the row). A port net whose wire runs off the die is routed
# anew as well, because the router cuts such wires on an incremental run: with
# the row's pins centred on the die edge it left 453 port nets open. The pins
# of both levels now lie inside the die, so this should find none.
lassign [layout_state] cells_after nets_after
set moved 0
dict for {name state} $cells_after {
    if {[dict exists $cells_before $name] && [lrange [dict get $cells_before $name] 1 end] ne [lrange $state 1 end]} { incr moved }
}
set die [$block getDieArea]
set changed_nets 0
set off_die_nets 0
set unwired 0
set rerouted 0
set new_nets 0
dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name]} {
        incr new_nets
        continue
    }
    set net [$block findNet $name]
    set changed [expr {$pins ne [dict get $nets_before $name]}]
    foreach pin $pins {
        if {$changed} break
        set inst [string range $pin 0 [string last / $pin]-1]
        set changed [expr {[dict get $cells_before $inst] ne [dict get $cells_after $inst]}]
    }
    set wire [$net getWire]
    if {$changed} {
        incr changed_nets
    } elseif {$wire ne "NULL" && [llength [$net getBTerms]]} {
        set box [$wire getBBox]
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            set changed 1
            incr off_die_nets
        }
    }
    if {$changed && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    if {[$net getWire] ne "NULL" || ![dict exists $wired_before $name]} continue
    touch_net $net
    incr rerouted
    if {!$changed} { incr unwired }
}
puts "ECO: $moved cells moved, $changed_nets nets changed, $new_nets new, $off_die_nets port nets off the die, $rerouted nets to route again"

# route, then again for what the router left faulty
# Each further round routes anew the nets that the last one named in its
# report or left without wire. A net still open after the last round stops the
# stage.
set route_rounds 4
set rounds {}
set round_changed [expr {$changed_nets + $new_nets}]
set round_routed [expr {$rerouted + $new_nets}]
set violations 0
set open_nets {}
if {!$round_changed && !$round_routed} {
    puts "Router: not run, since no net changed"
}
for {set round 1} {$round_changed + $round_routed > 0} {incr round} {
    global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
    detailed_route -top_routing_layer $high -output_drc $reports/eco_drc.rpt -verbose 1
    set violations [detailed_route_num_drvs]
    lassign [router_faults $reports/eco_drc.rpt] faulty open_nets
    puts "Router: round $round, $round_changed nets changed, $round_routed routed, $violations violations left, [llength $open_nets] nets open"
    lappend rounds [list $round $round_changed $round_routed $violations [llength $open_nets]]
    if {![llength $faulty] || $round == $route_rounds} break
    global_route -start_incremental
    foreach net $faulty {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        touch_net $net
    }
    set round_changed 0
    set round_routed [llength $faulty]
}
set wiring_faults [wiring_faults]
puts "Router: $violations violations left, $wiring_faults wiring faults, [llength $open_nets] nets open after [llength $rounds] route rounds"

# fill and supply
set fillers {}
foreach flavour {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend fillers ${cell}_ASAP7_75t_$flavour }
}
filler_placement $fillers
check_placement
global_connect
set antenna_faults [check_antennas -report_file $reports/eco_antenna.rpt]
puts "Antenna: $antenna_faults nets break the rules"
check_protected $protected fill
save_stage eco
write_verilog -remove_cells [list $tap_cell] $::env(STAGE_DIR)/eco.v

# record
set actions [dict create \
    setup "repair_timing -setup if any fails, margin $setup_margin ps" \
    hold "a $hold_cell_name at a time ahead of each end short, to what it lacks plus $hold_guard ps" \
    slew "repair_design if any fails, slew margin $slew_margin %" \
    capacitance "repair_design if any fails, capacitance margin $cap_margin %" \
    fanout "repair_design if any fails" \
    port_buffers [expr {[llength [failing_items port_buffers]] ? "buffer at each bare port" : "none"}] \
    clock "none: sizing and buffering do not mend pulse width or period" \
    hold_end "each end that the failing hold items count, mended as hold"]
dict set actions recover "power recovery on every scene: data cells to a setup margin of $recover_margin ps, clock buffers behind gates one size at a time"
set record [open $reports/eco.txt w]
puts $record "ECO of $top on $::env(STAGE_DIR)/final.odb"
puts $record "Items: $::env(ECO_ITEMS)"
puts $record "Parasitics before the ECO: $parasitics (sign-off's)"
puts $record "Modes timed: layout[join [lmap mode $modes { string cat ", " $mode }] {}]\n"
puts $record [format "%-13s %5s %8s  %s" class read failing action]
dict for {class counts} $read_counts {
    lassign $counts count missed
    set action [expr {[dict exists $actions $class] ? [dict get $actions $class] : "none"}]
    puts $record [format "%-13s %5d %8d  %s" $class $count $missed $action]
}
puts $record "\nFailing items read:"
if {![dict size $failing]} { puts $record "  none" }
dict for {class items} $failing {
    foreach item $items {
        lassign $item mode corner value limit count detail
        puts $record "  $class $mode $corner: $value (limit $limit), $count failing; $detail"
    }
}
puts $record "\nCells changed, counted after each step (added, removed, resized since the start):"
dict for {step counts} $changes {
    puts $record [format "  %-8s %s" $step [join [lmap label {added removed resized} count $counts { string cat "$count $label" }] {, }]]
}
set added [llength [lmap name [dict keys $cells_after] { if {[dict exists $cells_before $name]} continue; set name }]]
set removed [llength [lmap name [dict keys $cells_before] { if {[dict exists $cells_after $name]} continue; set name }]]
set resized [llength [lmap name [dict keys $cells_after] {
    if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] eq [lindex [dict get $cells_after $name] 0]} continue
    set name
}]]
puts $record "\nHold ends short in sign-off, timed here on its parasitics (guard $hold_guard ps):"
if {![llength $hold_lines]} { puts $record "  none, so no hold repair ran" }
foreach line $hold_lines { puts $record "  $line" }
puts $record "Hold buffers added: [llength $hold_buffers][expr {[llength $hold_buffers] ? ": $hold_buffers" : ""}]"
puts $record "Spare and revision cells: [dict size $protected] seen, none removed, resized or moved"
puts $record "\nTotal: $added cells added, $removed removed, $resized resized, $moved moved by legalization"
puts $record "Nets: $changed_nets changed or moved, $new_nets new, $unwired more unwired by the repair, $off_die_nets port nets off the die"
puts $record "\nRoute rounds (the first routes the changed, new and unwired nets and the port nets off the die, each further one the nets that the last left faulty):"
puts $record [format "  %5s %8s %8s %11s %5s" round changed routed violations open]
foreach entry $rounds { puts $record [format "  %5d %8d %8d %11d %5d" {*}$entry] }
if {![llength $rounds]} { puts $record "  none, since no net changed" }
puts $record "Router: $violations violations left, $wiring_faults wiring faults, [llength $open_nets] nets open; antenna: $antenna_faults nets break the rules"
puts $record "\nBefore, on sign-off's parasitics:\n  [join $slack_before "\n  "]"
if {$violations || $antenna_faults || $wiring_faults || [llength $open_nets]} {
    close $record
    error "the ECO's route leaves $violations violations, $wiring_faults wiring faults, [llength $open_nets] open nets ([lrange $open_nets 0 4]) and $antenna_faults antenna faults: see $reports/eco_drc.rpt"
}

# timing on extracted wires, after the databases, since extraction drops the router's patches
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/eco.spef
read_spef $::env(STAGE_DIR)/eco.spef
report_cells eco
set slack_after [slack_lines eco]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts $record "After, extracted here (via resistance as in the rules, not as sign-off sets it):\n  [join $slack_after "\n  "]"
set summary [format "ECO: hold buffers added %d; setup worst before %.1f ps, after %.1f ps; hold worst before %.1f ps, after %.1f ps" \
    [llength $hold_buffers] $setup_before [worst_slack max] $hold_before [worst_slack min]]
puts $summary
puts $record "\n$summary"
close $record
