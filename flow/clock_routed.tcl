# Balance of a routed clock tree on its own extraction. The tree step pads
# early subtrees on placement estimates, and the routed tree spreads them
# again where its nets run round the SRAM strips and the keep-out. Here the
# arrivals come from the extraction that sign-off reads, so the pads that
# left their subtree late are taken out and early subtrees get new ones.
# Nothing here estimates parasitics: nets that an edit creates or joins carry
# no wire until the layout is routed and extracted again, so each change is
# predicted from the delays measured before it, and the next extraction
# gives the true figure.
# Needs clock_leaves.tcl (tree walk, pads).

source $::env(FLOW_DIR)/pin_direction.tcl

proc routed_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc routed_pin {inst iterm} {
  return [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
}

# Arrival at a cell's clock input and output, and the transition at both
proc tree_cell_timing {inst} {
  set input [routed_pin $inst [tree_input $inst]]
  set output [routed_pin $inst [tree_output $inst]]
  return [list [routed_arrival $input] [routed_arrival $output] \
    [get_property $input slew_max] [get_property $output slew_max]]
}

# Arrival below which the given share of the flip-flops lie
proc arrival_quantile {flops share} {
  set arrivals [lsort -real [lmap pin [dict values $flops] {routed_arrival $pin}]]
  set index [expr {min([llength $arrivals] - 1, int($share * [llength $arrivals]))}]
  return [lindex $arrivals $index]
}

# Flip-flop arrivals with the predicted change of each subtree applied
proc predicted_spread {order sinks shift} {
  set low $::clock_pad_none
  set high -$::clock_pad_none
  foreach inst $order {
    set change [dict get $shift [$inst getName]]
    foreach pin [dict get $sinks [$inst getName]] {
      set arrival [expr {[routed_arrival $pin] + $change}]
      set low [expr {min($low, $arrival)}]
      set high [expr {max($high, $arrival)}]
    }
  }
  return [list $low $high]
}

# Worst setup slack of the paths that the flip-flops under each tree cell
# launch
proc subtree_launch_slacks {order children sinks} {
  set slacks [dict create]
  foreach inst [lreverse $order] {
    set name [$inst getName]
    set worst $::clock_pad_none
    foreach pin [dict get $sinks $name] {
      foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==output"] {
        set slack [get_property $output slack_max]
        if {$slack ne "" && $slack ne "INF"} {
          set worst [expr {min($worst, $slack)}]
        }
      }
    }
    foreach child [dict get $children $name] {
      set worst [expr {min($worst, [dict get $slacks [$child getName]])}]
    }
    dict set slacks $name $worst
  }
  return $slacks
}

