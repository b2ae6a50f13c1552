# Row floorplan: outline, the eight stops, rows and taps of the strip and columns

source flow/common/read_lefs.tcl
source flow/common/read_libraries.tcl
source flow/common/save.tcl
source flow/row/setup.tcl

read_verilog $::env(NETLIST)
link_design $top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# stops, west to east by their index
set stops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $stop_cell} continue
    if {![regexp {^u_stop_(\d+)$} [$inst getName] -> index]} { error "unexpected stop instance [$inst getName]" }
    lappend stops [list $index $inst]
}
if {[llength $stops] != $stop_count} { error "found [llength $stops] stops, expected $stop_count" }
set stops [lmap entry [lsort -integer -index 0 $stops] { lindex $entry 1 }]
set stop_master [[lindex $stops 0] getMaster]
set stop_width [expr {[$stop_master getWidth] / double($dbu)}]
set stop_height [expr {[$stop_master getHeight] / double($dbu)}]

# outline on the placement grid
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} { set site_master $found }
}
# A stop's corner must lie on the sites and rows and on the M4 and M5 tracks,
# so that its pins stay on the row's tracks: steps of 0.432 um across and
# 2.16 um up.
proc gcd {a b} { expr {$b == 0 ? $a : [gcd $b [expr {$a % $b}]]} }
proc lcm {a b} { expr {$a / [gcd $a $b] * $b} }
set tech [ord::get_db_tech]
set m5_pitch [[$tech findLayer M5] getPitchX]
set m4_pitch [[$tech findLayer M4] getPitchY]
set x_step [expr {[lcm [$site_master getWidth] $m5_pitch] / double($dbu)}]
set y_step [expr {[lcm [$site_master getHeight] $m4_pitch] / double($dbu)}]
set row_height [expr {[$site_master getHeight] / double($dbu)}]
proc snap {value step} { expr {round($value / $step) * $step} }
# The stop pitch is rounded up to the step, and the channel takes up the rest.
set stop_pitch [expr {ceil(($stop_width + $channel_width) / $x_step - 1e-9) * $x_step}]
set channel [expr {$stop_pitch - $stop_width}]
set stops_width [expr {$stop_count * $stop_pitch - $channel}]
set column [snap [expr {($row_width - $stops_width) / 2.0}] $x_step]
set east_column [expr {$row_width - $column - $stops_width}]
set strip [expr {ceil($strip_height / $y_step) * $y_step}]
set north [snap $north_margin $row_height]
set die_width $row_width
set die_height [expr {$strip + $stop_height + $north}]
# The rows stop one row short of the top edge. A rail on the edge itself gets
# no via up to the M5 straps, and in release 1.2 the top VSS rail over the
# stops was fed from its ends alone.
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width [expr {$die_height - $row_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "Floorplan: die %.3f x %.3f um, stop %.3f x %.3f um, columns %.3f and %.3f, channel %.3f, strip %.3f, north margin %.3f" \
    $die_width $die_height $stop_width $stop_height $column $east_column $channel $strip $north]
if {$channel > 10.0 || $east_column < $channel_width} { error "the stops do not fit the row's width" }

# stops in one row above the strip, unturned, so that lane pins face across each channel
set index 0
foreach inst $stops {
    set x [expr {$column + $index * $stop_pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $strip] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    incr index
}

# strip units
# Each unit's registers are kept under the stops that it serves, and its logic
# follows them: the per-stop counters and shadows under their stop, each MBIST bus copy and
# reset stage under its stop pair, APB under stop 2 beside its pins, the TAP
# under stop 5, each with its domain's reset synchronizers, and the
# configuration shadows, sequencer and clk reset synchronizers, which serve all
# eight stops, at the centre under stops 3 and 4.
# The placer keeps other cells out of a region, and regions may not overlap, so
# they take three bands in the lower half of the strip: the stop pairs' units at
# the bottom, the counters above them and the shared units above those. None
# is drawn in the columns, whose port buffers and retiming registers the ring
# pins hold in place anyway.
proc stop_span {first last} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set west [[[ord::get_db_block] findInst u_stop_$first] getBBox]
    set east [[[ord::get_db_block] findInst u_stop_$last] getBBox]
    list [expr {[$west xMin] / double($dbu)}] [expr {[$east xMax] / double($dbu)}]
}

# The test is a lambda on a register's name, without escapes, and its index.
proc unit_region {name x0 x1 y0 y1 test} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType SUGGESTED
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set count 0
    foreach inst [$block getInsts] {
        set plain [string map {\\ ""} [$inst getName]]
        set index -1
        regexp {\[(\d+)\]} $plain -> index
        if {[apply $test $plain $index]} {
            $region addInst $inst
            incr count
        }
    }
    if {!$count} { error "region $name holds no instance" }
    puts [format "Floorplan: region %s holds %d registers in x %.1f to %.1f" $name $count $x0 $x1]
}

