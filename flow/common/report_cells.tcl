# Cell counts by kind and by threshold voltage

proc report_cells {label} {
    set kinds {
        macros {}
        flops {^(SDF|DFF|ASYNC_DFF)}
        latches {^(DLL|DHL)}
        clock_gates {^ICG}
        buffers {^(BUF|HB)}
        inverters {^(INV|CKINV)}
        ties {^TIE}
        physical {^(TAPCELL|FILLER|DECAP)}
    }
    set count [dict create total 0 logic 0]
    dict for {kind pattern} $kinds { dict set count $kind 0 }
    set flavours [dict create R 0 L 0 SL 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} {
            dict incr count macros
            dict incr count total
            continue
        }
        set kind logic
        dict for {candidate pattern} $kinds {
            if {$pattern ne "" && [regexp $pattern $name]} { set kind $candidate; break }
        }
        dict incr count $kind
        if {$kind eq "physical"} continue
        dict incr count total
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} { dict incr flavours $flavour }
    }
    set counted [expr {[dict get $flavours R] + [dict get $flavours L] + [dict get $flavours SL]}]
    puts "Cells $label: [join [lmap {kind value} $count { list $kind $value }] {, }]"
    puts [format "Cells $label by threshold: RVT %d, LVT %d, SLVT %d (%.1f%% SLVT)" \
        [dict get $flavours R] [dict get $flavours L] [dict get $flavours SL] \
        [expr {$counted ? 100.0 * [dict get $flavours SL] / $counted : 0}]]
}
