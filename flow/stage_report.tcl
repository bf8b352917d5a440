# SLACK BY CORNER
# The flow's own summary reads the slow corner only, so setup and hold are printed
# for each corner, with the worst endpoints.
foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    foreach {check min_max} {setup max hold min} {
        set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]]
        set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $min_max]]
        puts [format "STAGE REPORT %s %s worst %.1f total %.1f" $name $check $worst $total]
    }
    report_checks -path_delay min_max -scenes $name -group_path_count 1 -format end
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
