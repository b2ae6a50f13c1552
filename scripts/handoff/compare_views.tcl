# The row's Liberty view against flat timing of the row, port by port, one side, mode and corner a session

set side $::env(COMPARE_SIDE)
set mode $::env(COMPARE_MODE)
set corner $::env(COMPARE_CORNER)
set dir $::env(COMPARE_DIR)
set case ${mode}_$corner
file mkdir $dir

# Port groups and the clock that each is timed against. scan_mode is held
# constant in every mode and has no arc.
set groups {
    "ring west in"  {clk {ring_west_local_valid ring_west_local_flit* ring_west_express_valid* ring_west_express_flit*}}
    "ring east out" {clk {ring_east_local_valid ring_east_local_flit* ring_east_express_valid* ring_east_express_flit*}}
    "credits"       {clk {ring_east_local_credit* ring_east_local_ready ring_east_express_credit* ring_east_express_ready*
                          ring_west_local_credit* ring_west_local_ready ring_west_express_credit* ring_west_express_ready*}}
    "tile in"       {clk {tile_inject_valid* tile_inject_flit* tile_eject_credit* tile_eject_ready*}}
    "tile out"      {clk {tile_inject_credit* tile_inject_ready* tile_inject_limit* tile_eject_valid* tile_eject_flit*}}
    "scan in"       {clk {scan_in*}}
    "scan out"      {clk {scan_out*}}
    "scan enable"   {clk {scan_en}}
    "apb in"        {pclk {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}}
    "apb out"       {pclk {apb_prdata* apb_pready apb_pslverr}}
    "tap in"        {tck {tap_tms tap_tdi}}
    "tap out"       {tck {tap_tdo}}
    "resets"        {clk {rst_n apb_presetn tap_trst_n}}
}
set constant {scan_mode}

# report: both sides' figures, group by group, and every optimistic arc
if {$side eq "report"} {
    proc load {file} {
        if {![file readable $file]} { puts "Compare: FAIL, missing $file"; exit 2 }
        set figures {}
        set channel [open $file]
        gets $channel
        while {[gets $channel line] >= 0} {
            set fields [split $line ,]
            if {[llength $fields] != 5} { puts "Compare: FAIL, unparsed line in $file: $line"; exit 2 }
            lassign $fields port group direction first second
            foreach value [list $first $second] {
                if {$value ne "none" && ![string is double -strict $value]} {
                    puts "Compare: FAIL, unparsed figure in $file: $line"
                    exit 2
                }
            }
            dict set figures $port [list $group $direction $first $second]
        }
        close $channel
        if {![dict size $figures]} { puts "Compare: FAIL, no ports in $file"; exit 2 }
        return $figures
    }
    set abstract [load $dir/abstract_$case.csv]
    set flat [load $dir/flat_$case.csv]
    if {[lsort [dict keys $abstract]] ne [lsort [dict keys $flat]]} {
        puts "Compare $mode $corner: FAIL, the two sides list different ports"
        exit 2
    }

    # Margin is how far the view is pessimistic against flat timing: setup,
    # hold and the late clock-to-output are worse when larger, the early
    # clock-to-output when smaller. A negative margin is an optimistic arc.
    set quantities {
        input  0 setup     1
        input  1 hold      1
        output 0 "c2o max" 1
        output 1 "c2o min" -1
    }
    puts [format "Compare %s %s: ps against the group's clock pin; worst of each group, and the least per-port margin\
        (view - flat, negated for c2o min; below 0 is optimistic)" $mode $corner]
    puts [format "%-14s %-8s %6s %9s %9s %8s %8s  %s" group figure ports view flat diff margin "at port"]
    set untimed 0
    set unused {}
    set optimistic {}
    set least {}
    dict for {group entry} $groups {
        foreach {direction index name sense} $quantities {
            set values {abstract {} flat {}}
            set count 0
            set margin ""
            set margin_port ""
            dict for {port figures} $abstract {
                lassign $figures port_group port_direction
                if {$port_group ne $group || $port_direction ne $direction} continue
                set from_view [lindex $figures [expr {2 + $index}]]
                set from_flat [lindex [dict get $flat $port] [expr {2 + $index}]]
                if {$from_view eq "none" && $from_flat eq "none"} {
                    dict incr unused "$group $name"
                    continue
                }
                if {$from_view eq "none" || $from_flat eq "none"} {
                    puts "Compare $mode $corner: $port has no $name path on the [expr {$from_view eq "none" ? "view" : "flat"}] side"
                    incr untimed
                    continue
                }
                incr count
                dict lappend values abstract $from_view
                dict lappend values flat $from_flat
                set gap [expr {$sense * ($from_view - $from_flat)}]
                if {$margin eq "" || $gap < $margin} { set margin $gap; set margin_port $port }
                if {$gap < 0} { lappend optimistic [list $gap $port $name $from_view $from_flat] }
            }
            if {!$count} continue
            set pick [expr {$sense > 0 ? "max" : "min"}]
            set worst_view [tcl::mathfunc::$pick {*}[dict get $values abstract]]
            set worst_flat [tcl::mathfunc::$pick {*}[dict get $values flat]]
            puts [format "%-14s %-8s %6d %9.1f %9.1f %8.1f %8.1f  %s" $group $name $count \
                $worst_view $worst_flat [expr {$worst_view - $worst_flat}] $margin $margin_port]
            if {![dict exists $least $name] || $margin < [lindex [dict get $least $name] 0]} {
                dict set least $name [list $margin $margin_port]
            }
        }
    }
    dict for {key count} $unused {
        puts "Compare $mode $corner: $key, $count ports with no arc on either side"
    }
    foreach name {setup hold "c2o max" "c2o min"} {
        if {![dict exists $least $name]} {
            puts "Compare $mode $corner: $name, no arc timed on both sides"
            continue
        }
        lassign [dict get $least $name] margin port
        puts [format "Compare %s %s: %s least margin %.1f ps at %s" $mode $corner $name $margin $port]
    }
    if {![dict size $least]} { puts "Compare $mode $corner: FAIL, no arc timed"; exit 1 }
    if {$untimed} { puts "Compare $mode $corner: FAIL, $untimed port figures timed on one side only" }
    set shown 0
    foreach arc [lsort -real -index 0 $optimistic] {
        lassign $arc gap port name from_view from_flat
        if {[incr shown] > 20} break
        puts [format "Compare %s %s: FAIL, %s at %s is %.1f ps optimistic (view %.1f, flat %.1f)" \
            $mode $corner $name $port [expr {-$gap}] $from_view $from_flat]
    }
    if {[llength $optimistic]} {
        puts "Compare $mode $corner: FAIL, [llength $optimistic] arcs optimistic against flat timing"
    }
    if {$untimed || [llength $optimistic]} { exit 1 }
    puts "Compare $mode $corner: PASS, every arc timed on both sides and at least as pessimistic as flat timing"
    exit 0
}

