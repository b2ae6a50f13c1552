# Two rows abutted east edge to west edge from their LEF and Liberty alone, and the timing of the ring between them

set corner $::env(ABUTMENT_CORNER)
set dir $::env(ABUTMENT_DIR)
file mkdir $dir

# views
read_lef $::env(TECH_LEF)
foreach file $::env(CELL_LEFS) { read_lef $file }
read_lef $::env(ABUTMENT_LEF)
set code [dict get {slow _SS_ fast _FF_ typical _TT_} $corner]
foreach file $::env(CELL_LIBS) { read_liberty [string map [list _SS_ $code] $file] }
read_liberty $::env(ABUTMENT_LIB)
read_verilog $::env(ABUTMENT_TOP)
link_design ring_row_pair

# floorplan: row A at the origin, row B against its east edge
set db [ord::get_db]
set master [$db findMaster ring_row]
set width [$master getWidth]
set height [$master getHeight]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
initialize_floorplan -die_area [list 0 0 [expr {2.0 * $width / $dbu}] [expr {double($height) / $dbu}]] \
    -core_area [list 0 0 [expr {2.0 * $width / $dbu}] [expr {double($height) / $dbu}]] -site asap7sc7p5t
set block [ord::get_db_block]
set row_a [$block findInst u_row_a]
set row_b [$block findInst u_row_b]
$row_a setOrient R0
$row_a setLocation 0 0
$row_a setPlacementStatus FIRM
$row_b setOrient R0
$row_b setLocation $width 0
$row_b setPlacementStatus FIRM
set box_a [$row_a getBBox]
set box_b [$row_b getBBox]
if {[$box_a xMax] != [$box_b xMin] || [$box_a yMin] != [$box_b yMin] || [$box_a yMax] != [$box_b yMax]} {
    puts "Abutment $corner: FAIL, the rows do not share their edge"
    exit 1
}
puts [format "Abutment %s: rows of %.3f x %.3f um, B placed at x = %.3f um" $corner \
    [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] [expr {double($width) / $dbu}]]

# Each link's pin shapes on A's east edge and B's west edge must meet on one
# layer, so that the nets join by abutment with no wire of the chip's.
proc shapes {inst pin} {
    lassign [$inst getLocation] x y
    set shapes {}
    foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
        }
    }
    return $shapes
}
proc meet {first second} {
    foreach one $first {
        lassign $one layer x0 y0 x1 y1
        foreach other $second {
            lassign $other layer_other u0 v0 u1 v1
            if {$layer eq $layer_other && $x0 <= $u1 && $u0 <= $x1 && $y0 <= $v1 && $v0 <= $y1} { return 1 }
        }
    }
    return 0
}
set links 0
set apart {}
foreach net [get_nets link_*] {
    set name [get_full_name $net]
    set pin_a [get_pins -of_objects $net -filter "full_name =~ u_row_a/*"]
    set pin_b [get_pins -of_objects $net -filter "full_name =~ u_row_b/*"]
    if {[llength $pin_a] != 1 || [llength $pin_b] != 1} { puts "Abutment $corner: FAIL, $name does not join one pin of each row"; exit 1 }
    incr links
    set shapes_a [shapes $row_a [lindex [split [get_full_name $pin_a] /] 1]]
    set shapes_b [shapes $row_b [lindex [split [get_full_name $pin_b] /] 1]]
    if {![meet $shapes_a $shapes_b]} { lappend apart $name }
}
puts "Abutment $corner: $links links, [llength $apart] whose pins do not meet"
foreach name [lrange $apart 0 9] { puts "Abutment $corner: pins apart on $name" }

# The supply stubs on the shared edge meet as well.
foreach net {VDD VSS} {
    set edge [$box_a xMax]
    set east [lmap shape [shapes $row_a $net] { expr {[lindex $shape 3] >= $edge ? $shape : [continue]} }]
    set west [lmap shape [shapes $row_b $net] { expr {[lindex $shape 1] <= $edge ? $shape : [continue]} }]
    set alone [lmap shape $east { expr {[meet [list $shape] $west] ? [continue] : $shape} }]
    puts "Abutment $corner: $net has [llength $east] shapes of A and [llength $west] of B on the shared edge, [llength $alone] of A's meeting none"
    if {[llength $alone]} { lappend apart $net }
}

