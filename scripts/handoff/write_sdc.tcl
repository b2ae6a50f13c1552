# Integration SDC of one level, mode and corner, written from the final layout with plain numbers and names

set top $::env(HANDOFF_TOP)
set run $::env(HANDOFF_RUN)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set source_sdc $::env(HANDOFF_SDC)
set output $::env(HANDOFF_OUTPUT)
set endpoints_file $::env(HANDOFF_ENDPOINTS)
set own_script [file normalize [info script]]

proc fail {message} {
    puts "write_sdc: FAIL: $message"
    exit 1
}

# inputs
set database $run/layout/final.odb
set spef $run/parasitics/$corner.spef
set libraries $::env(HANDOFF_LIBS)
set inputs [list $database $source_sdc $spef {*}$libraries]
foreach file $inputs {
    if {![file readable $file] || [file size $file] == 0} { fail "missing or empty input $file" }
}

# Exceptions and their reasons
# Every exception keeps the comment paragraph above it in the source file. The
# commands that take -comment carry it through write_sdc; the others are
# matched again by command and object name.
set commented {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups}
set named {set_case_analysis set_disable_timing set_logic_zero set_logic_one set_logic_dc set_timing_derate}
set reasons {}
set source_lines {}

proc source_reason {file line} {
    global source_lines
    if {![dict exists $source_lines $file]} {
        set channel [open $file]
        dict set source_lines $file [split [read $channel] \n]
        close $channel
    }
    set lines [dict get $source_lines $file]

    # Climb the paragraph above the call. A one-line comment of one or two
    # words is a group label, not a reason.
    set blocks {}
    set block {}
    for {set at [expr {$line - 2}]} {$at >= 0} {incr at -1} {
        set text [string trim [lindex $lines $at]]
        if {$text eq ""} break
        if {[string index $text 0] eq "#"} {
            set block [linsert $block 0 [string trim [string trimleft $text #]]]
            continue
        }
        if {[llength $block]} { set blocks [linsert $blocks 0 $block] }
        set block {}
    }
    if {[llength $block]} { set blocks [linsert $blocks 0 $block] }
    set kept {}
    foreach block $blocks {
        while {[llength $block] && [llength [lindex $block 0]] < 3} { set block [lrange $block 1 end] }
        if {![llength $block]} continue
        set text [join $block " "]
        if {![regexp {[.:;!?)]$} $text]} { append text . }
        lappend kept $text
    }
    join $kept " "
}

proc call_site {} {
    for {set level [info frame]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] ne "source" || [file normalize [dict get $frame file]] eq $::own_script} continue
        return [list [dict get $frame file] [dict get $frame line]]
    }
    return {}
}

proc object_names {objects} {
    set names {}
    foreach object $objects {
        if {[regexp {^_[0-9a-f]+_p_(\w+)$} $object -> kind]} {
            switch $kind {
                LibertyCell { lappend names [$object name] }
                Clock { lappend names [get_name $object] }
                default { lappend names [get_full_name $object] }
            }
        } else {
            lappend names {*}$object
        }
    }
    return $names
}

proc record {command real args} {
    global reasons commented
    set site [call_site]
    set reason [expr {[llength $site] ? [source_reason {*}$site] : ""}]
    if {$command in $commented} {
        if {$reason ne "" && "-comment" ni $args} { set args [linsert $args 0 -comment $reason] }
    } elseif {$reason ne "" && [llength $args]} {
        set objects [lindex $args end]
        if {$command ne "set_timing_derate" || ![string is double -strict $objects]} {
            foreach name [object_names $objects] { dict set reasons "$command $name" $reason }
        }
    }
    uplevel 1 [list $real {*}$args]
}

proc wrap {command} {
    set origin [namespace origin ::$command]
    set real [namespace qualifiers $origin]::handoff_real_[namespace tail $origin]
    if {$origin ne "::$command"} { rename ::$command {} }
    rename $origin $real
    interp alias {} $origin {} ::record $command $real
    if {$origin ne "::$command"} { interp alias {} ::$command {} $origin }
}

# OpenSTA's own versions parse the caller's frame, and stumble over the wrappers'.
proc ::sta::sdc_filename {} { return SDC }
proc ::sta::sdc_file_line {} { return 1 }

