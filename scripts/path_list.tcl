# Path listing for the baseline tables (scripts/path_groups.py): every endpoint
# whose worst setup or hold path has less slack than the margin. Sourced by
# scripts/path_timing.tcl and scripts/flat_timing.tcl once the design is linked,
# its parasitics read and its constraints applied. For each check it writes the
# timer's own path report as JSON (PREFIX_setup.json, PREFIX_hold.json), which
# gives each pin's cell, net and arrival, and beside it one line a path with the
# largest fanout that a driver on its data path has (PREFIX_fanout.tsv), which
# the JSON does not give. PREFIX_counts.tsv ends the listing, so that a listing
# cut short shows.

proc path_list_fanout {end} {
    set fanout 0
    foreach pin [[$end path] pins] {
        if {![$pin is_driver] || [sta::Pin_is_top_level_port $pin]} continue
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        set fanout [expr {max($fanout, [llength [get_pins -quiet -of_objects $net -filter "direction == input"]])}]
    }
    return $fanout
}

# Every endpoint under the margins (in the SDC's unit, ps), at most limit a check
proc path_list {prefix setup_margin hold_margin limit} {
    sta::set_report_path_format json
    set fanouts [open ${prefix}_fanout.tsv w]
    set counts {}
    foreach side {max min} check {setup hold} margin [list $setup_margin $hold_margin] {
        set ends [find_timing_paths -path_delay $side -group_path_count $limit -endpoint_path_count 1 \
            -unique_paths_to_endpoint -slack_max $margin -sort_by_slack]
        sta::redirect_file_begin ${prefix}_$check.json
        sta::report_path_ends $ends
        sta::redirect_file_end
        set index 0
        foreach end $ends {
            puts $fanouts [join [list $check $index [get_full_name [$end pin]] [path_list_fanout $end]] \t]
            incr index
        }
        dict set counts $check [llength $ends]
    }
    close $fanouts
    sta::set_report_path_format full
    set channel [open ${prefix}_counts.tsv w]
    puts $channel [join [list setup [dict get $counts setup] hold [dict get $counts hold] limit $limit \
        setup_margin $setup_margin hold_margin $hold_margin] \t]
    close $channel
    return $counts
}
