# The placed stop's macros and supply: legal macros, every supply pin on its net

source flow/common/read_libraries.tcl
read_db $::env(STAGE_DIR)/place_detail.odb

set block [ord::get_db_block]
set faults {}

# macros inside the core, on the grid, apart from each other
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro [$inst getName] leaves the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "macro [$inst getName] is off the manufacturing grid at $x $y"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getId] >= [$second getId]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend faults "macros [$first getName] and [$second getName] overlap"
        }
    }
}

# supply pins
set supply {POWER VDD GROUND VSS}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {![dict exists $supply $type]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne [dict get $supply $type]} {
            lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on [dict get $supply $type]"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend faults "$net grid: $message"
    }
}

foreach fault [lrange $faults 0 49] { puts "FAIL $fault" }
if {[llength $faults]} { error "[llength $faults] layout faults" }
puts "PASS [llength $macros] macros legal, every supply pin connected, both grids whole"
