# Delay cells at a clock root, so that two clocks timed together arrive
# together at the registers that pass data between them.

source $::env(FLOW_DIR)/clock_root.tcl

# Flip-flops of one clock joined by a timed path to a flip-flop of another,
# in either direction
proc exchange_clock_pins {clock other} {
  set own [dict create]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    dict set own [get_full_name [get_cells -of_objects $pin]] $pin
  }
  set neighbours {}
  set data [all_registers -clock $other -edge_triggered -data_pins]
  set outputs [all_registers -clock $other -edge_triggered -output_pins]
  if {[llength $data]} {
    lappend neighbours {*}[get_fanin -to $data -startpoints_only -only_cells -trace_arcs timing]
  }
  if {[llength $outputs]} {
    lappend neighbours {*}[get_fanout -from $outputs -endpoints_only -only_cells -trace_arcs timing]
  }
  set pins {}
  foreach name [lsort -unique [lmap cell $neighbours {get_full_name $cell}]] {
    if {[dict exists $own $name]} {
      lappend pins [dict get $own $name]
    }
  }
  if {![llength $pins]} {
    error "no $clock flip-flop exchanges data with $other"
  }
  return $pins
}

# Latest arrival over the corners loaded, which is the slow one
proc mean_clock_arrival_at {pins} {
  set sum 0.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      error "no clock arrival at [get_full_name $pin]"
    }
    set sum [expr {$sum + $arrival}]
  }
  return [expr {$sum / [llength $pins]}]
}

# One cell between the port and everything its net drives
proc insert_clock_delay {port_name master_name index} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port_name] getNet]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  set loads [lmap iterm [$port_net getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]
  if {![llength $loads]} {
    error "the $port_name port drives nothing"
  }
  # Each cell goes one width from its load toward the port, so the chain
  # keeps its order along the row when it is legalised.
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  set port_box [[$block findBTerm $port_name] getBBox]
  if {[$port_box xMin] < $x} {
    set x [expr {$x - [$master getWidth]}]
  } else {
    set x [expr {$x + [[[[lindex $loads 0] getInst] getMaster] getWidth]}]
  }

  set inst [odb::dbInst_create $block $master clkdelay_${index}_$port_name]
  set net [odb::dbNet_create $block clkdelay_net_${index}_$port_name]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm A] connect $port_net
  [$inst findITerm X] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Every step is measured on legal placement, because the wires that
# legalisation adds between the cells are a fair part of their delay.
proc clock_offset {early_pins late_pins} {
  global_connect
  detailed_placement -incremental
  estimate_parasitics -placement
  return [expr {[mean_clock_arrival_at $late_pins] - [mean_clock_arrival_at $early_pins]}]
}