# The window is [floor, floor + window]. Parents come before children, and
# each cell carries the change that the edits above it are predicted to
# bring.
# - A pad whose subtree ends above the window is taken out when its subtree
#   still starts inside the window without its whole delay. Its loads then
#   see the slower transition of its input net and load the net that drove
#   it, so the gain counted is its delay less half the difference in
#   transition and less loss_floor. On the first round of run release-3,
#   14 pads with a delay of 0.11 to 0.20 ns gained 0.07 to 0.18 ns, and this
#   rule came within 0.065 ns of each, at most 6 ps above what it gained.
# - The floor then rises, if need be, to the window's width under the latest
#   flip-flop that is left, since no edit here makes that one earlier. The
#   ceiling is never above that flip-flop, so a pad never makes the tree
#   longer. A tree narrower than the window (aclk at 0.050 ns) was otherwise
#   padded up to the window's top and left wider (0.182 ns).
# - The pads are then chosen again against the risen floor, until the floor
#   stays where it is, so that no subtree falls under the final floor even
#   if its pad gains its whole delay. The gain counted above is what a pad
#   gains at least; checked against the first floor only, subtrees whose
#   pads gained more came out up to 0.05 ns under the final one (trial
#   clock-window, rounds 2 and 3), and the clock's spread stayed at 0.21 ns.
# - A cell whose subtree starts below the floor and ends low enough for a
#   pad gets one, of the predicted delay pad_delay, ahead of its input.
#   Where the subtree starts less than pad_tolerance under the floor, the
#   pad goes in only if the paths that its flip-flops launch keep
#   setup_floor. In round 3 of run release-4 a pad for a shortfall of 3 ps
#   made the core reset synchroniser 0.113 ns later, and its paths into the
#   AXI registers lost that much.
# Returns the pads taken out, the cells padded and the predicted change at
# each cell.
proc plan_routed_balance {clock port_name floor window pad_delay pad_headroom slew_weight loss_floor pad_tolerance setup_floor} {
  set flops [flop_clock_pins $clock]
  lassign [clock_tree_cells $port_name $flops] roots order children sinks
  set bounds [subtree_arrivals $order $children $sinks]
  set launch_slacks [subtree_launch_slacks $order $children $sinks]

  # Pads out
  set ceiling [expr {$floor + $window}]
  set first_ceiling $ceiling
  for {set pass 1} {$pass <= 10} {incr pass} {
    set shift [dict create]
    foreach inst $roots {
      dict set shift [$inst getName] 0.0
    }
    set removed {}
    foreach inst $order {
      set name [$inst getName]
      set change [dict get $shift $name]
      lassign [dict get $bounds $name] low high
      if {[string match clkpad_* $name] && $high > -$::clock_pad_none && [tree_output $inst] ne "NULL" &&
          $high + $change > $first_ceiling} {
        lassign [tree_cell_timing $inst] in_arrival out_arrival in_slew out_slew
        set delay [expr {$out_arrival - $in_arrival}]
        set gain [expr {max(0.0, $delay - $slew_weight * max(0.0, $in_slew - $out_slew) - $loss_floor)}]
        if {$low + $change - $delay >= $floor} {
          lappend removed [list $inst $gain [expr {$low + $change}] [expr {$high + $change}]]
          set change [expr {$change - $gain}]
        }
      }
      dict set shift $name $change
      foreach child [dict get $children $name] {
        dict set shift [$child getName] $change
      }
    }
    lassign [predicted_spread $order $sinks $shift] low high
    set ceiling [expr {min($floor + $window, $high)}]
    if {$high - $window <= $floor + 1e-4} {
      break
    }
    set floor [expr {$high - $window}]
    set ceiling $high
  }
  if {$pass > 10} {
    error "Clock balance: $clock: the floor did not settle in 10 passes"
  }

  # Pads in, never at a pad that is to be taken out
  set taken [dict create]
  foreach entry $removed {
    dict set taken [[lindex $entry 0] getName] 1
  }
  set padded {}
  set added [dict create]
  foreach inst $roots {
    dict set added [$inst getName] 0.0
  }
  foreach inst $order {
    set name [$inst getName]
    set extra [dict get $added $name]
    set change [expr {[dict get $shift $name] + $extra}]
    lassign [dict get $bounds $name] low high
    if {$high > -$::clock_pad_none && [tree_output $inst] ne "NULL" && ![dict exists $taken $name] &&
        $low + $change < $floor && $high + $change + $pad_delay + $pad_headroom <= $ceiling &&
        ($floor - $low - $change >= $pad_tolerance || [dict get $launch_slacks $name] - $pad_delay >= $setup_floor)} {
      lappend padded [list $inst [expr {$low + $change}] [expr {$high + $change}]]
      set extra [expr {$extra + $pad_delay}]
    }
    dict set shift $name [expr {[dict get $shift $name] + $extra}]
    foreach child [dict get $children $name] {
      dict set added [$child getName] $extra
    }
  }
  lassign [predicted_spread $order $sinks $shift] low high
  utl::report [format "Clock balance: %s window %.3f to %.3f ns, %d pads to take out, %d cells to pad, flip-flops predicted from %.3f to %.3f ns" \
    $clock $floor $ceiling [llength $removed] [llength $padded] $low $high]
  # Flip-flops that stay outside the window, by the cell that drives them
  foreach inst $order {
    set name [$inst getName]
    set pins [dict get $sinks $name]
    if {![llength $pins]} {
      continue
    }
    set change [dict get $shift $name]
    set arrivals [lmap pin $pins {expr {[routed_arrival $pin] + $change}}]
    set first [tcl::mathfunc::min {*}$arrivals]
    set last [tcl::mathfunc::max {*}$arrivals]
    if {$first < $floor || $last > $ceiling} {
      utl::report [format "Clock balance: %s drives %d flip-flops predicted at %.3f to %.3f ns, outside the window" \
        $name [llength $pins] $first $last]
    }
  }
  return [list $removed $padded $shift]
}

