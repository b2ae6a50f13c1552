# A buffer at every port that repair left bare

proc buffer_bare_ports {buffer_cell} {
    set block [ord::get_db_block]
    set added {}
    foreach term [$block getBTerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set iterms [$net getITerms]
        if {![llength $iterms]} continue
        set buffered 0
        if {[llength $iterms] == 1} {
            set master [[[lindex $iterms 0] getInst] getMaster]
            # the hold repair may have resized a port's buffer to a hold cell
            set buffered [regexp {^(BUF|INV|HB)} [$master getName]]
        }
        if {$buffered} continue
        set name [$term getName]
        if {[$term getIoType] eq "INPUT"} {
            insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects [get_ports $name]] \
                -buffer_name port_buffer -net_name port_net
        } else {
            insert_buffer -buffer_cell $buffer_cell -load_pins [get_ports $name] -buffer_name port_buffer -net_name port_net
        }
        lappend added $name
    }
    puts "Ports: [llength $added] bare ports buffered[expr {[llength $added] ? ": [lrange $added 0 9]" : ""}]"
}
