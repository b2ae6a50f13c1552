# Flat timing of the row with every stop's own netlist and parasitics, one mode and one corner a session

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set stops [expr {[info exists ::env(FLAT_STOPS)] ? $::env(FLAT_STOPS) : 8}]

# inputs
set inputs [list $::env(FLAT_ROW_NETLIST) $::env(FLAT_ROW_SPEF) $::env(FLAT_STOP_NETLIST) $::env(FLAT_STOP_SPEF) \
    constraints/row/$mode.sdc {*}$::env(FLAT_MACRO_LIBS)]
set code [dict get {slow _SS_ fast _FF_ typical _TT_} $corner]
set cell_libs [lmap file $::env(FLAT_CELL_LIBS) { string map [list _SS_ $code] $file }]
set missing [lmap file [concat $inputs $cell_libs] { if {[file readable $file]} continue; set file }]
if {[llength $missing]} {
    puts "Flat $mode $corner: FAIL, missing input: [join $missing {, }]"
    exit 2
}

# The stop's hand-off Liberty is not read, so each stop links to its own netlist.
foreach file [concat $cell_libs $::env(FLAT_MACRO_LIBS)] { read_liberty $file }
read_verilog $::env(FLAT_STOP_NETLIST)
read_verilog $::env(FLAT_ROW_NETLIST)
link_design ring_row
set stop_cells [get_cells -filter "ref_name == ring_stop" u_stop_*]
if {[llength $stop_cells] != $stops} {
    puts "Flat $mode $corner: FAIL, [llength $stop_cells] stops linked as netlists, expected $stops"
    exit 2
}

# parasitics, the stop's once for each copy
read_spef $::env(FLAT_ROW_SPEF)
for {set stop 0} {$stop < $stops} {incr stop} {
    read_spef -path u_stop_$stop $::env(FLAT_STOP_SPEF)
}

set ::clock_tree_built 1
read_sdc constraints/row/$mode.sdc

# figures
proc figure {value} {
    set value [sta::time_sta_ui $value]
    if {![string is double -strict $value] || abs($value) > 1e6} { error "unparsed slack: $value" }
    return $value
}
# Every driver but the unused input ports, the tie cells and a driver without
# a load must have its parasitics.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
puts $annotation
set unannotated {}
foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> driver]} continue
    if {[string first / $driver] < 0 || [regexp {/(L|H|CON)$} $driver]} continue
    # An output with no net, such as a spare cell's, drives nothing either.
    set net [get_nets -quiet -of_objects [get_pins -quiet $driver]]
    if {$net eq "" || (![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        && ![llength [get_ports -quiet -of_objects $net]])} {
        puts "Flat $mode $corner: $driver drives nothing"
        continue
    }
    lappend unannotated $driver
}
if {[llength $unannotated]} {
    puts "Flat $mode $corner: FAIL, [llength $unannotated] drivers without parasitics, such as [lrange $unannotated 0 4]"
    exit 2
}
set results {}
if {[catch {
    foreach side {max min} name {setup hold} {
        dict set results $name worst [figure [sta::worst_slack_cmd $side]]
        dict set results $name total [figure [sta::total_negative_slack_cmd $side]]
    }
} message]} {
    puts "Flat $mode $corner: FAIL, $message"
    exit 2
}
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1

# Hold between the stops on one tree: the scan lanes in shift mode, the ring
# lanes in the others.
set crossing_pins [get_pins -hierarchical [expr {$mode eq "shift" ? "u_stop_*/west_scan_in*" : "u_stop_*/west_*_flit*"}]]
set crossing [lindex [find_timing_paths -path_delay min -through $crossing_pins -sort_by_slack] 0]
if {$crossing eq ""} {
    puts "Flat $mode $corner: FAIL, no path into a stop's west edge"
    exit 2
}
set crossing_slack [get_property $crossing slack]
if {![string is double -strict $crossing_slack]} { puts "Flat $mode $corner: FAIL, unparsed slack $crossing_slack"; exit 2 }
report_checks -path_delay min -through $crossing_pins -fields {slew cap} -digits 1