# A cell name with the prefix that no cell has yet, since each round of the
# balance adds cells to those of the rounds before it
proc free_cell_name {prefix} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst $prefix$index] ne "NULL" || [$block findNet ${prefix}${index}_net] ne "NULL"} {
    incr index
  }
  return $prefix$index
}

# New pads go in before any pad comes out, since the database hands the
# number of a destroyed cell to the next new one, and a planned cell is held
# by its number.
proc apply_routed_balance {plan pad_master} {
  lassign $plan removed padded
  set master [[ord::get_db] findMaster $pad_master]
  if {$master eq "NULL"} {
    error "no cell $pad_master"
  }
  foreach entry $padded {
    lassign $entry inst low high
    set name [free_cell_name clkpad_routed_]
    insert_pad $inst $master $name
    utl::report [format "Clock balance: %s ahead of %s, subtree %.3f to %.3f ns" $name [$inst getName] $low $high]
  }
  foreach entry $removed {
    set pad [lindex $entry 0]
    utl::report [format "Clock balance: %s taken out, subtree %.3f to %.3f ns, predicted gain %.3f ns" \
      [$pad getName] [lindex $entry 2] [lindex $entry 3] [lindex $entry 1]]
    remove_pad $pad
  }
}

# SRAM LEAD
# Predicted change of each flip-flop clock pin and of each tree cell's
# output, by name, from a plan's changes
proc pin_changes {clock port_name shift} {
  set flops [flop_clock_pins $clock]
  lassign [clock_tree_cells $port_name $flops] roots order children sinks
  set changes [dict create]
  foreach inst $order {
    set change [dict get $shift [$inst getName]]
    dict set changes [$inst getName] $change
    foreach pin [dict get $sinks [$inst getName]] {
      dict set changes [get_full_name $pin] $change
    }
  }
  return $changes
}

proc predicted_arrival {pin changes} {
  set name [get_full_name $pin]
  set change 0.0
  if {[dict exists $changes $name]} {
    set change [dict get $changes $name]
  }
  return [expr {[routed_arrival $pin] + $change}]
}

# Lead of one SRAM port: the mean arrival at the flip-flops on paths into its
# inputs or out of its outputs, less the arrival at its clock pin, with the
# predicted changes. The clock pin takes the change of the tree cell that
# drives it.
proc sram_port_lead {macro port changes} {
  set clock_pin [get_pins -quiet [get_full_name $macro]/${port}_CLK]
  if {$clock_pin eq ""} {
    return ""
  }
  set pins [get_pins -of_objects $macro -filter "name=~${port}_*"]
  lassign [pins_by_direction [lsearch -all -inline -exact -not $pins $clock_pin]] inputs outputs
  set cells {}
  if {[llength $inputs]} {
    lappend cells {*}[get_fanin -to $inputs -startpoints_only -only_cells -trace_arcs timing]
  }
  if {[llength $outputs]} {
    lappend cells {*}[get_fanout -from $outputs -endpoints_only -only_cells -trace_arcs timing]
  }
  set arrivals {}
  foreach cell $cells {
    if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
      continue
    }
    set pin [get_pins -quiet -of_objects $cell -filter "is_register_clock==1"]
    if {[llength $pin] == 1} {
      lappend arrivals [predicted_arrival $pin $changes]
    }
  }
  if {![llength $arrivals]} {
    return ""
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  set driver_change 0.0
  foreach iterm [[[sta::sta_to_db_pin $clock_pin] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [dict exists $changes [[$iterm getInst] getName]]} {
      set driver_change [dict get $changes [[$iterm getInst] getName]]
    }
  }
  return [list $clock_pin [expr {$mean - [routed_arrival $clock_pin] - $driver_change}]]
}