set band [expr {$row_height * floor(($strip - $stop_halo_y) / $row_height / 6)}]
unit_region centre {*}[stop_span 3 4] [expr {2 * $band}] [expr {3 * $band}] \
    {{name index} { regexp {^(u_config\.(?!node_id|threshold)|u_mbist\.|u_reset\.(u_clk_|strip|core|apb_guard|tap_guard))} $name }}
unit_region apb [expr {[lindex [stop_span 2 2] 0] - $channel}] [lindex [stop_span 3 3] 0] \
    [expr {2 * $band}] [expr {3 * $band}] {{name index} { regexp {^(u_apb\.|u_reset\.u_apb_)} $name }}
unit_region tap {*}[stop_span 5 5] [expr {2 * $band}] [expr {3 * $band}] {{name index} { regexp {^(u_tap\.|u_reset\.u_tap_)} $name }}

# Counters 2i and 2i+1, 32 bits each, count stop i's events, and the node ID
# and threshold shadows, 6 bits each, belong to stop i alone.
for {set stop 0} {$stop < $stop_count} {incr stop} {
    unit_region stop_$stop {*}[stop_span $stop $stop] $band [expr {2 * $band}] [list {name index} [format {
        expr {([regexp {^u_counters\.(count|snapshot)_q\[} $name] && $index / 64 == %d)
            || ([regexp {^u_counters\.(inject|eject)_q\[} $name] && $index == %d)
            || ([regexp {^u_config\.(node_id|threshold)_q\[} $name] && $index / 6 == %d)}
    } $stop $stop $stop]]
}

# Each MBIST bus copy and reset stage drives one stop pair.
for {set pair 0} {$pair < $stop_count / 2} {incr pair} {
    set first [expr {2 * $pair}]
    set last [expr {2 * $pair + 1}]
    unit_region stops_${first}_$last {*}[stop_span $first $last] 0 $band [list {name index} [format {
        if {[regexp {^u_mbist_bus\.region_(\w+)\[} $name -> field]} {
            set width [expr {$field in {address background} ? ($field eq "address" ? 6 : 3) : 1}]
            return [expr {$index / $width == %d}]
        }
        expr {[regexp {^u_reset\.region_rst_q\[} $name] && $index == %d}
    } $pair $pair]]
}

# clock trunk
# clk enters at the centre of the south edge. A trunk along the strip splits
# three times, at the centre, at the centres of the stop quartets and at the
# centres of the stop pairs, and ends under each stop's clock pin, so every
# stop gets the same wire. The sites of its buffers are kept clear of the
# placer now; the blockages are soft, because taps stand in some of them.
proc pin_x {inst name} {
    set box [[$inst findITerm $name] getBBox]
    expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}
}
proc span_centre {first last} {
    lassign [stop_span $first $last] west east
    expr {($west + $east) / 2.0}
}
set trunk_y [expr {$strip - $stop_halo_y - $trunk_site_height}]
set trunk_sites [list [list [expr {$die_width / 2.0}] 0]]
foreach {first last} {0 3 4 7 0 1 2 3 4 5 6 7} {
    lappend trunk_sites [list [span_centre $first $last] $trunk_y]
}
foreach inst $stops {
    lappend trunk_sites [list [pin_x $inst clk] $trunk_y]
}
foreach site $trunk_sites {
    lassign $site x y
    create_blockage -region [list [expr {$x - $trunk_site_width / 2.0}] $y \
        [expr {$x + $trunk_site_width / 2.0}] [expr {$y + $trunk_site_height}]] -soft
}
puts "Floorplan: [llength $trunk_sites] clock trunk sites kept clear"

# rows
# Rows stay in the strip, in the end columns and in the margin above the stops.
# The channels carry the lanes straight across from pin to pin, so they hold no
# cells. The margin holds only the tile ports' buffers, each under its pin.
cut_rows -halo_width_x $stop_halo_x -halo_width_y $stop_halo_y
set channel_ranges {}
for {set index 0} {$index < $stop_count - 1} {incr index} {
    set x0 [expr {round(($column + $index * $stop_pitch + $stop_width) * $dbu)}]
    lappend channel_ranges [list $x0 [expr {$x0 + round($channel * $dbu)}]]
}
foreach row [$block getRows] {
    set box [$row getBBox]
    set dropped 0
    foreach range $channel_ranges {
        if {[$box xMin] >= [lindex $range 0] && [$box xMax] <= [lindex $range 1]} { set dropped 1 }
    }
    if {$dropped} { odb::dbRow_destroy $row }
}

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $stop_halo_x -halo_width_y $stop_halo_y

# row area of the strip and the columns
set strip_top [expr {round($strip * $dbu)}]
set strip_rows 0.0
set column_rows 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set area [expr {[$box dx] * [$box dy] / double($dbu * $dbu)}]
    if {[$box yMin] < $strip_top} {
        set strip_rows [expr {$strip_rows + $area}]
    } else {
        set column_rows [expr {$column_rows + $area}]
    }
}
puts [format "Floorplan: rows of %.0f um2 in the strip and %.0f um2 in the columns" $strip_rows $column_rows]

# scan flops
source flow/row/scan_swap.tcl

save_stage floorplan
