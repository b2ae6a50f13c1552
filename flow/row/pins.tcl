# Row pins: ring lanes at the stops' lane heights, tile ports over the stops'
# tile pins, and the strip's interfaces along the south edge

source flow/common/read_lefs.tcl
source flow/common/read_libraries.tcl
source flow/common/save.tcl
source flow/row/setup.tcl

read_db $::env(STAGE_DIR)/floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Every pin lies inside the die, against its edge. The router runs a wire to
# the far end of a pin centred on the edge, off the die, and an incremental
# route (the ECO stage) cut such wires and left hundreds of port nets open.
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

proc stop {index} { [ord::get_db_block] findInst u_stop_$index }

# Centre of a stop's pin, in microns
proc pin_centre {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} { error "[$inst getName] has no pin $name" }
    set box [$iterm getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc split_name {name} {
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} { return [list $base $index] }
    return [list $name ""]
}

# ring lanes: each row port faces the pin of the same name on the end stop
set west_stop [stop 0]
set east_stop [stop [expr {$stop_count - 1}]]
set placed 0
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[regexp {^ring_west_(.*)$} $name -> rest]} {
        lassign [pin_centre $west_stop west_$rest] x y
        place_pin -pin_name $name -layer $lane_layer -location [list 0 $y] -force_to_die_boundary
        incr placed
    } elseif {[regexp {^ring_east_(.*)$} $name -> rest]} {
        lassign [pin_centre $east_stop east_$rest] x y
        place_pin -pin_name $name -layer $lane_layer -location [list $die_width $y] -force_to_die_boundary
        incr placed
    }
}
puts "Pins: $placed ring pins on $lane_layer at the end stops' lane heights"

# tile ports: bit k of a row bus belongs to stop k / w, where w is the stop's width of that port
set master [$west_stop getMaster]
set widths {}
foreach mterm [$master getMTerms] {
    lassign [split_name [$mterm getName]] base index
    if {![string match tile_* $base]} continue
    dict set widths $base [expr {$index eq "" ? 1 : max($index + 1, [dict exists $widths $base] ? [dict get $widths $base] : 0)}]
    if {$index eq ""} { dict set scalars $base 1 }
}
set placed 0
foreach term [$block getBTerms] {
    lassign [split_name [$term getName]] base index
    if {![dict exists $widths $base]} continue
    set width [dict get $widths $base]
    set bit [expr {$index eq "" ? 0 : $index}]
    set inst [stop [expr {$bit / $width}]]
    set pin [expr {[info exists scalars] && [dict exists $scalars $base] ? $base : "$base\[[expr {$bit % $width}]\]"}]
    lassign [pin_centre $inst $pin] x y
    place_pin -pin_name [$term getName] -layer $north_layer -location [list $x $die_height] -force_to_die_boundary
    incr placed
}
puts "Pins: $placed tile pins on $north_layer over the stops' tile pins"

# south edge
# Groups of pins on tracks, each centred where its logic sits in the strip: scan
# in under the west column and out under the east one, APB under stop 2, the
# TAP under stop 5, and clk with the reset and scan controls at the centre.
proc ports {pattern} {
    set found {}
    foreach term [[ord::get_db_block] getBTerms] {
        lassign [split_name [$term getName]] base index
        if {[regexp $pattern $base]} { lappend found [list $base [expr {$index eq "" ? 0 : $index}] [$term getName]] }
    }
    lmap entry [lsort -integer -index 1 [lsort -index 0 $found]] { lindex $entry 2 }
}

proc place_south {names centre pitch layer} {
    set tech [ord::get_db_tech]
    set grid [[ord::get_db_block] findTrackGrid [$tech findLayer $layer]]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set origin [expr {[lindex [$grid getGridX] 0] / double($dbu)}]
    set step [expr {([lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]) / double($dbu)}]
    set pitch [expr {max(1, round($pitch / $step)) * $step}]
    set start [expr {$centre - $pitch * ([llength $names] - 1) / 2.0}]
    set start [expr {$origin + round(($start - $origin) / $step) * $step}]
    foreach name $names {
        place_pin -pin_name $name -layer $layer -location [list $start 0] -force_to_die_boundary
        set start [expr {$start + $pitch}]
    }
}

proc stop_centre {index} {
    set box [[stop $index] getBBox]
    expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}
}

set column [expr {[[$west_stop getBBox] xMin] / double($dbu)}]
set centre [expr {$die_width / 2.0}]
place_south [ports {^scan_in$}] [expr {$column / 2.0}] $south_pitch $south_layer
place_south [ports {^scan_out$}] [expr {$die_width - $column / 2.0}] $south_pitch $south_layer
place_south [concat [ports {^apb_}] pclk] [stop_centre 2] $south_pitch $south_layer
place_south [concat [ports {^tap_}] tck] [stop_centre 5] $south_pitch $south_layer
place_south clk $centre $south_pitch $south_layer
place_south {rst_n scan_en scan_mode} [expr {$centre - 3 * $south_pitch}] $south_pitch $south_layer

set unplaced {}
foreach term [$block getBTerms] {
    if {[$term getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$term getName] }
}
if {[llength $unplaced]} { error "ports without a pin: [lrange $unplaced 0 20]" }
puts "Pins: all [llength [$block getBTerms]] ports placed, clk at x = [format %.3f $centre] on the south edge"

save_stage pins