# Each SRAM's clock driver takes the tree net and size that bring its
# ports' predicted leads nearest the target. Sizes alone move a lead by
# about 30 ps, and leads moved by up to 0.2 ns from the tree step to the
# routed layout, so tree nets within 400 um of the driver are candidates
# too, at 0.1 ps for each um of new wire. The capture buffers' drivers had
# no net early enough within 250 um. A size is measured by swapping it
# in on the extraction, and a net by its driver's arrival with the planned
# change of that driver. The SRAM drivers' own nets are no candidates, since
# the driver's input on its own output would make a loop (round 1 of a
# trial run did that), and pad nets are none either, as at the tree step.
# Where the driver is already the slowest size and its registers are padded
# later, no size or net takes the lead back: on run release-10 the routed
# rounds padded capture buffer 0's interface registers by 0.084 ns, the
# dlygate4sd3_1 driver stayed, and port A led by 0.514 ns at sign-off. A
# pad beside the driver, ahead of its input, is therefore a choice too, in
# every round, with any size of the driver. It is the tree's pad cell, and
# its delay is counted as that of the tree's pads, each of which drives one
# tree cell beside it as this one does. A pad costs ahead_penalty, so that
# it goes in only where no size or net comes that near the target.
# The driver stays as it is unless another choice
# is 5 ps nearer. Returns the drivers to change, each with its size, its net
# and whether a pad goes ahead of it.
proc plan_sram_drivers {target changes allow_moves ahead_delay ahead_penalty} {
  set block [ord::get_db_block]
  set taken [taken_sram_clocks]
  set plan {}
  foreach macro [get_cells -hierarchical -filter "ref_name=~RM_IHPSG13_*" *] {
    set macro_name [get_full_name $macro]
    set name [sram_driver_name $macro_name]
    set driver [$block findInst $name]
    if {$driver eq "NULL"} {
      error "$macro_name has no clock driver $name"
    }
    lassign [center_of [$driver getBBox]] driver_x driver_y
    set input_net [[$driver findITerm A] getNet]
    set current_arrival ""
    foreach iterm [$input_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set current_arrival [routed_arrival [routed_pin [$iterm getInst] $iterm]]
      }
    }
    set clock_pins {}
    set leads {}
    foreach port {A B} {
      set lead [sram_port_lead $macro $port $changes]
      if {$lead ne ""} {
        lappend clock_pins [lindex $lead 0]
        lappend leads [lindex $lead 1]
      }
    }

    set nets [dict create [$input_net getName] [list $input_net 0.0 0.0 {}]]
    set candidates {}
    if {$allow_moves} {
      set candidates [tree_nets [$block findNet [lindex [dict get $taken $macro_name] 0 1]]]
    }
    foreach candidate $candidates {
      lassign $candidate net driver_pin place
      lassign $place x y
      set distance [ord::dbu_to_microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
      if {$net eq $input_net || $distance > 400 || [llength [$net getITerms]] > 8 ||
          [regexp {^clk(drv|pad)_} [get_full_name [get_cells -of_objects $driver_pin]]]} {
        continue
      }
      set change 0.0
      set driver_name [get_full_name [get_cells -of_objects $driver_pin]]
      if {[dict exists $changes $driver_name]} {
        set change [dict get $changes $driver_name]
      }
      dict set nets [$net getName] [list $net [expr {[routed_arrival $driver_pin] + $change - $current_arrival}] $distance $place]
    }
    foreach iterm [$input_net getITerms] {
      if {[$iterm isOutputSignal] && [dict exists $changes [[$iterm getInst] getName]]} {
        dict set nets [$input_net getName] [list $input_net [dict get $changes [[$iterm getInst] getName]] 0.0 {}]
      }
    }

    set original [[$driver getMaster] getName]
    set base_arrival [routed_arrival [lindex $clock_pins 0]]
    set shifts [dict create]
    foreach master $::sram_driver_masters {
      replace_cell $name $master
      dict set shifts $master [expr {[routed_arrival [lindex $clock_pins 0]] - $base_arrival}]
    }
    replace_cell $name $original

    set best ""
    set best_cost inf
    set keep_cost inf
    dict for {net_name entry} $nets {
      lassign $entry net net_shift distance place
      dict for {master shift} $shifts {
        # A driver that moves to a net drives the wire up to its SRAM, so it
        # is a buffer of at least four times the unit drive.
        if {[llength $place] && ![regexp {^sg13g2_buf_(4|8|16)$} $master]} {
          continue
        }
        set predicted [lmap lead $leads {expr {$lead - $shift - $net_shift}}]
        set worst 0.0
        foreach lead $predicted {
          set worst [expr {max($worst, abs($lead - $target))}]
        }
        set cost [expr {$worst + 0.0001 * $distance}]
        if {$net eq $input_net && $master eq $original} {
          set keep_cost $cost
          set keep_leads $predicted
        }
        if {$cost < $best_cost} {
          set best [list $name $master $net $place 0]
          set best_cost $cost
          set best_leads $predicted
        }
      }
    }
    set keep_shift [lindex [dict get $nets [$input_net getName]] 1]
    dict for {master shift} $shifts {
      set predicted [lmap lead $leads {expr {$lead - $shift - $keep_shift - $ahead_delay}}]
      set worst 0.0
      foreach lead $predicted {
        set worst [expr {max($worst, abs($lead - $target))}]
      }
      set cost [expr {$worst + $ahead_penalty}]
      if {$cost < $best_cost} {
        set best [list $name $master $input_net {} 1]
        set best_cost $cost
        set best_leads $predicted
      }
    }
    set message [format "Clock balance: %s leads predicted %s ns with %s on %s" $macro_name \
      [join [lmap lead $keep_leads {format %.3f $lead}] /] $original [$input_net getName]]
    if {$best_cost < $keep_cost - 0.005} {
      lassign $best - master net - ahead
      append message [format ", %s ns with %s on %s%s" [join [lmap lead $best_leads {format %.3f $lead}] /] \
        $master [$net getName] [expr {$ahead ? " behind a pad" : ""}]]
      lappend plan $best
    }
    utl::report $message
  }
  return $plan
}

