# Layout picture with the spare cells marked, signal and supply wires hidden

source flow/common/read_lefs.tcl
read_def $::env(PICTURE_DEF)

# Each marked cell gets an M7 obstruction a little larger than itself, in this
# scratch session only, because the viewer draws no selection without a window.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M7]
set margin [expr {int($::env(PICTURE_MARK_MARGIN) * [$block getDbUnitsPerMicron])}]
set marked 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set match 0
    foreach pattern $::env(PICTURE_MARK) {
        if {[string match $pattern $name]} { set match 1 }
    }
    if {!$match} continue
    set box [$inst getBBox]
    odb::dbObstruction_create $block $layer [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
    incr marked
}
if {!$marked} { error "no cell matches $::env(PICTURE_MARK)" }
puts "Picture: $marked cells marked"

save_image -resolution $::env(PICTURE_RESOLUTION) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::env(PICTURE)
