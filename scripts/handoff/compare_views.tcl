# The row's Liberty view against flat timing of the row, port by port, one side and one corner a session

set side $::env(COMPARE_SIDE)
set corner $::env(COMPARE_CORNER)
set dir $::env(COMPARE_DIR)
file mkdir $dir

set groups {
    "ring west in"  {ring_west_local_valid ring_west_local_flit* ring_west_express_valid* ring_west_express_flit*}
    "ring east out" {ring_east_local_valid ring_east_local_flit* ring_east_express_valid* ring_east_express_flit*}
    "credits"       {ring_east_local_credit* ring_east_local_ready ring_east_express_credit* ring_east_express_ready*
                     ring_west_local_credit* ring_west_local_ready ring_west_express_credit* ring_west_express_ready*}
    "tile in"       {tile_inject_valid* tile_inject_flit* tile_eject_credit* tile_eject_ready*}
    "tile out"      {tile_inject_credit* tile_inject_ready* tile_inject_limit* tile_eject_valid* tile_eject_flit*}
}

# report: both sides' figures, group by group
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
            dict set figures $port [list $group $direction $first $second]
        }
        close $channel
        if {![dict size $figures]} { puts "Compare: FAIL, no ports in $file"; exit 2 }
        return $figures
    }
    set abstract [load $dir/abstract_$corner.csv]
    set flat [load $dir/flat_$corner.csv]
    if {[lsort [dict keys $abstract]] ne [lsort [dict keys $flat]]} {
        puts "Compare: FAIL, the two sides list different ports"
        exit 2
    }

    # Setup, hold and the later clock-to-output are worst at their largest, the
    # earlier clock-to-output at its smallest.
    set quantities {
        input  0 setup     max
        input  1 hold      max
        output 0 "c2o max" max
        output 1 "c2o min" min
    }
    puts [format "Compare %s: ps against the clk pin; worst of each group, and the widest per-port gap (abstract - flat)" $corner]
    puts [format "%-14s %-8s %6s %9s %9s %8s %8s  %s" group figure ports abstract flat diff "port gap" "at port"]
    set untimed 0
    dict for {group patterns} $groups {
        foreach {direction index name pick} $quantities {
            set values {abstract {} flat {}}
            set count 0
            set gap 0.0
            set gap_port ""
            dict for {port entry} $abstract {
                lassign $entry port_group port_direction
                if {$port_group ne $group || $port_direction ne $direction} continue
                set from_view [lindex $entry [expr {2 + $index}]]
                set from_flat [lindex [dict get $flat $port] [expr {2 + $index}]]
                if {$from_view eq "none" || $from_flat eq "none"} {
                    puts "Compare $corner: $port has no $name path on the [expr {$from_view eq "none" ? "abstract" : "flat"}] side"
                    incr untimed
                    continue
                }
                incr count
                dict lappend values abstract $from_view
                dict lappend values flat $from_flat
                if {abs($from_view - $from_flat) > abs($gap)} { set gap [expr {$from_view - $from_flat}]; set gap_port $port }
            }
            if {!$count} continue
            set worst_abstract [tcl::mathfunc::$pick {*}[dict get $values abstract]]
            set worst_flat [tcl::mathfunc::$pick {*}[dict get $values flat]]
            puts [format "%-14s %-8s %6d %9.1f %9.1f %8.1f %8.1f  %s" $group $name $count \
                $worst_abstract $worst_flat [expr {$worst_abstract - $worst_flat}] $gap $gap_port]
        }
    }
    if {$untimed} { puts "Compare $corner: FAIL, $untimed port figures untimed on one side"; exit 1 }
    puts "Compare $corner: every port timed on both sides"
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
        set net [get_nets -quiet -of_objects [get_pins -quiet $driver]]
        if {$net ne "" && ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            && ![llength [get_ports -quiet -of_objects $net]]} {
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
read_sdc constraints/row/func.sdc

# Every port of a group is timed against the clk edge at the row's clk pin,
# with no port delay and no uncertainty, so that its slack gives the port's
# setup, hold or clock-to-output. Both sides keep the SDC's driving cells,
# loads and derates, as a chip applies them to the view.
set_clock_uncertainty 0 [all_clocks]
set period [get_property [get_clocks clk] period]
proc timed {slack} { expr {[string is double -strict $slack] && abs($slack) < 1e6} }
set file [open $dir/${side}_$corner.csv w]
puts $file "port,group,direction,first,second"
dict for {group patterns} $groups {
    set ports [get_ports $patterns]
    set inputs [get_ports -quiet $patterns -filter "direction == input"]
    set outputs [get_ports -quiet $patterns -filter "direction == output"]
    if {[llength $inputs]} {
        unset_input_delay -clock clk $inputs
        set_input_delay 0 -clock clk $inputs
    }
    if {[llength $outputs]} {
        unset_output_delay -clock clk $outputs
        set_output_delay 0 -clock clk $outputs
    }
    foreach port $ports {
        set late [get_property $port slack_max]
        set early [get_property $port slack_min]
        set direction [get_property $port direction]
        set first [expr {[timed $late] ? $period - $late : "none"}]
        set second [expr {![timed $early] ? "none" : $direction eq "input" ? -$early : $early}]
        puts $file [join [list [get_full_name $port] $group $direction $first $second] ,]
    }
    puts "Compare $side $corner: $group, [llength $inputs] inputs and [llength $outputs] outputs"
}
close $file
