# Slack by corner

proc report_corner_slack {tag} {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      puts [format "%s: %s %s wns %.1f ps tns %.1f ps" $tag $corner [expr {$side eq "max" ? "setup" : "hold"}] \
        $worst $total]
    }
  }
}
