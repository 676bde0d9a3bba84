source scripts/flat_load.tcl
set corner [lindex $flat(corners) 0]
set prefix $flat(out)/$flat(mode).$corner

flat_report_annotation

# SLACK
foreach scene [sta::scenes] {
  set setup_wns [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
  set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
  set hold_wns [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  set hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
  puts [format "SLACK %s %s setup %.1f %.1f hold %.1f %.1f" $flat(mode) [$scene name] \
    $setup_wns $setup_tns $hold_wns $hold_tns]
}

# PATHS
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $prefix.hold.rpt
report_checks -path_delay max -group_path_count 10000 -slack_max 0 -format end -digits 1 > $prefix.setup_end.rpt
report_checks -path_delay min -group_path_count 10000 -slack_max 0 -format end -digits 1 > $prefix.hold_end.rpt
report_checks -path_delay min_max -group_path_count 20 -format end -digits 1 > $prefix.worst_end.rpt
puts "PATHS $prefix"
