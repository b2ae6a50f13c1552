# Power recovery after routing, for the ECO stage of both levels
#
# Sourced by flow/stop/eco.tcl and flow/row/eco.tcl once every mode is loaded
# as a scene on sign-off's parasitics, between the incremental global route's
# start and the legalization of new and resized cells.

# Worst slack of one side over every scene, in ps
proc recovery_worst {side} {
    set worst 1e30
    foreach scene [sta::scenes] {
        set worst [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_scene $scene $side]])}]
    }
    return $worst
}

# Data cells: cells on paths with slack to spare take a smaller size or a
# higher threshold voltage until the worst setup slack over all scenes reaches
# the margin. No buffer is taken out and no cell moves, so hold only gains
# where a driver slows; cells under dont_touch (spare and revision cells, the
# tile ports' nets) stay.
proc recover_data_cells {margin} {
    set start [recovery_worst max]
    if {$start < $margin} {
        puts [format "Recovery: worst setup %.1f ps is under the margin of %.1f ps, so no cell is resized" $start $margin]
        return
    }
    repair_timing -recover_power 100 -setup_margin $margin -skip_buffer_removal -skip_cell_moves
    puts [format "Recovery: data cells resized; worst setup %.1f ps before, %.1f ps after" $start [recovery_worst max]]
}

# Clock buffers behind the clock gates, found by walking each gate's output
# through buffers; and the registers' clock pins that each one drives.
proc gated_clock_buffers {} {
    set found {}
    set front {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ICGx* [[$inst getMaster] getName]]} { lappend front [[$inst findITerm GCLK] getNet] }
    }
    while {[llength $front]} {
        set next {}
        foreach net $front {
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {![string match BUF* [[$inst getMaster] getName]]} continue
                lappend found $inst
                lappend next [[$inst findITerm Y] getNet]
            }
        }
        set front $next
    }
    return $found
}

# The data pins of the registers behind a buffer, through further buffers
proc registers_behind {inst} {
    set pins {}
    set front [list [[$inst findITerm Y] getNet]]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set sink [$iterm getInst]
                if {[string match BUF* [[$sink getMaster] getName]]} {
                    lappend next [[$sink findITerm Y] getNet]
                    continue
                }
                foreach data [$sink getITerms] {
                    if {![$data isInputSignal] || [[$data getMTerm] getName] eq [[$iterm getMTerm] getName]} continue
                    lappend pins [get_pins -quiet [string map {\\ ""} [$sink getName]]/[[$data getMTerm] getName]]
                }
            }
        }
        set front $next
    }
    return [lsort -unique [concat {*}$pins]]
}

proc least_hold {pins} {
    set least 1e30
    foreach scene [sta::scenes] {
        if {![string match *fast [$scene name]]} continue
        foreach path [find_timing_paths -to $pins -path_delay min -scenes [$scene name] -group_path_count 1] {
            set least [expr {min($least, [get_property $path slack])}]
        }
    }
    return $least
}

proc slew_violations {} {
    with_output_to_variable text { report_check_types -max_slew -violators }
    regexp -all {VIOLATED} $text
}

# Clock arrival at registers' clock pins, by scene: {scene {earliest latest}}
# in ps, midway between early and late as sign-off counts a register's
# latency. With no pins named, every clk register that the SDC helper counts
# (macros and clock gates left out).
proc clock_extremes {{pins {}}} {
    set found {}
    if {![llength $pins]} {
        dict for {scene arrivals} [::clock_arrival::sinks clk] {
            set values [dict values $arrivals]
            dict set found $scene [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
        }
        return $found
    }
    set head "(clk ^) r "
    foreach pin $pins {
        foreach scene [sta::scenes] {
            set name [$scene name]
            with_output_to_variable text [list report_arrival -scene $name -digits 3 $pin]
            set at [string first $head $text]
            if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} continue
            set time [expr {($early + $late) / 2.0}]
            if {[dict exists $found $name]} {
                lassign [dict get $found $name] low high
                dict set found $name [list [expr {min($low, $time)}] [expr {max($high, $time)}]]
            } else {
                dict set found $name [list $time $time]
            }
        }
    }
    return $found
}

