# Provisional abstract and timing view of ring_stop, from its planned outline,
# pin plan and port budgets. The row flow reads them only until the stop's own
# views exist. Run with tclsh:
#   tclsh flow/row/stop_abstract.tcl OUT.lef OUT.lib

lassign $argv out liberty_out

# Outline on the placement grid (site 0.054 x 0.270)
set width  70.632
set height 140.130

# Lane slots
# Each lane group is valid, flit and the credit and ready wires that return
# beside it. West slot s and east slot s stand at the same heights, so a pin
# faces its neighbour's straight across the channel. The bypass slots (1 to 3)
# stand in the north and south bands, beside the macro columns. Centres follow
# the stop's floorplan: slots 2 and 1 in the south band, slot 0, local and scan
# at the centres of the express, local and injection macro rows, slot 3 north.
set lane_pitch 0.096
set scan_pitch 0.480
set lane_centre {express2 7.02 express1 19.98 express0 41.54 local 70.62 scan 99.70 express3 126.24}

proc lane_pins {side group} {
    set slot [string index $group end]
    set pins {}
    if {$group eq "local"} {
        lappend pins ${side}_local_valid
        for {set b 0} {$b < 128} {incr b} { lappend pins ${side}_local_flit\[$b\] }
        lappend pins ${side}_local_credit\[0\] ${side}_local_credit\[1\] ${side}_local_ready
    } elseif {$group eq "scan"} {
        set name [expr {$side eq "west" ? "west_scan_in" : "east_scan_out"}]
        for {set b 0} {$b < 16} {incr b} { lappend pins $name\[$b\] }
    } else {
        lappend pins ${side}_express_valid\[$slot\]
        for {set b 0} {$b < 128} {incr b} { lappend pins ${side}_express_flit\[[expr {128 * $slot + $b}]\] }
        lappend pins ${side}_express_credit\[[expr {2 * $slot}]\] ${side}_express_credit\[[expr {2 * $slot + 1}]\]
        lappend pins ${side}_express_ready\[$slot\]
    }
    return $pins
}

# Directions
proc direction {pin} {
    if {[regexp {^west_(local|express)_(valid|flit)} $pin]} { return INPUT }
    if {[regexp {^west_(local|express)_(credit|ready)} $pin]} { return OUTPUT }
    if {[regexp {^east_(local|express)_(valid|flit)} $pin]} { return OUTPUT }
    if {[regexp {^east_(local|express)_(credit|ready)} $pin]} { return INPUT }
    if {[regexp {^west_scan_in} $pin]} { return INPUT }
    if {[regexp {^east_scan_out} $pin]} { return OUTPUT }
    if {[regexp {^tile_inject_(valid|flit)} $pin]} { return INPUT }
    if {[regexp {^tile_inject_} $pin]} { return OUTPUT }
    if {[regexp {^tile_eject_(credit|ready)} $pin]} { return INPUT }
    if {[regexp {^tile_eject_} $pin]} { return OUTPUT }
    if {[regexp {^(mbist_fail|event_)} $pin]} { return OUTPUT }
    return INPUT
}

proc bus {name width} {
    if {$width == 1} { return [list $name] }
    set pins {}
    for {set b 0} {$b < $width} {incr b} { lappend pins $name\[$b\] }
    return $pins
}

# Tile pins, north edge, west to east
set tile_pins {}
foreach {name bits} {
    tile_inject_valid 1 tile_inject_flit 128 tile_inject_credit 2 tile_inject_ready 1 tile_inject_limit 6
    tile_eject_valid 1 tile_eject_flit 128 tile_eject_credit 2 tile_eject_ready 1
} { lappend tile_pins {*}[bus $name $bits] }
set tile_pitch 0.192