# A path's slack, already in the SDC's unit
proc path_slack {path} {
    set value [get_property $path slack]
    if {![string is double -strict $value] || abs($value) > 1e6} { error "unparsed slack: $value" }
    return $value
}

# Lockup crossings in shift: the worst setup and hold into and out of each
# lockup latch, at the top and in every stop
set lockup_failures 0
if {$mode eq "shift"} {
    set latches [get_cells -hierarchical -filter "ref_name =~ DLLx*" *scan_lockup_*]
    if {[llength $latches] == 0} {
        puts "Flat $mode $corner: FAIL, no lockup latch found"
        exit 2
    }
    set lockup_worst {}
    foreach latch $latches {
        set name [get_full_name $latch]
        set line [format "Lockup %-60s" $name]
        foreach side {in out} pin {D Q} {
            foreach delay {max min} check {setup hold} {
                set option [expr {$side eq "in" ? "-to" : "-from"}]
                set path [lindex [find_timing_paths -path_delay $delay $option [get_pins $name/$pin] -sort_by_slack] 0]
                if {$path eq ""} {
                    puts "Flat $mode $corner: FAIL, no $check path $side of $name"
                    exit 2
                }
                if {[catch {path_slack $path} slack]} {
                    puts "Flat $mode $corner: FAIL, $check $side of $name: $slack"
                    exit 2
                }
                append line [format " %s %s %8.1f" $side $check $slack]
                set key "$side $check"
                if {![dict exists $lockup_worst $key] || $slack < [lindex [dict get $lockup_worst $key] 0]} {
                    dict set lockup_worst $key [list $slack $name]
                }
                if {$slack < 0} { incr lockup_failures }
            }
        }
        puts $line
    }
    dict for {key worst} $lockup_worst {
        puts [format "Flat %s %s: lockup %s worst %.1f ps at %s" $mode $corner $key {*}$worst]
    }
    puts [format "Flat %s %s: %d lockup latches, %d crossings with negative slack" $mode $corner [llength $latches] $lockup_failures]
}

# scan_en against the tester's cycle, in capture, where it is left free
if {$mode eq "capture"} {
    set scan_enable [get_ports scan_en]
    foreach delay {max min} check {setup hold} {
        set path [lindex [find_timing_paths -path_delay $delay -from $scan_enable -sort_by_slack] 0]
        if {$path eq ""} {
            puts "Flat $mode $corner: FAIL, scan_en is not timed ($check)"
            exit 2
        }
        set slack [path_slack $path]
        puts [format "Flat %s %s: scan_en %s worst %.1f ps at %s" $mode $corner $check $slack \
            [get_full_name [get_property $path endpoint]]]
        if {$slack < 0} { incr lockup_failures }
    }
    report_checks -path_delay max -from $scan_enable -fields {slew cap fanout} -digits 1
}

# Paths under the margins for the baseline tables (scripts/path_list.tcl), when asked
if {[info exists ::env(FLAT_PATHS_PREFIX)]} {
    source scripts/path_list.tcl
    set listed [path_list $::env(FLAT_PATHS_PREFIX) $::env(FLAT_PATHS_SETUP_MARGIN) $::env(FLAT_PATHS_HOLD_MARGIN) $::env(FLAT_PATHS_LIMIT)]
    puts "Flat $mode $corner: listed [dict get $listed setup] setup and [dict get $listed hold] hold paths under the margins"
}

puts [format "Flat %s %s: setup worst %.1f ps, total %.1f ps; hold worst %.1f ps, total %.1f ps; hold into the stops' west edges %.1f ps" \
    $mode $corner [dict get $results setup worst] [dict get $results setup total] \
    [dict get $results hold worst] [dict get $results hold total] $crossing_slack]
if {[dict get $results setup worst] < 0 || [dict get $results hold worst] < 0 || $crossing_slack < 0 || $lockup_failures} {
    puts "Flat $mode $corner: FAIL, negative slack"
    exit 1
}
puts "Flat $mode $corner: PASS"