# The clock pins of the registers behind a buffer, through further buffers
proc clock_pins_behind {inst} {
    set pins {}
    set front [list [[$inst findITerm Y] getNet]]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set sink [$iterm getInst]
                if {[string match BUF* [[$sink getMaster] getName]]} {
                    lappend next [[$sink findITerm Y] getNet]
                } else {
                    lappend pins [get_pins -quiet [string map {\\ ""} [$sink getName]]/[[$iterm getMTerm] getName]]
                }
            }
        }
        set front $next
    }
    return [concat {*}$pins]
}

# Widest spread of the clk registers' arrivals over the corners (ps), the
# latest less the earliest, as sign-off counts the clock's skew
proc spread_of {extremes} {
    set widest 0.0
    dict for {corner pair} $extremes {
        lassign $pair early late
        set widest [expr {max($widest, $late - $early)}]
    }
    return $widest
}

# Each buffer behind a gate takes the next smaller size of the list, one step
# at a time, while the worst setup slack of every scene stays at the margin or
# above, the least hold slack into its registers at the fast corner stays
# where it was or at the floor, no slew limit is broken, and the clock's spread
# stays within the skew bound (ps), or where it was if it was wider. A step
# that fails is taken back. Returns the number of buffers made smaller.
proc shrink_gated_clock_buffers {sizes margin floor {skew_bound 1e30}} {
    set shrunk 0
    set buffers [gated_clock_buffers]
    set slews [slew_violations]
    if {$skew_bound < 1e30} {
        set extremes [clock_extremes]
        set spread [spread_of $extremes]
        puts [format "Recovery: clock spread %.1f ps before, bound %.1f ps" $spread $skew_bound]
    }
    foreach inst $buffers {
        set name [string map {\\ ""} [$inst getName]]
        set pins [registers_behind $inst]
        if {![llength $pins]} continue
        set hold [least_hold $pins]
        set clock_pins [expr {$skew_bound < 1e30 ? [clock_pins_behind $inst] : {}}]
        set smaller 0
        while 1 {
            set master [[$inst getMaster] getName]
            # sizes is one list of masters, largest first, or a list of such
            # lists, one a threshold flavour; a buffer steps within its own.
            set order $sizes
            if {[llength [lindex $sizes 0]] > 1} {
                foreach candidate $sizes { if {$master in $candidate} { set order $candidate } }
            }
            set at [lsearch -exact $order $master]
            if {$at < 0 || $at == [llength $order] - 1} break
            set next [lindex $order $at+1]
            replace_cell $name $next
            set within 1
            if {$skew_bound < 1e30} {
                # Only the registers behind this buffer move, and only later: the
                # spread is the widest of their latest against the rest's extremes.
                set trial $extremes
                dict for {corner pair} [clock_extremes $clock_pins] {
                    if {![dict exists $trial $corner]} continue
                    lassign [dict get $trial $corner] early late
                    dict set trial $corner [list $early [expr {max($late, [lindex $pair 1])}]]
                }
                set within [expr {[spread_of $trial] <= max($skew_bound, $spread)}]
            }
            if {$within && [recovery_worst max] >= $margin && [least_hold $pins] >= min($hold, $floor) && [slew_violations] <= $slews} {
                if {$skew_bound < 1e30} { set extremes $trial }
                set smaller 1
                continue
            }
            replace_cell $name $master
            break
        }
        incr shrunk $smaller
    }
    puts "Recovery: [llength $buffers] clock buffers behind gates, $shrunk made smaller"
    if {$skew_bound < 1e30} {
        puts [format "Recovery: clock spread %.1f ps after, bound %.1f ps" [spread_of [clock_extremes]] $skew_bound]
    }
    return $shrunk
}