# Control pins, south edge, with clk alone at the centre
set west_controls {}
foreach {name bits} {
    cfg_node_id 6 cfg_threshold 6 cfg_ring_enable 1 cfg_inject_enable 1
    cfg_local_limit 6 cfg_express_limit 6 cfg_inject_limit 6 cfg_eject_limit 6
} { lappend west_controls {*}[bus $name $bits] }
set east_controls {}
foreach {name bits} {
    rst_n 1 scan_en 1 scan_mode 1 mbist_active 1 mbist_clear 1 mbist_read 1 mbist_write 1 mbist_address 6 mbist_background 3
    mbist_invert 1 mbist_fail 6 event_inject 1 event_eject 1 event_empty 1 event_arrival 1
} { lappend east_controls {*}[bus $name $bits] }
set control_pitch 0.480
set clock_gap 0.480

# Writing
proc um {value} { format %.3f $value }

proc pin_block {name dir layer x0 y0 x1 y1 {use SIGNAL}} {
    set text "  PIN $name\n    DIRECTION $dir ;\n    USE $use ;\n    PORT\n"
    append text "      LAYER $layer ;\n        RECT [um $x0] [um $y0] [um $x1] [um $y1] ;\n"
    append text "    END\n  END $name\n"
    return $text
}

set lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n\n"
append lef "# PROVISIONAL: written by flow/row/stop_abstract.tcl from the planned outline and pin plan,\n"
append lef "# not from a layout. Replaced by the stop's own abstract once it is built.\n\n"
append lef "MACRO ring_stop\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN ring_stop 0 0 ;\n"
append lef "  SIZE [um $width] BY [um $height] ;\n  SYMMETRY X Y ;\n"

# Lane pins on M4, on the M4 track grid (offset 0.012, pitch 0.048)
set depth 0.240
foreach side {west east} {
    foreach {group centre} $lane_centre {
        set pins [lane_pins $side $group]
        set pitch [expr {$group eq "scan" ? $scan_pitch : $lane_pitch}]
        set start [expr {$centre - $pitch * ([llength $pins] - 1) / 2.0}]
        set y [expr {0.012 + 0.048 * round(($start - 0.012) / 0.048)}]
        foreach pin $pins {
            if {$side eq "west"} { set x0 0.0; set x1 $depth } else { set x0 [expr {$width - $depth}]; set x1 $width }
            append lef [pin_block $pin [direction $pin] M4 $x0 [expr {$y - 0.012}] $x1 [expr {$y + 0.012}]]
            set y [expr {$y + $pitch}]
        }
    }
}

# Tile pins on M5 (offset 0.012, pitch 0.048), centred on the north edge
set span [expr {$tile_pitch * ([llength $tile_pins] - 1)}]
set x [expr {0.012 + 0.048 * round(($width / 2 - $span / 2 - 0.012) / 0.048)}]
foreach pin $tile_pins {
    append lef [pin_block $pin [direction $pin] M5 [expr {$x - 0.012}] [expr {$height - $depth}] [expr {$x + 0.012}] $height]
    set x [expr {$x + $tile_pitch}]
}

# Control pins on M5, south edge
set centre [expr {0.012 + 0.048 * round(($width / 2 - 0.012) / 0.048)}]
append lef [pin_block clk INPUT M5 [expr {$centre - 0.012}] 0.0 [expr {$centre + 0.012}] $depth CLOCK]
set x [expr {$centre - $clock_gap - $control_pitch * ([llength $west_controls] - 1)}]
foreach pin $west_controls {
    append lef [pin_block $pin [direction $pin] M5 [expr {$x - 0.012}] 0.0 [expr {$x + 0.012}] $depth]
    set x [expr {$x + $control_pitch}]
}
set x [expr {$centre + $clock_gap}]
foreach pin $east_controls {
    append lef [pin_block $pin [direction $pin] M5 [expr {$x - 0.012}] 0.0 [expr {$x + 0.012}] $depth]
    set x [expr {$x + $control_pitch}]
}