# The early clock gets delay cells at its port until its mean arrival at the
# exchanging flip-flops is as close as the fine cell allows to the late
# clock's. Each cell is measured after it goes in, so the count follows the
# session's corners and parasitics rather than a fixed figure.
proc balance_clock_roots {early_port early_clock late_clock coarse_cell fine_cell offset_limit max_transition} {
  foreach clock [list $early_clock $late_clock] {
    if {![get_property [get_clocks $clock] is_propagated]} {
      error "clock $clock is not propagated, so its arrivals say nothing about the tree"
    }
  }
  set early_pins [exchange_clock_pins $early_clock $late_clock]
  set late_pins [exchange_clock_pins $late_clock $early_clock]
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }
  set offset [clock_offset $early_pins $late_pins]
  set start $offset
  utl::report [format "Clock balance: %s %d and %s %d exchanging flip-flops, %s %.3f ns behind" \
    $early_clock [llength $early_pins] $late_clock [llength $late_pins] $early_clock $offset]

  # COARSE CELLS
  # After the first cell, cells go in by the batch that the last measured
  # step says will not overshoot, less one. A batch that still overshoots is
  # taken back cell by cell, and the rest is left to the fine cells.
  set inserted {}
  set step 0.0
  while {$offset > $step} {
    set batch 1
    if {$step > 0.0} {
      set batch [expr {max(1, int($offset / $step) - 1)}]
    }
    set added {}
    for {set count 0} {$count < $batch} {incr count} {
      lappend added [insert_clock_delay $early_port $coarse_cell [expr {[llength $inserted] + $count}]]
    }
    set next [clock_offset $early_pins $late_pins]
    set step [expr {($offset - $next) / $batch}]
    if {$step <= 0.0} {
      error "$coarse_cell cells at the $early_port root added no delay"
    }
    while {$next < 0.0 && [llength $added]} {
      remove_clock_delay [lindex $added end]
      set added [lrange $added 0 end-1]
      set next [clock_offset $early_pins $late_pins]
    }
    lappend inserted {*}$added
    set offset $next
    if {[llength $added] < $batch} {
      break
    }
  }

  # FINE CELLS
  while {$offset > 0.0} {
    set inst [insert_clock_delay $early_port $fine_cell [llength $inserted]]
    set next [clock_offset $early_pins $late_pins]
    if {$next >= $offset} {
      error "a $fine_cell at the $early_port root added no delay"
    }
    if {abs($next) > abs($offset)} {
      remove_clock_delay $inst
      set offset [clock_offset $early_pins $late_pins]
      break
    }
    lappend inserted $inst
    set offset $next
  }

  # PLACEMENT
  set moved 0
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] ne [$inst getLocation]} {
      incr moved
    }
  }
  utl::report "Clock balance: $moved other cells moved by legalisation"
  set keepout [keepout_box $block]
  foreach inst $inserted {
    set box [$inst getBBox]
    if {[$box xMax] > [$keepout xMin] && [$box xMin] < [$keepout xMax] &&
        [$box yMax] > [$keepout yMin] && [$box yMin] < [$keepout yMax]} {
      error "[$inst getName] was placed inside the keep-out"
    }
  }

  # REPORT
  set worst 0.0
  foreach inst $inserted {
    foreach pin_name {A X} {
      set slew [get_property [get_pins [$inst getName]/$pin_name] slew_max]
      set worst [expr {max($worst, $slew)}]
    }
    lassign [$inst getLocation] x y
    utl::report [format "Clock balance: %s (%s) at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  foreach inst $inserted {
    set net [get_nets [[[$inst findITerm X] getNet] getName]]
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  utl::report [format "Clock balance: %d cells at the %s root, %s %.3f ns behind before and %.3f ns after, worst transition %.3f ns" \
    [llength $inserted] $early_port $early_clock $start $offset $worst]
  if {abs($offset) > $offset_limit} {
    utl::warn FLW 904 [format "%s is still %.3f ns behind %s after balancing" $early_clock $offset $late_clock]
  }
  if {$worst > $max_transition} {
    error [format "the delay cells at the %s root reach a transition of %.3f ns, over %.3f ns" $early_port $worst $max_transition]
  }
}

proc remove_clock_delay {inst} {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  set loads [lmap iterm [$output_net getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbNet_destroy $output_net
}

# FAR LEAVES
# Where the tree builder keeps a branch point west of the keep-out, the last
# net runs 600 to 1000 um to leaf buffers east of it and those registers
# arrive up to 0.5 ns late. Each such group of leaves gets a branch of its
# own, a buffer on an upper net of the same tree and a second one at the old
# branch point, which drives the long net alone. The upper net is the one
# whose measured arrival at the group's registers comes nearest the mean of
# the clock, so the long wire stays and only its start moves up the tree.

proc ends_with {text suffix} {
  return [expr {[string range $text end-[expr {[string length $suffix] - 1}] end] eq $suffix}]
}

proc leaf_sink_pins {leaves} {
  set pins {}
  foreach leaf $leaves {
    set net [get_nets -of_objects [get_pins [$leaf getName]/X]]
    lappend pins {*}[get_pins -of_objects $net -filter "direction==input"]
  }
  return $pins
}

proc branch_far_leaves {clock max_distance cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "no cell $cell"
  }
  set flops {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend flops $pin
    }
  }
  estimate_parasitics -placement
  set goal [mean_clock_arrival_at $flops]

  # Leaves far from their driver, by driving net
  set groups [dict create]
  set limit [ord::microns_to_dbu $max_distance]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
    foreach iterm [$net getITerms] {
      set leaf [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^clkbuf_leaf_\d+_(.+)$} [$leaf getName] -> root]} {
        continue
      }
      lassign [$leaf getLocation] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) <= $limit} {
        continue
      }
      set sinks [leaf_sink_pins [list $leaf]]
      if {[llength $sinks] && [lsearch -exact [get_full_name [get_property [lindex $sinks 0] clocks]] $clock] >= 0} {
        dict lappend groups [$net getName] $leaf
      }
    }
  }

  set index 0
  dict for {parent_name leaves} $groups {
    set parent [$block findNet $parent_name]
    regexp {^clkbuf_leaf_\d+_(.+)$} [[lindex $leaves 0] getName] -> root
    set pins [leaf_sink_pins $leaves]
    set start [mean_clock_arrival_at $pins]
    if {$start <= $goal} {
      continue
    }

    # Upper nets of the same tree, nearest first
    set ancestors {}
    set net $parent
    while {1} {
      set driver [[$net getFirstOutput] getInst]
      if {![string match clkbuf_* [$driver getName]] || ![ends_with [$driver getName] $root]} {
        break
      }
      set net [[$driver findITerm A] getNet]
      if {$net eq "NULL" || ![ends_with [$net getName] $root]} {
        break
      }
      lappend ancestors $net
    }

    # NEW BRANCH
    set tap [odb::dbInst_create $block $master clkbranch_tap_${index}_$clock]
    set head [odb::dbInst_create $block $master clkbranch_head_${index}_$clock]
    set tap_net [odb::dbNet_create $block clkbranch_net_tap_${index}_$clock]
    set head_net [odb::dbNet_create $block clkbranch_net_head_${index}_$clock]
    $tap_net setSigType CLOCK
    $head_net setSigType CLOCK
    [$tap findITerm X] connect $tap_net
    [$head findITerm A] connect $tap_net
    [$head findITerm X] connect $head_net
    foreach leaf $leaves {
      set input [$leaf findITerm A]
      $input disconnect
      $input connect $head_net
    }
    $head setLocation {*}[[[$parent getFirstOutput] getInst] getLocation]
    $head setPlacementStatus PLACED

    # TAP CHOICE
    set best ""
    set best_error inf
    foreach net $ancestors {
      set loads 0
      foreach iterm [$net getITerms] {
        incr loads [$iterm isInputSignal]
      }
      if {$loads >= 8} {
        continue
      }
      set input [$tap findITerm A]
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect $net
      $tap setLocation {*}[[[$net getFirstOutput] getInst] getLocation]
      $tap setPlacementStatus PLACED
      estimate_parasitics -placement
      set arrival [mean_clock_arrival_at $pins]
      if {abs($arrival - $goal) < $best_error} {
        set best $net
        set best_error [expr {abs($arrival - $goal)}]
      }
      if {$arrival < $goal} {
        break
      }
    }
    if {$best eq ""} {
      error "no upper net of $root has room for a branch to [llength $leaves] leaves of $parent_name"
    }
    set input [$tap findITerm A]
    $input disconnect
    $input connect $best
    $tap setLocation {*}[[[$best getFirstOutput] getInst] getLocation]
    estimate_parasitics -placement
    utl::report [format "Clock branch: %d leaves of %s moved to a branch from %s, registers at %.3f ns before and %.3f ns after, clock mean %.3f ns" \
      [llength $leaves] $parent_name [$best getName] $start [mean_clock_arrival_at $pins] $goal]
    incr index
  }

  # PLACEMENT
  global_connect
  detailed_placement -incremental
  estimate_parasitics -placement
  set keepout [keepout_box $block]
  foreach inst [$block getInsts] {
    if {![string match clkbranch_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > [$keepout xMin] && [$box xMin] < [$keepout xMax] &&
        [$box yMax] > [$keepout yMin] && [$box yMin] < [$keepout yMax]} {
      error "[$inst getName] was placed inside the keep-out"
    }
  }
  utl::report [format "Clock branch: %d branches of %s, clock mean %.3f ns" $index $clock [mean_clock_arrival_at $flops]]
}
