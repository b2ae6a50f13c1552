# Reads a written integration SDC in a fresh session: handed-off netlist, Liberty and SPEF of one corner, nothing else

set top $::env(HANDOFF_TOP)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set netlist $::env(HANDOFF_NETLIST)
set spef $::env(HANDOFF_SPEF)
set sdc $::env(HANDOFF_SDC)
set endpoints_file $::env(HANDOFF_ENDPOINTS)
set libraries $::env(HANDOFF_LIBS)
set label "$top $mode $corner"

proc fail {message} {
    puts "CHECK $::label FAIL $message"
    exit 1
}

foreach file [concat $netlist $spef $sdc $endpoints_file $libraries] {
    if {![file readable $file]} { fail "missing input $file" }
    if {[file size $file] == 0 && $file ne $endpoints_file} { fail "empty input $file" }
}

if {[info commands suppress_message] ne ""} { suppress_message STA 1212 }
foreach file $libraries { read_liberty $file }
read_verilog $netlist
link_design $top
read_spef $spef

# Any warning or error while reading means a name or command that the fresh session does not know.
sta::redirect_string_begin
set failed [catch { read_sdc $sdc } message]
set text [sta::redirect_string_end]
puts -nonewline $text
if {$failed} { fail "read_sdc: $message" }
set complaints [lsearch -all -inline -regexp [split $text \n] {^(Warning|Error|\[WARNING|\[ERROR)}]
if {[llength $complaints]} { fail "read_sdc: [llength $complaints] warnings, first: [lindex $complaints 0]" }

# Checks as sign-off enables them
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Endpoints unconstrained here that the source SDC constrained
set channel [open $endpoints_file]
set before [lsearch -all -inline -not -exact [split [read $channel] \n] ""]
close $channel
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set now [lmap line [split $text \n] { if {![regexp {^\s+(\S+)$} $line -> pin]} continue; set pin }]
set added [lmap pin $now { if {$pin in $before} continue; set pin }]

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
foreach value [list $setup $hold] {
    if {![string is double -strict $value] || abs($value) > 1e6} { fail "unparsed slack $value" }
}
puts [format "CHECK %s setup_ps %.1f hold_ps %.1f unconstrained %d added %d" $label $setup $hold [llength $now] [llength $added]]
if {[llength $added]} {
    fail "[llength $added] endpoints unconstrained that the source SDC constrained, first: [lrange $added 0 4]"
}
puts "CHECK $label PASS"
