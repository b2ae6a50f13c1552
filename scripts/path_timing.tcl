# Paths under the margins at one level, mode and corner, on the final netlist
# and the parasitics of a sign-off run, read as sign-off reads them, for the
# baseline tables (scripts/path_list.tcl, scripts/path_groups.py)

set top $::env(PATHS_TOP)
set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
set run $::env(PATHS_RUN)
set sdc $::env(PATHS_SDC)
set macros $::env(PATHS_MACROS)
set prefix $::env(PATHS_PREFIX)
set label "$top $mode $corner"

proc fail {message} {
    puts "PATHS $::label FAIL $message"
    exit 1
}

# inputs: the run's netlist and parasitics, and its own copy of a Liberty file
# where it holds one
set netlist $run/layout/final.v
set spef $run/parasitics/$corner.spef
set libraries {}
foreach file $::env(PATHS_LIBS) {
    if {[file exists $run/liberty[file normalize $file]]} { set file $run/liberty[file normalize $file] }
    lappend libraries $file
}
foreach file [concat $netlist $spef $sdc $libraries] {
    if {![file readable $file] || [file size $file] == 0} { fail "missing or empty input $file" }
}

if {[catch {

if {[info commands suppress_message] ne ""} { suppress_message STA 1212 }
foreach file $libraries { read_liberty $file }
read_verilog $netlist
link_design $top

proc read_parasitics {} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::spef] 1]
    read_spef $::spef
    sta::set_path_divider /
}
read_parasitics

# The SDC helper tells macros from registers by the layout database, which sta
# lacks; it is given the macros by name once sourced, as in the gate report.
proc name_macros {command code result operation} {
    if {[file tail [lindex $command end]] eq "sdc.tcl" && [info commands ::clock_arrival::macros] ne ""} {
        proc ::clock_arrival::macros {} [list return $::macros]
    }
}
trace add execution source leave name_macros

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
read_parasitics

source scripts/path_list.tcl
set counts [path_list $prefix $::env(PATHS_SETUP_MARGIN) $::env(PATHS_HOLD_MARGIN) $::env(PATHS_LIMIT)]
set worst {}
foreach side {max min} { lappend worst [format %.1f [expr {[sta::worst_slack_cmd $side] * 1e12}]] }

} message]} { puts $::errorInfo; fail $message }

puts "PATHS $label setup=[dict get $counts setup] hold=[dict get $counts hold] worst_setup_ps=[lindex $worst 0] worst_hold_ps=[lindex $worst 1]"