# Bump sites in chip coordinates, each at the centre of the M9 under its pad,
# from the LEF's ports of class BUMP. The rows' 50 um grids do not continue
# across the edge unless the row's width is a multiple of the pitch, so the
# nearest sites of the two nets are compared within a row and across the edge.
set file [open $::env(ABUTMENT_LEF)]
set lef [read $file]
close $file
set sites {}
foreach net {VDD VSS} {
    if {![regexp "\n  PIN $net\n(.*?)\n  END $net\n" $lef -> body]} { puts "Abutment $corner: FAIL, no $net pin in the LEF"; exit 2 }
    foreach port [split [string map [list "\n    PORT\n" \x01] $body] \x01] {
        if {![string match "*CLASS BUMP ;*" $port]} continue
        set xs {}
        set ys {}
        foreach {- x0 y0 x1 y1} [regexp -all -inline {RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $port] {
            lappend xs $x0 $x1
            lappend ys $y0 $y1
        }
        lappend sites [list $net [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
            [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
    }
}
if {![llength $sites]} { puts "Abutment $corner: FAIL, no bump sites in the LEF"; exit 2 }
set offset [expr {double($width) / $dbu}]
set nearest {within 1e9 across 1e9}
foreach one $sites {
    lassign $one net x y
    foreach other $sites {
        lassign $other other_net u v
        if {$net eq $other_net} continue
        dict set nearest within [expr {min([dict get $nearest within], hypot($u - $x, $v - $y))}]
        dict set nearest across [expr {min([dict get $nearest across], hypot($u + $offset - $x, $v - $y))}]
    }
}
puts [format "Abutment %s: %d bump sites a row; nearest VDD and VSS sites %.1f um apart within a row, %.1f um across the edge" \
    $corner [llength $sites] [dict get $nearest within] [dict get $nearest across]]

# timing
# One clk feeds both rows. The pins meet, so the links have no wire. The
# view's clock-to-output arcs carry no derate and take the chip's 5% like a
# cell; its setup and hold arcs already hold the row's own.
# The grade (CLK_PERIOD_PS, 943 ps without it) sets the period and the ring
# budget, which keeps its share of the period.
set period [expr {[info exists ::env(CLK_PERIOD_PS)] ? $::env(CLK_PERIOD_PS) : 943}]
if {![dict exists {943 380.0 833 336.0} $period]} {
    puts "Abutment $corner: FAIL, no speed grade has a clock period of $period ps"
    exit 2
}
set budget [dict get {943 380.0 833 336.0} $period]
create_clock -name clk -period $period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
create_clock -name tck -period 40000 [get_ports tck]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# Asynchronous clocks: the rows' crossings are inside them
set_clock_groups -asynchronous -group clk -group pclk -group tck

# The budgets count from the rows' mean register arrival. The view gives the
# earliest and latest insertion behind its clk pin, and their midpoint stands
# in for the mean.
set file [open $::env(ABUTMENT_LIB)]
set lib [read $file]
close $file
set clock_pin [string range $lib [string first {pin("clk")} $lib] end]
set clock_pin [string range $clock_pin 0 [string first "\n    pin(" $clock_pin]]
set insertion {}
foreach type {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(\w+\)\s*\{\s*values\("([-0-9.]+)} $type]
    if {![regexp $pattern $clock_pin -> value]} {
        puts "Abutment $corner: FAIL, no $type clock tree path on clk in the view"
        exit 2
    }
    lappend insertion $value
}
set mean [expr {([lindex $insertion 0] + [lindex $insertion 1]) / 2.0}]
puts [format "Abutment %s: clk insertion %.1f to %.1f ps behind the pin, midpoint %.1f ps" $corner {*}$insertion $mean]

set groups {
    "ring lanes" {u_row_b/ring_west_local_valid u_row_b/ring_west_local_flit* u_row_b/ring_west_express_valid* u_row_b/ring_west_express_flit*}
    "credits"    {u_row_a/ring_east_local_credit* u_row_a/ring_east_local_ready u_row_a/ring_east_express_credit* u_row_a/ring_east_express_ready*}
}
set failed 0
puts [format "%-11s %-6s %6s %9s %9s %9s %8s %11s %11s" group check paths slack arrival required library \
    "sender/[expr {int($budget)}]" "receiver/[expr {int($budget)}]"]
dict for {group patterns} $groups {
    set ends [get_pins $patterns]
    foreach delay {max min} check {setup hold} {
        set paths [find_timing_paths -path_delay $delay -to $ends -group_path_count [llength $ends] -endpoint_path_count 1]
        if {![llength $paths]} { puts "Abutment $corner: FAIL, no $check path into $group"; exit 2 }
        set worst [lindex [lsort -real -index 0 [lmap path $paths { list [get_property $path slack] $path }]] 0 1]
        set slack [get_property $worst slack]
        set arrival [get_property $worst arrival]
        set required [get_property $worst required]
        # The receiver's library check, from the required time: setup is
        # subtracted from the edge, hold added to it.
        set uncertainty [expr {$check eq "setup" ? 28.0 : 8.0}]
        if {$check eq "setup"} {
            set library [expr {$period - $uncertainty - $required}]
            set sender [expr {$arrival - $mean}]
            set receiver [expr {$library + $mean}]
        } else {
            set library [expr {$required - $uncertainty}]
            set sender [expr {$arrival - $mean}]
            set receiver [expr {$library - $mean}]
        }
        puts [format "%-11s %-6s %6d %9.1f %9.1f %9.1f %8.1f %11.1f %11.1f" $group $check [llength $paths] \
            $slack $arrival $required $library $sender $receiver]
        if {$slack < 0} { incr failed }
        if {$check eq "setup" && ($sender > $budget || $receiver > $budget)} { incr failed }
        if {$check eq "hold" && ($sender < 0 || $receiver > 0)} { incr failed }
    }
}
report_checks -path_delay max -to [get_pins [dict get $groups "ring lanes"]] -format full_clock_expanded -digits 1
report_checks -path_delay min -to [get_pins [dict get $groups "credits"]] -format full_clock_expanded -digits 1

if {[llength $apart] || $failed} {
    puts "Abutment $corner: FAIL, [llength $apart] links or supplies apart, $failed checks over"
    exit 1
}
puts "Abutment $corner: PASS"
