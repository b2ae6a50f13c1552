# Worst setup and hold slack and their totals at each loaded corner

proc report_stage {label} {
    foreach scene [sta::scenes] {
        foreach side {max min} name {setup hold} {
            set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
            puts [format "Slack %s %s %s: worst %.1f ps, total %.1f ps" $label [$scene name] $name $worst $total]
        }
    }
}