# A driver that changes net moves beside the new net's driver, so that the
# long wire is its own output's, up to the SRAM, and not a branch of a tree
# net. Left beside the SRAM on trial clock-window-2, the driver of
# u_capture/u_buffer_1 hung a wire of about 250 um on a net that a buf_4
# drove: the net's transition went from 0.068 to 0.291 ns, and the
# flip-flops under its other loads came 0.15 to 0.39 ns later than
# predicted. The SRAM's lead then misses its prediction by the wire's delay
# instead, which the next round measures, within a window of 0.2 ns.
# A driver that leaves its net leaves the pads ahead of it too, which then
# come out. A pad goes in beside the driver, named after it.
proc apply_sram_drivers {plan pad_master} {
  set block [ord::get_db_block]
  foreach entry $plan {
    lassign $entry name master net place ahead
    set driver [$block findInst $name]
    set input [$driver findITerm A]
    if {[$input getNet] ne $net} {
      while {1} {
        set source [[$input getNet] getFirstOutput]
        if {$source eq "NULL" || ![string match clkdrv_ahead_* [[$source getInst] getName]]} {
          break
        }
        utl::report "Clock balance: [[$source getInst] getName] taken out ahead of $name"
        remove_pad [$source getInst]
      }
      $input disconnect
      $input connect $net
      if {[llength $place]} {
        lassign $place x y
        $driver setLocation $x $y
        $driver setPlacementStatus PLACED
      }
    }
    replace_cell $name $master
    utl::report "Clock balance: $name as $master on [$net getName]"
    if {$ahead} {
      set pad_name [free_cell_name clkdrv_ahead_[string range $name 7 end]_]
      set pad_cell [[ord::get_db] findMaster $pad_master]
      if {$pad_cell eq "NULL"} {
        error "no cell $pad_master"
      }
      insert_pad_at $input $pad_cell $pad_name {*}[$driver getLocation]
      utl::report "Clock balance: $pad_name ($pad_master) ahead of $name"
    }
  }
}