# Layout, one corner
# The session holds the one corner that the file is for, as sign-off's session
# for that corner does, so that at_mean_arrival picks the same register for
# -reference_pin. A pin picked over all three corners at once sat 0.3 ps early
# at FF, and the re-read lost that much of the stop's hold at its input ports.
suppress_message STA 1212
foreach file $libraries { read_liberty $file }
read_db $database
read_spef $spef

# Mode constraints, as sign-off reads them
foreach command [concat $commented $named] { wrap $command }
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
if {[catch { uplevel #0 [list source $source_sdc] } message]} { puts $::errorInfo; fail "$source_sdc: $message" }
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
set_operating_conditions -analysis_type on_chip_variation

# The SDC's arrival queries keep each net's reduced model, which its later set_load does not reach.
read_spef $spef

# Endpoints left unconstrained by the source SDC, for the check of the written one
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set channel [open $endpoints_file w]
set unconstrained 0
foreach line [split $text \n] {
    if {[regexp {^\s+(\S+)$} $line -> pin]} { puts $channel $pin; incr unconstrained }
}
close $channel
puts "Source SDC: $unconstrained unconstrained endpoints"

# write_sdc in the Liberty's units (ps, fF), then the reasons
set raw $output.raw
write_sdc -no_timestamp -digits 6 $raw
set channel [open $raw]
set text [read $channel]
close $channel
file delete $raw
regsub {^#+\n# Created by write_sdc\n#+\n} $text {} text

set statements {}
set statement ""
foreach line [split $text \n] {
    append statement $line
    if {[string index $line end] eq "\\"} {
        set statement "[string range $statement 0 end-1]\n"
        continue
    }
    lappend statements $statement
    set statement ""
}

proc wrap_comment {text} {
    set lines {}
    set line "#"
    foreach word [split $text " "] {
        if {$word eq ""} continue
        if {[string length "$line $word"] > 100 && $line ne "#"} {
            lappend lines $line
            set line "#"
        }
        append line " $word"
    }
    lappend lines $line
    join $lines \n
}

set written [list \
    "# $top, $mode mode, $corner corner: integration constraints written by scripts/handoff/write_sdc.tcl" \
    "# from $source_sdc on the final layout ([file tail $run]); do not edit." \
    "# Times are in ps and capacitances in fF, the units of the kit's Liberty." \
    "# Clocks are propagated, and port delays count from the register clock pin named" \
    "# by -reference_pin, which stands near the mean clock arrival at $corner. Use this file" \
    "# at $corner only, since each corner has its own reference pin." \
    ""]
set missing {}
set seen {}
foreach statement $statements {
    if {[dict exists $seen $statement] && [string trim $statement] ne ""} continue
    dict set seen $statement 1
    set command [lindex [split [string trimleft $statement]] 0]
    set reason ""
    if {$command in $commented} {
        if {[regexp {\s-comment\s+(\{[^\}]*\}|"[^"]*"|\S+)} $statement whole quoted]} {
            set reason [string trim $quoted "{}\""]
            set statement [string map [list $whole ""] $statement]
        }
    } elseif {$command in $named && [regexp {\[get_\w+ } $statement]} {
        set found {}
        foreach {whole kind names} [regexp -all -inline {\[get_(\w+) \{([^\}]*)\}\]} $statement] {
            foreach name $names {
                if {$kind eq "lib_cells"} { set name [lindex [split $name /] end] }
                if {[dict exists $reasons "$command $name"]} { lappend found [dict get $reasons "$command $name"] }
            }
        }
        set reason [join [lsort -unique $found] " "]
    } else {
        lappend written [string map [list "\n" " \\\n"] $statement]
        continue
    }
    if {$reason eq ""} { lappend missing [string range [string map {"\n" " "} $statement] 0 160] }
    lappend written [wrap_comment $reason] [string map [list "\n" " \\\n"] $statement]
}
if {[llength $missing]} { fail "[llength $missing] exceptions without a reason in $source_sdc: [join $missing {; }]" }

# Plain SDC only: no variable, helper or sourced file outside braced names
set plain [regsub -all {\{[^\}]*\}} [join [lsearch -all -inline -not -regexp $written {^#}] \n] {}]
foreach word {$ at_mean_arrival mean_clock_arrival source ::} {
    if {[string first $word $plain] >= 0} { fail "written SDC still holds '$word'" }
}

set channel [open $output w]
puts $channel [join $written \n]
close $channel
puts "Wrote $output: [llength $statements] statements"
