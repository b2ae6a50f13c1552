# Stop floorplan: outline, macros, pins, taps, power grid and scan flops

source flow/common/read_lefs.tcl
source flow/common/read_libraries.tcl
source flow/common/save.tcl
source flow/common/report_cells.tcl
source flow/stop/setup.tcl

read_verilog $::env(NETLIST)
link_design $top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline
proc cell_areas {} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set cells 0.0
    set macros 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {[$master getType] eq "CORE"} {
            set cells [expr {$cells + $area}]
        }
    }
    return [list $cells $macros]
}
proc report_sizing {netlist} {
    lassign [cell_areas] cells macros
    set core [expr {($::cell_area_growth * $cells + $macros) / $::target_utilization}]
    puts [format "Floorplan: %s cells %.1f um2, macros %.1f um2, core to size %.0f um2, planned %.0f um2" \
        $netlist $cells $macros $core [expr {$::core_width * $::core_height}]]
}
report_sizing synthesized
report_cells synthesized

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_margin + $core_width}]
set core_y1 [expr {$core_margin + $core_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# macros
# The west column holds bits 63:0 and is mirrored, so both columns face the channel.
set macro_width 0.0
set macro_height 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] ne $macro_cell} continue
    if {![regexp {(express|local|inject)_(lo|hi)} [$inst getName] -> buffer half]} {
        error "macro [$inst getName] belongs to no buffer"
    }
    dict set macros $buffer $half $inst
    set macro_width [expr {[$master getWidth] / double($dbu)}]
    set macro_height [expr {[$master getHeight] / double($dbu)}]
}
set centre_x [expr {($core_x0 + $core_x1) / 2.0}]
set west_x [expr {$centre_x - $macro_channel / 2.0 - $macro_width}]
set east_x [expr {$centre_x + $macro_channel / 2.0}]
set stack_y0 [expr {$core_y0 + $south_band}]
set row 0
foreach buffer $macro_rows {
    set y [expr {$stack_y0 + $row * ($macro_height + $macro_gap)}]
    dict set row_centre $buffer [expr {$y + $macro_height / 2.0}]
    place_macro -macro_name [[dict get $macros $buffer lo] getName] -location [list $west_x $y] -orientation MY
    place_macro -macro_name [[dict get $macros $buffer hi] getName] -location [list $east_x $y] -orientation R0
    incr row
}
set stack_y1 [expr {$stack_y0 + 3 * $macro_height + 2 * $macro_gap}]

# pins
proc port_bit {name} {
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} { return [list $base $index] }
    return [list $name 0]
}

# Ports of one lane, in pin order: valid, flit bits, credits, ready.
proc lane_ports {edge lane slot} {
    set fields {valid flit credit ready}
    set found {}
    foreach term [[ord::get_db_block] getBTerms] {
        lassign [port_bit [$term getName]] base index
        if {![regexp "^${edge}_${lane}_(valid|flit|credit|ready)\$" $base -> field]} continue
        set width [dict get {valid 1 flit 128 credit 2 ready 1} $field]
        if {$index / $width != $slot} continue
        lappend found [list [lsearch $fields $field] $index [$term getName]]
    }
    return [lmap entry [lsort -integer -index 1 [lsort -integer -index 0 $found]] { lindex $entry 2 }]
}

proc ports_matching {pattern} {
    set found {}
    foreach term [[ord::get_db_block] getBTerms] {
        lassign [port_bit [$term getName]] base index
        if {[regexp $pattern $base]} { lappend found [list $base $index [$term getName]] }
    }
    return [lmap entry [lsort -integer -index 1 [lsort -index 0 $found]] { lindex $entry 2 }]
}

# Puts pins on tracks along an edge, centred on a place; pitch is a whole number of tracks.
proc place_run {names edge layer centre pitch} {
    set tech [ord::get_db_tech]
    set grid [[ord::get_db_block] findTrackGrid [$tech findLayer $layer]]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    if {$edge in {west east}} {
        set origin [expr {[lindex [$grid getGridY] 0] / double($dbu)}]
        set step [expr {([lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]) / double($dbu)}]
    } else {
        set origin [expr {[lindex [$grid getGridX] 0] / double($dbu)}]
        set step [expr {([lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]) / double($dbu)}]
    }
    set start [expr {$centre - $pitch * ([llength $names] - 1) / 2.0}]
    set start [expr {$origin + round(($start - $origin) / $step) * $step}]
    set pitch [expr {round($pitch / $step) * $step}]
    set die [[ord::get_db_block] getDieArea]
    set right [expr {[$die xMax] / double($dbu)}]
    set top [expr {[$die yMax] / double($dbu)}]
    set place $start
    foreach name $names {
        switch $edge {
            west  { set location [list 0 $place] }
            east  { set location [list $right $place] }
            south { set location [list $place 0] }
            north { set location [list $place $top] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set place [expr {$place + $pitch}]
    }
}

# lanes, west and east at the same heights
set band_height [expr {($stack_y0 - $macro_halo_y - $core_y0) / [llength $south_band_slots]}]
set index 0
foreach slot $south_band_slots {
    dict set lane_centre $slot [expr {$core_y0 + ($index + 0.5) * $band_height}]
    incr index
}
set band_height [expr {($core_y1 - $stack_y1 - $macro_halo_y) / [llength $north_band_slots]}]
set index 0
foreach slot $north_band_slots {
    dict set lane_centre $slot [expr {$stack_y1 + $macro_halo_y + ($index + 0.5) * $band_height}]
    incr index
}
dict set lane_centre 0 [dict get $row_centre express]
foreach edge {west east} {
    foreach slot [dict keys $lane_centre] {
        place_run [lane_ports $edge express $slot] $edge $lane_layer [dict get $lane_centre $slot] $lane_pitch
    }
    place_run [lane_ports $edge local 0] $edge $lane_layer [dict get $row_centre local] $lane_pitch
}
place_run [ports_matching {^west_scan_in$}] west $lane_layer [dict get $row_centre inject] $scan_pitch
place_run [ports_matching {^east_scan_out$}] east $lane_layer [dict get $row_centre inject] $scan_pitch

# tile, north
set tile [concat [ports_matching {^tile_inject_}] [ports_matching {^tile_eject_}]]
place_run $tile north $north_layer $centre_x $north_pitch

# control, south, with clk at the centre
set west_of_clock [ports_matching {^cfg_}]
set east_of_clock [concat [ports_matching {^(rst_n|scan_en|scan_mode)$}] [ports_matching {^mbist_}] [ports_matching {^event_}]]
place_run clk south $south_layer $centre_x $south_pitch
place_run $west_of_clock south $south_layer \
    [expr {$centre_x - $south_pitch * ([llength $west_of_clock] + 1) / 2.0}] $south_pitch
place_run $east_of_clock south $south_layer \
    [expr {$centre_x + $south_pitch * ([llength $east_of_clock] + 1) / 2.0}] $south_pitch

set unplaced [lmap term [$block getBTerms] { expr {[$term getFirstPinPlacementStatus] eq "NONE" ? [$term getName] : [continue]} }]
if {[llength $unplaced]} { error "ports without a pin: $unplaced" }

# taps, with rows kept clear around the macros
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

source flow/stop/pdn.tcl
source flow/stop/scan_swap.tcl
report_sizing scan
global_connect

save_stage floorplan
