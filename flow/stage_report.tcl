# Timing and clock figures of a stage, written to REPORTS_DIR/STAGE_*.rpt and
# to the log. Times are in ns.

proc report_stage_timing {stage} {
  set report [open [file join $::env(REPORTS_DIR) ${stage}_timing.rpt] w]
  foreach scene {slow typ fast} {
    set found [sta::find_scene $scene]
    set setup [expr {1e9 * [sta::worst_slack_scene $found max]}]
    set setup_total [expr {1e9 * [sta::total_negative_slack_scene_cmd $found max]}]
    set hold [expr {1e9 * [sta::worst_slack_scene $found min]}]
    set hold_total [expr {1e9 * [sta::total_negative_slack_scene_cmd $found min]}]
    set line [format "%s %-4s setup WNS %.3f TNS %.3f hold WNS %.3f TNS %.3f" \
      $stage $scene $setup $setup_total $hold $hold_total]
    puts $report $line
    utl::report "Stage timing: $line"
  }
  close $report
  report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout cap slew} -digits 3 \
    > [file join $::env(REPORTS_DIR) ${stage}_setup_paths.rpt]
  report_checks -path_delay min -scenes fast -group_path_count 5 -fields {fanout cap slew} -digits 3 \
    > [file join $::env(REPORTS_DIR) ${stage}_hold_paths.rpt]
}

# Root place, cells in the keep-out, and the spread and slew of the register
# clock pins of each clock (latest over the corners loaded, so the slow one).
proc report_clock_tree {stage} {
  set block [ord::get_db_block]
  set report [open [file join $::env(REPORTS_DIR) ${stage}_clock_tree.rpt] w]

  set keepout ""
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
      set keepout [$blockage getBBox]
    }
  }
  if {$keepout eq ""} {
    error "keep-out blockage not found"
  }
  set inside 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > [$keepout xMin] && [$box xMin] < [$keepout xMax] &&
        [$box yMax] > [$keepout yMin] && [$box yMin] < [$keepout yMax]} {
      incr inside
    }
  }
  puts $report "cells inside the keep-out: $inside"

  foreach port {clk s_axi_aclk} {
    set net [[$block findBTerm $port] getNet]
    foreach iterm [lrange [$net getITerms] 0 3] {
      set box [[$iterm getInst] getBBox]
      set x [ord::dbu_to_microns [$box xMin]]
      set y [ord::dbu_to_microns [$box yMin]]
      set side [expr {[$box xMax] < [$keepout xMin] ? "west of the keep-out" : "not west of the keep-out"}]
      puts $report [format "root %s: %s (%s) at %.2f %.2f, %s" $port [[$iterm getInst] getName] \
        [[[$iterm getInst] getMaster] getName] $x $y $side]
    }
  }

  set buffers 0
  foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
      incr buffers
    }
  }
  puts $report "clock tree cells: $buffers"

  foreach clock {clk aclk} {
    set arrivals {}
    set worst_slew 0.0
    foreach pin [all_registers -clock $clock -clock_pins] {
      lappend arrivals [get_property $pin arrival_max_rise]
      set worst_slew [expr {max($worst_slew, [get_property $pin slew_max_rise])}]
    }
    set count [llength $arrivals]
    if {!$count} {
      error "no register on clock $clock"
    }
    set mean [expr {[::tcl::mathop::+ {*}$arrivals] / $count}]
    set line [format "%s registers %d: arrival %.3f to %.3f, mean %.3f, spread %.3f, worst clock-pin slew %.3f" \
      $clock $count [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean \
      [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] $worst_slew]
    puts $report $line
    utl::report "Clock tree: $line"
  }
  close $report
  utl::report "Clock tree: $inside cells inside the keep-out, $buffers tree cells"
}
