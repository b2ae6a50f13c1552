# Hand-off views of the routed row for the chip: abstract LEF, and the Liberty of one mode and the one corner loaded

source flow/row/setup.tcl
source flow/row/corners.tcl
if {[llength $corners] != 1} { error "views are written one corner a session, not for: $corners" }
set corner [lindex $corners 0]
set views $::env(VIEWS_DIR)
file mkdir $views

read_db $::env(STAGE_DIR)/eco.odb

# mode
set mode $::env(VIEWS_MODE)
set modes {
    func    "functional mode (func.sdc, scan_mode and scan_en held at 0)"
    shift   "scan shift (shift.sdc, scan_mode and scan_en held at 1, clk, pclk and tck at 10 ns on one edge)"
    capture "scan capture (capture.sdc, scan_mode held at 1, scan_en timed, clk, pclk and tck at 10 ns on one edge)"
}
if {![dict exists $modes $mode]} { error "VIEWS_MODE is one of [dict keys $modes], not $mode" }
if {[file tail $::env(LAYOUT_SDC)] ne "$mode.sdc"} { error "$mode view read with $::env(LAYOUT_SDC)" }

# write_timing_model counts an input's driving cell into every arc it writes,
# the clock port's too, so the constraints are read with their
# set_driving_cell left out. The chip drives these pins with its own cells.
rename set_driving_cell layout_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
rename set_driving_cell {}
rename layout_set_driving_cell set_driving_cell

source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end
foreach clock {clk pclk tck} {
    puts [format "Views %s %s: %s mean register arrival %.1f ps" $mode $corner $clock [mean_clock_arrival $clock]]
}

# Liberty
# The model's setup and hold arcs carry the SDC's 5% derates, its
# clock-to-output arcs none, and no arc holds the clock uncertainty. A chip
# that derates the row's instances like its own cells then counts each once,
# so the header says so.
set lib $::env(VIEWS_LIB)
file mkdir [file dirname $lib]
set name [expr {$mode eq "func" ? "${top}_$corner" : "${top}_${mode}_$corner"}]
write_timing_model -corner $corner -library_name $name -cell_name $top $lib
set file [open $lib]
set text [read $file]
close $file
set note "$top, [dict get $modes $mode], $corner corner.\
 Setup and hold include the 5% derates, clock-to-output does not; no clock uncertainty; inputs undriven."
if {[regsub {comment : "";} $text "comment : \"$note\";" text] != 1} { error "no empty comment in $lib" }
set file [open $lib w]
puts -nonewline $file $text
close $file
puts "Views $mode $corner: wrote $lib"