# CLK AND ACLK OFFSET
# Mean arrival of the flip-flops of one clock that exchange data with the
# other, with the predicted changes, for each direction: clk mean less aclk
# mean.
proc exchange_mean {clock other changes} {
  set other_data [all_registers -clock $other -edge_triggered -data_pins]
  set other_outputs [all_registers -clock $other -edge_triggered -output_pins]
  set own [dict create]
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    if {![string match RM_IHPSG13_* [get_property $cell ref_name]]} {
      dict set own [get_full_name $cell] $cell
    }
  }
  set cells [concat [get_fanin -to $other_data -startpoints_only -only_cells -trace_arcs timing] \
    [get_fanout -from $other_outputs -endpoints_only -only_cells -trace_arcs timing]]
  set names [lsort -unique [lmap cell $cells {get_full_name $cell}]]
  set arrivals {}
  foreach name $names {
    if {[dict exists $own $name]} {
      set pin [get_pins -of_objects [dict get $own $name] -filter "is_register_clock==1"]
      lappend arrivals [predicted_arrival $pin $changes]
    }
  }
  if {![llength $arrivals]} {
    error "no $clock flip-flop exchanges data with $other"
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}

proc predicted_offset {changes} {
  return [expr {[exchange_mean clk aclk $changes] - [exchange_mean aclk clk $changes]}]
}

# Median delay of the tree's pads of one master, on the extraction
proc median_pad_delay {port_name clock pad_master} {
  set flops [flop_clock_pins $clock]
  lassign [clock_tree_cells $port_name $flops] roots order children sinks
  set delays {}
  foreach inst $order {
    if {[string match clkpad_* [$inst getName]] && [[$inst getMaster] getName] eq $pad_master} {
      lassign [tree_cell_timing $inst] in_arrival out_arrival
      lappend delays [expr {$out_arrival - $in_arrival}]
    }
  }
  if {[llength $delays] < 3} {
    error "only [llength $delays] pads of $pad_master to measure"
  }
  set delays [lsort -real $delays]
  return [lindex $delays [expr {[llength $delays] / 2}]]
}

# The cells of the chain at the root of a tree, before its first branch:
# each drives one tree cell and no flip-flop. Returns each with its delay.
proc root_chain {port_name clock} {
  set flops [flop_clock_pins $clock]
  lassign [clock_tree_cells $port_name $flops] roots order children sinks
  if {[llength $roots] != 1} {
    return {}
  }
  set chain {}
  set inst [lindex $roots 0]
  while {[llength [dict get $children [$inst getName]]] == 1 && ![llength [dict get $sinks [$inst getName]]]} {
    lassign [tree_cell_timing $inst] in_arrival out_arrival
    lappend chain [list $inst [expr {$out_arrival - $in_arrival}]]
    set inst [lindex [dict get $children [$inst getName]] 0]
  }
  return $chain
}
