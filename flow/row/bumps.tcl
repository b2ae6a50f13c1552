# Bump feed points on the row's M9 straps: a voltage source file per supply for
# the IR analysis, and the same points as the [power] sources of the row's
# sign-off configuration (printed as TOML, pasted there by hand).

source flow/common/read_lefs.tcl
source flow/row/setup.tcl

read_db $::env(STAGE_DIR)/pdn.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set volts {VDD 0.7 VSS 0.0}

# M9 straps of a net as {centre bottom top}, in microns
proc straps {net} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set found {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
            lappend found [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}] \
                [expr {[$wire yMin] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]]
        }
    }
    lsort -real -index 0 -unique $found
}

set half [expr {$pad_size / 2.0}]
set toml {}
foreach net {VDD VSS} {
    lassign [dict get $bump_offset $net] x0 y0
    set straps [straps $net]
    set points {}
    set bumps 0
    # Every pad of the grid that touches the row must lie wholly inside it.
    set first_x [expr {$x0 - ceil(($x0 + $half) / $bump_pitch) * $bump_pitch}]
    set first_y [expr {$y0 - ceil(($y0 + $half) / $bump_pitch) * $bump_pitch}]
    for {set x $first_x} {$x - $half < $die_width} {set x [expr {$x + $bump_pitch}]} {
        for {set y $first_y} {$y - $half < $die_height} {set y [expr {$y + $bump_pitch}]} {
            if {$x + $half <= 0 || $y + $half <= 0} continue
            if {$x - $half < 0 || $y - $half < 0 || $x + $half > $die_width || $y + $half > $die_height} {
                error "the $net bump at $x $y lies partly outside the row"
            }
            set under [lmap strap $straps { expr {abs([lindex $strap 0] - $x) <= $half ? $strap : [continue]} }]
            if {![llength $under]} { error "no $net strap under the bump at $x $y" }
            incr bumps
            # A pad feeds only the part of its straps that lies under it.
            for {set step [expr {$y - $half + $feed_step / 2.0}]} {$step < $y + $half} {set step [expr {$step + $feed_step}]} {
                foreach strap $under {
                    lassign $strap centre bottom top
                    if {$step > $bottom && $step < $top} { lappend points [list $centre $step] }
                }
            }
        }
    }
    set file [open $::env(STAGE_DIR)/bumps_$net.vsrc w]
    foreach point $points {
        puts $file [format "%.3f, %.3f, 1.0, %.2f" {*}$point [dict get $volts $net]]
    }
    close $file
    set entries [lmap point $points { format {["M9", %.3f, %.3f]} {*}$point }]
    lappend toml "sources.$net = \[[join $entries {, }]\]"
    puts "Bumps: $net $bumps bumps, [llength $points] feed points on [llength $straps] M9 straps"
}

set file [open $::env(STAGE_DIR)/bumps.toml w]
puts $file [join $toml \n]
close $file
