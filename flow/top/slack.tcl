# Worst setup, total setup and worst hold of every mode and corner, in ps, written to a report and the log
proc report_corner_slack {report} {
  set out [open $report w]
  foreach scene [get_scenes] {
    set name [get_name $scene]
    set corner [sta::find_corner $name]
    set line [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, hold TNS %.1f ps" $name \
      [expr {[sta::worst_slack_scene $corner max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e12}] \
      [expr {[sta::worst_slack_scene $corner min] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $corner min] * 1e12}]]
    puts $out $line
    puts "Corner slack $line"
  }
  close $out
}