# inputs
set code [dict get {slow _SS_ fast _FF_ typical _TT_} $corner]
set cell_libs [lmap file $::env(COMPARE_CELL_LIBS) { string map [list _SS_ $code] $file }]
foreach file [concat $cell_libs $::env(COMPARE_MACRO_LIBS)] { read_liberty $file }

if {$side eq "flat"} {
    # the row's and the stop's sign-off netlists and parasitics, as in flat_timing.tcl
    read_verilog $::env(COMPARE_STOP_NETLIST)
    read_verilog $::env(COMPARE_ROW_NETLIST)
    link_design ring_row
    set stops [get_cells -filter "ref_name == ring_stop" u_stop_*]
    if {[llength $stops] != 8} { puts "Compare flat $corner: FAIL, [llength $stops] stops linked as netlists, expected 8"; exit 2 }
    read_spef $::env(COMPARE_ROW_SPEF)
    foreach stop $stops {
        read_spef -path [get_full_name $stop] $::env(COMPARE_STOP_SPEF)
    }
    # Every cell driver but the tie cells and a driver without a load must
    # have its parasitics, or the flat side would be timed on bare pins.
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set bare {}
    foreach line [split $annotation \n] {
        if {![regexp {^ (\S+/\S+)$} $line -> driver] || [regexp {/(L|H|CON)$} $driver]} continue
        # An output with no net, such as a spare cell's, drives nothing either.
        set net [get_nets -quiet -of_objects [get_pins -quiet $driver]]
        if {$net eq "" || (![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            && ![llength [get_ports -quiet -of_objects $net]])} {
            puts "Compare flat $corner: $driver drives nothing"
            continue
        }
        lappend bare $driver
    }
    if {[llength $bare]} {
        puts "Compare flat $corner: FAIL, [llength $bare] drivers without parasitics, such as [lrange $bare 0 4]"
        exit 2
    }
} elseif {$side eq "abstract"} {
    # the row's Liberty view under a top of one row
    read_liberty $::env(COMPARE_ROW_LIB)
    read_verilog $::env(COMPARE_TOP)
    link_design ring_row_top
} else {
    error "COMPARE_SIDE is flat, abstract or report, not $side"
}

set ::clock_tree_built 1
read_sdc constraints/row/$mode.sdc

# Every port of a group is timed against its clock's edge at the row's clock
# pin, with no port delay and no uncertainty, so that its slack gives the
# port's setup, hold or clock-to-output. Both sides keep the SDC's driving
# cells, loads, derates and exceptions, as a chip applies them to the view.
set_clock_uncertainty 0 [all_clocks]
proc timed {slack} { expr {[string is double -strict $slack] && abs($slack) < 1e6} }
set covered {}
set file [open $dir/${side}_$case.csv w]
puts $file "port,group,direction,first,second"
dict for {group entry} $groups {
    lassign $entry clock patterns
    set period [get_property [get_clocks $clock] period]
    set ports [get_ports -quiet $patterns]
    if {![llength $ports]} { puts "Compare $side $mode $corner: FAIL, no ports match $group"; exit 2 }
    set inputs [get_ports -quiet $patterns -filter "direction == input"]
    set outputs [get_ports -quiet $patterns -filter "direction == output"]
    foreach other {clk pclk tck} {
        if {[llength $inputs]} { unset_input_delay -clock $other $inputs }
        if {[llength $outputs]} { unset_output_delay -clock $other $outputs }
    }
    if {[llength $inputs]} { set_input_delay 0 -clock $clock $inputs }
    if {[llength $outputs]} { set_output_delay 0 -clock $clock $outputs }
    foreach port $ports {
        set late [get_property $port slack_max]
        set early [get_property $port slack_min]
        set direction [get_property $port direction]
        set first [expr {[timed $late] ? $period - $late : "none"}]
        set second [expr {![timed $early] ? "none" : $direction eq "input" ? -$early : $early}]
        puts $file [join [list [get_full_name $port] $group $direction $first $second] ,]
        dict set covered [get_full_name $port] 1
    }
    puts "Compare $side $mode $corner: $group against $clock, [llength $inputs] inputs and [llength $outputs] outputs"
}
close $file

# every port but the clocks and the constant ones belongs to a group
set left {}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in {clk pclk tck} || $name in $constant || [dict exists $covered $name]} continue
    lappend left $name
}
if {[llength $left]} {
    puts "Compare $side $mode $corner: FAIL, [llength $left] ports in no group, such as [lrange $left 0 4]"
    exit 2
}