# LEF, from the functional slow session alone
if {$mode eq "func" && $corner eq "slow"} {
    # write_abstract_lef gives the signal pins on their edges and layers, but its
    # supply pins are only the stubs that the rails and the M6 and M8 straps leave
    # on the east and west edges, and it blocks every layer up to M9, the mesh and
    # the bump sites included. So the supply pins and the obstructions are written
    # anew from the database: the stubs as they are, the M8 and M9 straps, and a
    # port of class BUMP for each bump with the M9 of its own net under its pad.
    set raw $views/${top}_raw.lef
    write_abstract_lef -bloat_occupied_layers $raw
    set file [open $raw]
    set text [read $file]
    close $file
    file delete $raw

    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set die_width [expr {[$die xMax] / double($dbu)}]
    set die_height [expr {[$die yMax] / double($dbu)}]
    proc microns {value} { format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
    proc rect {x0 y0 x1 y1} { format "        RECT  %.3f %.3f %.3f %.3f ;" $x0 $y0 $x1 $y1 }

    # stubs and straps
    set ports {}
    set straps {}
    foreach net {VDD VSS} {
        if {![regexp "\n  PIN $net\n(.*?)\n  END $net\n" $text -> body]} { error "$raw has no $net pin" }
        set stubs [regexp -all -inline {\n    PORT\n.*?\n    END} $body]
        if {![llength $stubs]} { error "$raw has no $net port" }
        dict set ports $net [string trimleft [join $stubs ""] \n]
        foreach layer {M8 M9} { dict set straps "$net $layer" {} }
        foreach swire [[$block findNet $net] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia]} continue
                set layer [[$wire getTechLayer] getName]
                if {$layer ni {M8 M9}} continue
                dict lappend straps "$net $layer" [list [microns [$wire xMin]] [microns [$wire yMin]] \
                    [microns [$wire xMax]] [microns [$wire yMax]]]
            }
        }
        set lines {"    PORT"}
        foreach layer {M8 M9} {
            if {![llength [dict get $straps "$net $layer"]]} { error "$net has no $layer straps" }
            lappend lines "      LAYER $layer ;"
            foreach box [lsort -unique [dict get $straps "$net $layer"]] { lappend lines [rect {*}$box] }
        }
        lappend lines "    END"
        dict append ports $net \n[join $lines \n]
    }

    # bump sites
    # Bumps stand where flow/row/bumps.tcl puts them, and each pad takes the M9
    # straps of its net whose centres lie under it. A pad at the die's edge is cut
    # there, since the row owns only its own half.
    set half [expr {$pad_size / 2.0}]
    set sites {}
    foreach net {VDD VSS} {
        lassign [dict get $bump_offset $net] x0 y0
        set count 0
        for {set x $x0} {$x <= $die_width} {set x [expr {$x + $bump_pitch}]} {
            for {set y $y0} {$y <= $die_height} {set y [expr {$y + $bump_pitch}]} {
                set pieces {}
                foreach box [dict get $straps "$net M9"] {
                    lassign $box left bottom right upper
                    if {abs(($left + $right) / 2.0 - $x) > $half} continue
                    set low [expr {max($bottom, $y - $half, 0.0)}]
                    set high [expr {min($upper, $y + $half, $die_height)}]
                    if {$high > $low} { lappend pieces [list $left $low $right $high] }
                }
                if {![llength $pieces]} { error "no $net M9 under the bump at $x $y" }
                incr count
                dict lappend sites $net [list $x $y $pieces]
                set lines [list "    PORT" "      CLASS BUMP ;" "      LAYER M9 ;"]
                foreach piece $pieces { lappend lines [rect {*}$piece] }
                lappend lines "    END"
                dict append ports $net \n[join $lines \n]
            }
        }
        puts [format "Views LEF: %s %d bump sites" $net $count]
    }

    # Every feed point that sign-off's [power] sources take must lie on a bump site
    # of its own net, and every site must hold one.
    set file [open $::env(STAGE_DIR)/bumps.toml]
    set toml [read $file]
    close $file
    foreach net {VDD VSS} {
        if {![regexp "sources\\.$net = \\\[(.*?)\\\]\\s*(\n|$)" $toml -> entries]} { error "bumps.toml has no $net sources" }
        set points [regexp -all -inline {\["M9", ([-0-9.]+), ([-0-9.]+)\]} $entries]
        if {![llength $points]} { error "bumps.toml: no $net feed points parsed" }
        set fed {}
        set stray 0
        foreach {- px py} $points {
            set found 0
            foreach site [dict get $sites $net] {
                lassign $site x y pieces
                foreach piece $pieces {
                    lassign $piece left bottom right upper
                    if {$px >= $left && $px <= $right && $py >= $bottom && $py <= $upper} { set found 1; dict set fed "$x $y" 1; break }
                }
                if {$found} break
            }
            if {!$found} { incr stray }
        }
        set unfed [expr {[llength [dict get $sites $net]] - [dict size $fed]}]
        puts [format "Views LEF: %s %d feed points, %d off the bump sites, %d sites without one" \
            $net [expr {[llength $points] / 3}] $stray $unfed]
        if {$stray || $unfed} { error "bump sites of $net differ from bumps.toml" }
    }

    # pins and obstructions
    set supply {}
    foreach {net use} {VDD POWER VSS GROUND} {
        append supply "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n[dict get $ports $net]\n  END $net\n"
    }
    set obstruction "  OBS\n"
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        append obstruction "    LAYER $layer ;\n[rect 0 0 $die_width $die_height]\n"
    }
    append obstruction "  END\n"
    set first [string first "\n  PIN VDD\n" $text]
    set obs [string first "\n  OBS\n" $text]
    set last [string first "\nEND $top\n" $text]
    if {$first < 0 || $obs < $first || $last < $obs} { error "unexpected layout of $raw" }
    set signals [string range $text 0 $obs]
    foreach net {VDD VSS} {
        regsub "\n  PIN $net\n.*?\n  END $net\n" $signals "\n" signals
    }
    set lef "[string trimright $signals \n]\n$supply$obstruction[string range $text $last+1 end]"
    set file [open $views/$top.lef w]
    puts -nonewline $file $lef
    close $file
    puts "Views LEF: wrote $views/$top.lef"
}
