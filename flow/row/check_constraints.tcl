# The placed row against one mode's constraints: every name matches, every
# endpoint is timed, and only the asynchronous resets lack an input delay

source flow/common/read_libraries.tcl
read_db $::env(STAGE_DIR)/place_detail.odb

# Queries that find nothing are noted while the SDC is read.
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach command $queries {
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
foreach command $queries {
    rename $command {}
    rename matched_$command $command
}

# The resets are bounded by set_max_delay alone, as sign-off wants of
# asynchronous inputs, so check_setup's list of inputs without a delay may
# hold them and nothing else.
set resets {rst_n apb_presetn tap_trst_n}
with_output_to_variable setup_report { check_setup -verbose }
set remaining {}
set listing ""
foreach line [split $setup_report \n] {
    if {[regexp {input ports missing set_input_delay} $line]} { set listing inputs; continue }
    if {$listing eq "inputs" && [regexp {^\s+(\S+)\s*$} $line -> port]} {
        if {$port ni $resets} { lappend remaining "input $port has no input delay" }
        continue
    }
    set listing ""
    if {[string trim $line] ne ""} { lappend remaining $line }
}

set faults 0
foreach query $unmatched {
    puts "FAIL $::env(MODE): matches nothing: $query"
    incr faults
}
foreach line $remaining {
    puts "FAIL $::env(MODE): check_setup: $line"
    incr faults
}
if {$faults} { error "$faults constraint faults in mode $::env(MODE)" }
puts "PASS $::env(MODE): every constraint matches and every endpoint is timed"
