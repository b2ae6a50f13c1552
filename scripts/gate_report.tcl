# Clock gates of one level, mode and corner, on the final netlist and sign-off's parasitics

set level $::env(GATES_LEVEL)
set top $::env(GATES_TOP)
set mode $::env(GATES_MODE)
set corner $::env(GATES_CORNER)
set netlist $::env(GATES_NETLIST)
set run $::env(GATES_RUN)
set sdc $::env(GATES_SDC)
set macros $::env(GATES_MACROS)
set label "$level $mode $corner"

proc fail {message} {
    puts "GATES $::label FAIL $message"
    exit 1
}

# inputs
set spef $run/parasitics/$corner.spef
set libraries {}
foreach file $::env(GATES_LIBS) {
    # Sign-off reads its own copy of a Liberty file where its run holds one (the
    # SEQ files, whose clock gates lose the conditions on their CLK to GCLK
    # arcs), so that copy is taken here.
    if {[file exists $run/liberty[file normalize $file]]} { set file $run/liberty[file normalize $file] }
    lappend libraries $file
}
foreach file [concat $netlist $spef $sdc $libraries] {
    if {![file readable $file] || [file size $file] == 0} { fail "missing or empty input $file" }
}

if {[catch {

if {[info commands suppress_message] ne ""} { suppress_message STA 1212 }
foreach file $libraries {
    puts "Liberty $file"
    read_liberty $file
}
read_verilog $netlist
link_design $top
foreach name $macros {
    if {![llength [get_lib_cells -quiet */$name]]} { fail "no Liberty view of macro $name" }
}

proc read_parasitics {} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::spef] 1]
    read_spef $::spef
    sta::set_path_divider /
}
read_parasitics

# The SDC helper tells macros from registers by the layout database, which sta
# lacks, so it would rank the macros' clock pins too and pick another
# -reference_pin than sign-off. It is given the macros by name once sourced.
proc name_macros {command code result operation} {
    if {[file tail [lindex $command end]] eq "sdc.tcl" && [info commands ::clock_arrival::macros] ne ""} {
        proc ::clock_arrival::macros {} [list return $::macros]
    }
}
trace add execution source leave name_macros

# constraints, as sign-off reads them
set ::clock_tree_built 1
set role [dict get {SS slow TT typical FF fast} $corner]
foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_ROLE $role SIGNOFF_MODE $mode] {
    set ::$name $value
    set ::env($name) $value
}
source $sdc
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
foreach key [lsort [array names ::clock_arrival::chosen]] { puts "Reference pin of [split $key ,]" }

# Sign-off reads the parasitics again after the SDC, because the timer keeps
# the reduced net models that an arrival query in the SDC built.
read_parasitics

# Every driver with a load must have parasitics, but for tie cells.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} { fail "unparsed parasitic annotation report" }
set unannotated {}
foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> driver]} continue
    set pin [get_pins -quiet $driver]
    if {$pin eq "" || [regexp {/(L|H)$} $driver]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} continue
    lappend unannotated $driver
}
if {[llength $unannotated]} {
    fail "[llength $unannotated] drivers without parasitics, such as [lrange $unannotated 0 4]"
}

# gates
set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
if {![llength $gates]} { fail "no clock gate in $netlist" }

# Flops and macros that each gate clocks, through buffers and inverters
set flops {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macros} continue
    dict set flops [get_full_name $pin] 1
}
proc sinks {pin} {
    set found {}
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { return {} }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set view [[$load instance] liberty_cell]
        if {$view ne "NULL" && ([$view is_buffer] || [$view is_inverter])} {
            lappend found {*}[sinks [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]]
        } else {
            lappend found $load
        }
    }
    return $found
}
set behind {}
set macro_gates 0
foreach gate $gates {
    set reached 0
    set clocks_macro 0
    foreach sink [sinks [get_pins -of_objects $gate -filter "name == GCLK"]] {
        if {[dict exists $flops [get_full_name $sink]]} {
            dict set behind [get_full_name $sink] 1
            incr reached
        } elseif {[get_property [get_cells -of_objects $sink] ref_name] in $macros} {
            set clocks_macro 1
        }
    }
    if {$reached} continue
    if {!$clocks_macro} { fail "[get_full_name $gate] clocks no flop and no macro" }
    incr macro_gates
}

# Enable checks. An enable that the mode holds constant has no check to make.
set enables [get_pins -of_objects $gates -filter "name == ENA"]
set held {}
foreach pin $enables {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} { dict set held [get_full_name $pin] 1 }
}
set results {}
foreach side {max min} check {setup hold} {
    set slacks {}
    foreach end [find_timing_paths -to $enables -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
                     -unique_paths_to_endpoint] {
        set pin [get_full_name [$end pin]]
        if {[$end check_role] ni [list $check "clock gating $check"]} { fail "$pin ends a [$end check_role] check, not $check" }
        set slack [expr {[$end slack] * 1e12}]
        if {abs($slack) > 1e6} { fail "$check slack at $pin is [$end slack]" }
        dict set slacks $pin $slack
        dict set owners $pin [get_full_name [[$end pin] instance]]
    }
    foreach pin $enables {
        set name [get_full_name $pin]
        if {![dict exists $slacks $name] && ![dict exists $held $name]} { fail "no $check check at $name" }
    }
    if {![dict size $slacks]} { fail "every enable is held constant" }
    lassign [lsort -stride 2 -index 1 -real [lsort -stride 2 -index 0 $slacks]] pin slack
    dict set results $check [list $slack [dict get $owners $pin]]
}

} message]} { puts $::errorInfo; fail $message }

lassign [dict get $results setup] setup_slack setup_gate
lassign [dict get $results hold] hold_slack hold_gate
puts [format "GATES %s gates=%d macro_gates=%d held=%d flops=%d of=%d enable_setup_ps=%.1f enable_hold_ps=%.1f worst_setup_gate=%s worst_hold_gate=%s" \
    $label [llength $gates] $macro_gates [dict size $held] [dict size $behind] [dict size $flops] $setup_slack $hold_slack $setup_gate $hold_gate]
