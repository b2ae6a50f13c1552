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
if {[string trim $setup_report] ne ""} {
    puts "FAIL $::env(MODE): check_setup"
    puts $setup_report
    incr faults
}
if {$faults} { error "$faults constraint faults in mode $::env(MODE)" }
puts "PASS $::env(MODE): every constraint matches and every endpoint is timed"
