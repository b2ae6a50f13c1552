# The placed stop against one mode's constraints: every name matches, every endpoint is timed

source flow/common/read_libraries.tcl
read_db $::env(STAGE_DIR)/place_detail.odb

# Queries that find nothing are noted while the SDC is read.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command matched_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [matched_COMMAND {*}$args]
        set patterns [lindex $args end]
        if {[llength $args] && ![string match -* $patterns] && "-of_objects" ni $args && "-filter" ni $args} {
            foreach pattern $patterns {
                if {![llength [matched_COMMAND {*}[lrange $args 0 end-1] $pattern]]} { lappend ::unmatched "COMMAND $pattern" }
            }
        } elseif {![llength $found]} {
            lappend ::unmatched "COMMAND $args"
        }
        return $found
    }]
}
read_sdc $::env(MODE_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command {}
    rename matched_$command $command
}

with_output_to_variable setup_report { check_setup -verbose }
set faults 0
foreach query $unmatched {
    puts "FAIL $::env(MODE): matches nothing: $query"
    incr faults
}
# A mode that holds a clock gate's enable off leaves the registers behind it
# unclocked, and their data pins, and the ends fed only from them, untimed.
# Those are expected; anything else that check_setup reports is a fault.
proc behind_gate {pin} {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    if {![llength $net]} { return 0 }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if {[string match ICGx* [get_property [get_cells -of_objects $driver] ref_name]]} { return 1 }
    }
    return 0
}
set section ""
set held_clocks {}
set held_cells {}
set other {}
foreach line [split $setup_report \n] {
    if {[regexp {^Warning: There (are|is) \d+ (.*)\.$} $line -> _ section]} continue
    if {[string trim $line] eq ""} continue
    set pin [string trim $line]
    if {$section eq "unclocked register/latch pins" && [behind_gate $pin]} {
        lappend held_clocks $pin
        lappend held_cells [get_full_name [get_cells -of_objects [get_pins $pin]]]
    } else {
        lappend other [list $section $pin]
    }
}
set untimed {}
foreach item $other {
    lassign $item section pin
    set from_held [expr {$section eq "unconstrained endpoints" && [llength [get_pins -quiet $pin]]}]
    if {$from_held && [get_full_name [get_cells -of_objects [get_pins $pin]]] in $held_cells} {
        # a data pin of a held register
    } elseif {$from_held} {
        foreach start [get_fanin -flat -startpoints_only -to [get_pins $pin]] {
            if {[get_full_name [get_cells -quiet -of_objects $start]] ni $held_cells} { set from_held 0; break }
        }
    }
    if {!$from_held} { lappend untimed "$section: $pin" }
}
if {[llength $held_clocks]} {
    puts "$::env(MODE): [llength $held_clocks] register clock pins behind clock gates that the mode holds off, [expr {[llength $other] - [llength $untimed]}] ends fed only from them"
}
if {[llength $untimed]} {
    puts "FAIL $::env(MODE): check_setup"
    puts [join $untimed \n]
    incr faults
}
if {$faults} { error "$faults constraint faults in mode $::env(MODE)" }
puts "PASS $::env(MODE): every constraint matches and every endpoint is timed"
