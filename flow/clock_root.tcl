# Clock root placement after the tree is built.

proc keepout_box {block} {
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
      return [$blockage getBBox]
    }
  }
  error "keep-out blockage not found"
}

proc place_clock_root {port_name gap} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  set root ""
  foreach iterm [[$port getNet] getITerms] {
    if {[string match clkbuf_0_* [[$iterm getInst] getName]]} {
      set root [$iterm getInst]
    }
  }
  if {$root eq ""} {
    error "no root buffer on the $port_name port net"
  }

  # Centre of the root's children
  set count 0
  set sum_x 0
  set sum_y 0
  foreach iterm [[[$root findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {!$count} {
    error "the root buffer [$root getName] drives nothing"
  }
  set child_x [expr {$sum_x / $count}]
  set child_y [expr {$sum_y / $count}]

  set keepout [keepout_box $block]
  set target_x [expr {[$keepout xMin] - [ord::microns_to_dbu $gap] - [[$root getMaster] getWidth]}]
  if {$child_x <= $target_x} {
    utl::report "Clock root [$root getName] stays, its children are west of the keep-out"
    return
  }
  set port_box [$port getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  if {$port_x >= $target_x} {
    error "the $port_name port is not west of the keep-out"
  }
  set target_y [expr {round($port_y + double($child_y - $port_y) * ($target_x - $port_x) / ($child_x - $port_x))}]
  $root setLocation $target_x $target_y
  $root setPlacementStatus PLACED
  utl::report [format "Clock root %s moved to %.2f %.2f, west of the keep-out" [$root getName] \
    [ord::dbu_to_microns $target_x] [ord::dbu_to_microns $target_y]]
}
