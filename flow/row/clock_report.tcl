# Clock arrivals at the stops' clock pins and at the top's registers

# Arrival of the rising clock at a pin, midway between early and late, in ps
proc clock_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    set head "(clk ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no clk arrival at [get_full_name $pin] in $scene"
    }
    expr {($early + $late) / 2.0}
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# {scene {stop {arrivals of the top's clk registers on that stop's tap}}}
# Registers behind a clock gate are left out: the tree builder does not balance
# a gate's branch against its tap (the counters' came some 80 ps late), and
# with them in the mean the tap's other registers were matched some 60 ps early.
set gated_sinks {}
proc tap_arrivals {} {
    global tap_of gated_sinks
    set found {}
    dict for {scene pins} [::clock_arrival::sinks clk] {
        dict for {pin latency} $pins {
            set name [string map {\\ ""} [get_full_name [$pin instance]]]
            if {[dict exists $gated_sinks $name]} continue
            if {![dict exists $tap_of $name]} { error "register $name is on no tap" }
            dict lappend taps($scene) [dict get $tap_of $name] $latency
        }
    }
    foreach scene [array names taps] { dict set found $scene $taps($scene) }
    return $found
}

# Per stop: its pin, the pin plus the stop's own insertion delay, and its
# tap's registers
proc report_clock_arrivals {label} {
    global stop_count stop_insertion
    dict for {scene taps} [tap_arrivals] {
        set stop_registers {}
        set top_registers {}
        for {set stop 0} {$stop < $stop_count} {incr stop} {
            set pin_arrival [clock_arrival [get_pins u_stop_$stop/clk] $scene]
            set inside [expr {$pin_arrival + [dict get $stop_insertion $scene]}]
            lappend stop_registers $inside
            set arrivals [dict get $taps $stop]
            lappend top_registers {*}$arrivals
            puts [format "Clock %s %s: u_stop_%d pin %.1f ps, its registers %.1f ps; %d top registers %.1f to %.1f ps, mean %.1f ps" \
                $label $scene $stop $pin_arrival $inside [llength $arrivals] \
                [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean $arrivals]]
        }
        set all [concat $stop_registers $top_registers]
        puts [format "Clock %s %s: stop registers %.1f to %.1f ps, top registers %.1f to %.1f ps, spread over both %.1f ps" \
            $label $scene [tcl::mathfunc::min {*}$stop_registers] [tcl::mathfunc::max {*}$stop_registers] \
            [tcl::mathfunc::min {*}$top_registers] [tcl::mathfunc::max {*}$top_registers] \
            [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
        # The registers behind the gates against the taps' other registers, and
        # the offset of the row's mean register arrival, from which its port
        # budgets count, from the stops' registers (the row's clock target)
        set gated [dict get [gated_arrivals] $scene]
        set row_mean [mean [concat $top_registers $gated]]
        if {[llength $gated]} {
            puts [format "Clock %s %s: %d registers behind gates %.1f to %.1f ps, mean %.1f ps, %+.1f ps from the taps' other registers" \
                $label $scene [llength $gated] [tcl::mathfunc::min {*}$gated] [tcl::mathfunc::max {*}$gated] [mean $gated] \
                [expr {[mean $gated] - [mean $top_registers]}]]
        }
        puts [format "Clock %s %s: offset of the row's mean register arrival (%.1f ps) from the stops' registers (mean %.1f ps) %+.1f ps" \
            $label $scene $row_mean [mean $stop_registers] [expr {$row_mean - [mean $stop_registers]}]]
    }
}

# {scene {arrivals of the top's clk registers behind clock gates}}
proc gated_arrivals {} {
    global gated_sinks
    set found {}
    dict for {scene pins} [::clock_arrival::sinks clk] {
        dict set found $scene {}
        dict for {pin latency} $pins {
            if {[dict exists $gated_sinks [string map {\\ ""} [get_full_name [$pin instance]]]]} {
                dict lappend found $scene $latency
            }
        }
    }
    return $found
}

# Tap of each clk register, found by walking its clock net back to a tap
proc trace_taps {} {
    global tap_of gated_sinks
    set tap_of {}
    set gated_sinks {}
    foreach inst [[ord::get_db_block] getInsts] {
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [[$inst getMaster] isBlock]} continue
        if {[string match ICGx* [[$inst getMaster] getName]]} continue
        set net [$clock getNet]
        set name [string map {\\ ""} [$inst getName]]
        for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
            if {[regexp {^clk_tap_(\d+)_out$} [$net getName] -> stop]} {
                dict set tap_of $name $stop
                break
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            # through a clock gate to its own clock
            if {[string match ICGx* [[[$driver getInst] getMaster] getName]]} {
                dict set gated_sinks $name 1
                set net [[[$driver getInst] findITerm CLK] getNet]
                continue
            }
            set input [[$driver getInst] findITerm A]
            if {$input eq "NULL"} break
            set net [$input getNet]
        }
    }
}