# Supply pins: M6 straps across the whole width, a VDD and VSS pair every 5.4 um
set strap 0.288
set pitch 5.4
set straps {VDD {} VSS {}}
for {set y 1.053} {$y + 0.384 + $strap < $height} {set y [expr {$y + $pitch}]} {
    dict lappend straps VDD $y
    dict lappend straps VSS [expr {$y + 0.384}]
}
foreach net {VDD VSS} {
    set use [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
    append lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;\n"
    foreach y [dict get $straps $net] {
        append lef "        RECT 0.000 [um $y] [um $width] [um [expr {$y + $strap}]] ;\n"
    }
    append lef "    END\n  END $net\n"
}

# Obstructions: M1 to M5 inside the pin margin, M6 between the straps
append lef "  OBS\n"
foreach layer {M1 M2 M3} {
    append lef "    LAYER $layer ;\n      RECT 0.000 0.000 [um $width] [um $height] ;\n"
}
append lef "    LAYER M4 ;\n      RECT [um [expr {$depth + 0.2}]] 0.000 [um [expr {$width - $depth - 0.2}]] [um $height] ;\n"
append lef "    LAYER M5 ;\n      RECT 0.000 [um [expr {$depth + 0.2}]] [um $width] [um [expr {$height - $depth - 0.2}]] ;\n"
set edges [lsort -real [concat [dict get $straps VDD] [dict get $straps VSS]]]
set below 0.0
append lef "    LAYER M6 ;\n"
foreach y $edges {
    set top [expr {$y - 0.1}]
    if {$top > $below} { append lef "      RECT [um [expr {$depth + 0.2}]] [um $below] [um [expr {$width - $depth - 0.2}]] [um $top] ;\n" }
    set below [expr {$y + $strap + 0.1}]
}
append lef "      RECT [um [expr {$depth + 0.2}]] [um $below] [um [expr {$width - $depth - 0.2}]] [um $height] ;\n"
append lef "  END\nEND ring_stop\n\nEND LIBRARY\n"

file mkdir [file dirname $out]
set channel [open $out w]
puts -nonewline $channel $lef
close $channel

# Timing view
# Every port is timed against clk from the stop's own budgets in the
# functional mode. The stop closes its side within the period less the setup
# uncertainty and the outside's share, so an input is due and an output leaves
# at that time. The row derates the view's arcs by 5% once more, so they are
# written 5% short. There is one view for every corner, so slow and fast paths
# through the stop are the same.
set period 943.0
set uncertainty 28.0
set channel_and_skew 35.0
set ring_share [expr {($period + $channel_and_skew) / 2.0}]
set tile_share [expr {470.0 + $channel_and_skew}]
set budgets [list \
    {^(west|east)_(local|express)_} $ring_share \
    {^(west_scan_in|east_scan_out)} $ring_share \
    {^tile_} $tile_share \
    {^(mbist_fail|event_)} 450.0 \
    {.} 200.0]

proc share {pin} {
    foreach {pattern value} $::budgets { if {[regexp $pattern $pin]} { return $value } }
}

set all_pins [concat [lane_pins west local] [lane_pins west express0] [lane_pins west express1] \
    [lane_pins west express2] [lane_pins west express3] [lane_pins west scan] \
    [lane_pins east local] [lane_pins east express0] [lane_pins east express1] \
    [lane_pins east express2] [lane_pins east express3] [lane_pins east scan] \
    $tile_pins $west_controls $east_controls]

set lib "/* PROVISIONAL: written by flow/row/stop_abstract.tcl from the stop's port budgets, not\n"
append lib "   characterised. Replaced by the stop's own timing view once it is built. */\n"
append lib "library (ring_stop_provisional) {\n"
append lib "  delay_model : table_lookup;\n  time_unit : \"1ps\";\n  voltage_unit : \"1V\";\n"
append lib "  current_unit : \"1mA\";\n  leakage_power_unit : \"1nW\";\n  capacitive_load_unit (1,ff);\n"
append lib "  pulling_resistance_unit : \"1kohm\";\n  nom_process : 1;\n  nom_temperature : 100;\n  nom_voltage : 0.63;\n"
append lib "  operating_conditions (provisional) { process : 1; temperature : 100; voltage : 0.63; }\n"
append lib "  default_operating_conditions : provisional;\n  voltage_map (VDD, 0.63);\n  voltage_map (VSS, 0);\n"
foreach key {slew_lower_threshold_pct_rise slew_lower_threshold_pct_fall} { append lib "  $key : 20;\n" }
foreach key {slew_upper_threshold_pct_rise slew_upper_threshold_pct_fall} { append lib "  $key : 80;\n" }
foreach key {input_threshold_pct_rise input_threshold_pct_fall output_threshold_pct_rise output_threshold_pct_fall} {
    append lib "  $key : 50;\n"
}
append lib "  lu_table_template (load) { variable_1 : total_output_net_capacitance; index_1 (\"1, 50\"); }\n"
append lib "  lu_table_template (slew) { variable_1 : related_pin_transition; index_1 (\"5, 100\"); }\n"
set cell_head "  cell (ring_stop) {\n    area : [format %.1f [expr {$width * $height}]];\n    interface_timing : true;\n"
append cell_head "    pin (clk) { direction : input; clock : true; capacitance : 4.0; }\n"
# Pins are written as buses, so that the netlist's bus bits find them.
set widths [dict create]
foreach pin $all_pins {
    regexp {^([a-z_]+)(\[([0-9]+)\])?$} $pin -> name - bit
    dict set widths $name [expr {$bit eq "" ? 0 : max($bit + 1, [expr {[dict exists $widths $name] ? [dict get $widths $name] : 0}])}]
}
foreach bits [lsort -unique -integer [dict values $widths]] {
    if {$bits == 0} continue
    append lib "  type (bus$bits) { base_type : array; data_type : bit; bit_width : $bits;"
    append lib " bit_from : [expr {$bits - 1}]; bit_to : 0; downto : true; }\n"
}
append lib $cell_head
dict for {name bits} $widths {
    set value [share $name]
    set group [expr {$bits == 0 ? "pin ($name)" : "bus ($name)"}]
    append lib "    $group {\n"
    if {$bits > 0} { append lib "      bus_type : bus$bits;\n" }
    append lib "      direction : [string tolower [direction $name]];\n"
    if {[direction $name] eq "INPUT"} {
        set setup [format %.1f [expr {($period - $uncertainty - $value) / 1.05}]]
        append lib "      capacitance : 0.8;\n"
        append lib "      timing () { related_pin : \"clk\"; timing_type : setup_rising;\n"
        append lib "        rise_constraint (slew) { values (\"$setup, $setup\"); }\n"
        append lib "        fall_constraint (slew) { values (\"$setup, $setup\"); } }\n"
        append lib "      timing () { related_pin : \"clk\"; timing_type : hold_rising;\n"
        append lib "        rise_constraint (slew) { values (\"0, 0\"); }\n"
        append lib "        fall_constraint (slew) { values (\"0, 0\"); } }\n"
    } else {
        set base [expr {($period - $uncertainty - $value) / 1.05}]
        set delay "[format %.1f $base], [format %.1f [expr {$base + 30}]]"
        append lib "      max_capacitance : 50;\n"
        append lib "      timing () { related_pin : \"clk\"; timing_type : rising_edge;\n"
        append lib "        cell_rise (load) { values (\"$delay\"); }\n        cell_fall (load) { values (\"$delay\"); }\n"
        append lib "        rise_transition (load) { values (\"12, 90\"); }\n        fall_transition (load) { values (\"12, 90\"); } }\n"
    }
    append lib "    }\n"
}
foreach {net type} {VDD primary_power VSS primary_ground} {
    append lib "    pg_pin ($net) { voltage_name : $net; pg_type : $type; }\n"
}
append lib "  }\n}\n"

if {$liberty_out ne ""} {
    file mkdir [file dirname $liberty_out]
    set channel [open $liberty_out w]
    puts -nonewline $channel $lib
    close $channel
}
