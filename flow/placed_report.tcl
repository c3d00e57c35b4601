# PLACED TIMING
# Slow corner, functional mode, with the constraints' derates and
# uncertainty, from placement parasitics.
set report [file join $::env(REPORTS_DIR) placed_timing.rpt]
set handle [open $report w]
set setup [expr {1e9 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
set total [expr {1e9 * [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]}]
set hold [expr {1e9 * [sta::worst_slack_scene [sta::find_scene fast] min]}]
puts $handle [format "worst setup slack (slow) %.3f ns" $setup]
puts $handle [format "total negative setup slack (slow) %.3f ns" $total]
puts $handle [format "worst hold slack (fast) %.3f ns" $hold]

# Worst path of each start and end unit, for the RTL owners
proc unit_of {pin} {
  set path [lrange [split [get_full_name $pin] /] 0 end-2]
  return [expr {[llength $path] ? [join $path /] : "ports"}]
}
set worst {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 5000 -endpoint_path_count 1 -slack_max 0.0] {
  set pair "[unit_of [get_property $path startpoint]] [unit_of [get_property $path endpoint]]"
  set slack [get_property $path slack]
  if {![dict exists $worst $pair] || $slack < [lindex [dict get $worst $pair] 0]} {
    set stages [expr {[llength [get_property $path points]] / 2}]
    dict set worst $pair [list $slack $stages [get_full_name [get_property $path endpoint]]]
  }
}
puts $handle "\nworst path for each pair of units (slow corner, setup)"
puts $handle [format "%-8s %-6s %-30s %-30s %s" slack stages from to endpoint]
foreach {pair entry} [lsort -real -stride 2 -index {1 0} $worst] {
  lassign $pair from to
  lassign $entry slack stages endpoint
  puts $handle [format "%-8.3f %-6d %-30s %-30s %s" $slack $stages $from $to $endpoint]
}
close $handle

report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout cap slew} -digits 3 \
  > [file join $::env(REPORTS_DIR) placed_paths.rpt]
utl::report [format "Placed timing: setup WNS %.3f ns, TNS %.3f ns (slow), hold WNS %.3f ns (fast)" $setup $total $hold]
