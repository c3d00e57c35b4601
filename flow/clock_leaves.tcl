# Delay cells ahead of early tree cells, so that the flip-flops of one clock
# arrive within a narrow window below the latest arrival of that clock.

source $::env(FLOW_DIR)/clock_root.tcl

# Need of a subtree that drives no flip-flop (dummy loads, macro branches)
set ::clock_pad_none 1e6
# Pads are numbered across calls, and each cell list is measured once.
set ::clock_pad_index 0
set ::clock_pad_delays [dict create]

proc is_tree_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] ||
                [string match sg13g2_slgcp_* $master]}]
}

proc tree_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

# CLK on a clock gate, A on a buffer or delay cell
proc tree_input {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm A]
  }
  return $pin
}

# One cell between a clock input and the net that drives it, placed at the
# given point. Its output net is named after it.
proc insert_pad_at {input master name x y} {
  set block [ord::get_db_block]
  set net [$input getNet]
  set pad [odb::dbInst_create $block $master $name]
  set pad_net [odb::dbNet_create $block ${name}_net]
  $pad_net setSigType CLOCK
  $input disconnect
  $input connect $pad_net
  [$pad findITerm A] connect $net
  [$pad findITerm X] connect $pad_net
  $pad setLocation $x $y
  $pad setPlacementStatus PLACED
  return $pad
}

# One cell between a tree cell's clock input and the net that drives it
proc insert_pad {inst master name} {
  return [insert_pad_at [tree_input $inst] $master $name {*}[$inst getLocation]]
}

proc remove_pad {pad} {
  set input_net [[$pad findITerm A] getNet]
  set output_net [[$pad findITerm X] getNet]
  set loads [lmap iterm [$output_net getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]
  odb::dbInst_destroy $pad
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbNet_destroy $output_net
}

proc output_arrival {inst} {
  set iterm [tree_output $inst]
  return [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# Delay that each cell adds in front of one leaf buffer, with the session's
# parasitics, shortest first. Each entry is the delay and the master.
proc pad_delays {sample cells} {
  estimate_parasitics -placement
  set base [output_arrival $sample]
  set delays {}
  foreach name $cells {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      error "no cell $name"
    }
    set pad [insert_pad $sample $master clkpad_sample]
    estimate_parasitics -placement
    lappend delays [list [expr {[output_arrival $sample] - $base}] $master]
    remove_pad $pad
  }
  estimate_parasitics -placement
  set delays [lsort -real -index 0 $delays]
  foreach entry $delays {
    utl::report [format "Clock pads: %s adds %.3f ns ahead of %s" [[lindex $entry 1] getName] [lindex $entry 0] [$sample getName]]
  }
  return $delays
}

# Tree cells below a port, parents first, with the children of each and the
# flip-flop clock pins that it drives itself
proc clock_tree_cells {port_name flops} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port_name] getNet]
  set order {}
  set children [dict create]
  set sinks [dict create]
  set queue {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [is_tree_cell [$iterm getInst]]} {
      lappend queue [$iterm getInst]
    }
  }
  set roots $queue
  set head 0
  while {$head < [llength $queue]} {
    set inst [lindex $queue $head]
    incr head
    lappend order $inst
    dict set children [$inst getName] {}
    dict set sinks [$inst getName] {}
    set output [tree_output $inst]
    if {$output eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set pin_name "[$load getName]/[[$iterm getMTerm] getName]"
      if {[dict exists $flops $pin_name]} {
        dict lappend sinks [$inst getName] [dict get $flops $pin_name]
      } elseif {[is_tree_cell $load] && $iterm eq [tree_input $load]} {
        dict lappend children [$inst getName] $load
        lappend queue $load
      }
    }
  }
  return [list $roots $order $children $sinks]
}

# Earliest and latest flip-flop arrival below each tree cell
proc subtree_arrivals {order children sinks} {
  set bounds [dict create]
  foreach inst [lreverse $order] {
    set name [$inst getName]
    set low $::clock_pad_none
    set high -$::clock_pad_none
    foreach pin [dict get $sinks $name] {
      set arrival [get_property $pin arrival_max_rise]
      set low [expr {min($low, $arrival)}]
      set high [expr {max($high, $arrival)}]
    }
    foreach child [dict get $children $name] {
      lassign [dict get $bounds [$child getName]] child_low child_high
      set low [expr {min($low, $child_low)}]
      set high [expr {max($high, $child_high)}]
    }
    dict set bounds $name [list $low $high]
  }
  return $bounds
}

proc flop_clock_pins {clock} {
  set flops [dict create]
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![[[$iterm getInst] getMaster] isBlock]} {
      dict set flops "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $pin
    }
  }
  if {![dict size $flops]} {
    error "no flip-flop is clocked by $clock"
  }
  return $flops
}

proc arrival_spread {flops} {
  set arrivals [lmap pin [dict values $flops] {get_property $pin arrival_max_rise}]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# Subtrees still early by more than the window, but by less than the
# shortest pad, get their root buffer one size smaller in each round, the
# topmost first. A step that takes the subtree more than a quarter window
# over the ceiling, or any load of the buffer past the slew limit, is taken
# back, and the buffer keeps its size.
proc trim_early_subtrees {port_name flops ceiling window sizes slew_limit rounds} {
  set margin [expr {$window / 4.0}]
  set trimmed 0
  set done [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    lassign [clock_tree_cells $port_name $flops] roots order children sinks
    set bounds [subtree_arrivals $order $children $sinks]
    set covered [dict create]
    set changed {}
    foreach inst $order {
      set name [$inst getName]
      if {[dict exists $covered $name]} {
        foreach child [dict get $children $name] {
          dict set covered [$child getName] 1
        }
        continue
      }
      lassign [dict get $bounds $name] subtree_low subtree_high
      set position [lsearch -exact $sizes [[$inst getMaster] getName]]
      if {$subtree_high <= -$::clock_pad_none || $subtree_high >= $ceiling - $window ||
          $position < 0 || $position + 1 >= [llength $sizes] || [dict exists $done $name]} {
        continue
      }
      set old [$inst getMaster]
      $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$position + 1}]]]
      lappend changed [list $inst $old]
      foreach child [dict get $children $name] {
        dict set covered [$child getName] 1
      }
    }
    if {![llength $changed]} {
      break
    }
    estimate_parasitics -placement
    lassign [clock_tree_cells $port_name $flops] roots order children sinks
    set bounds [subtree_arrivals $order $children $sinks]
    set undone 0
    foreach entry $changed {
      lassign $entry inst old
      set output [tree_output $inst]
      set slew 0.0
      foreach pin [get_pins -of_objects [get_nets [[$output getNet] getName]] -filter "direction==input"] {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
      }
      if {[lindex [dict get $bounds [$inst getName]] 1] > $ceiling + $margin || $slew > $slew_limit} {
        $inst swapMaster $old
        dict set done [$inst getName] 1
        incr undone
      } else {
        incr trimmed
      }
    }
    if {$undone} {
      estimate_parasitics -placement
    }
    lassign [arrival_spread $flops] low high
    utl::report [format "Clock trim: round %d, %d buffers made smaller, %d taken back, flip-flops from %.3f to %.3f ns" \
      $round [llength $changed] $undone $low $high]
  }
  return $trimmed
}

# The latest arrival of the clock is the ceiling. In each round, every tree
# cell whose whole subtree lies below the window gets the longest pad that
# is expected to keep the subtree a quarter window under the ceiling,
# parents first, so that an early branch is delayed once at its root and not
# at each leaf. Each round is measured on legal placement. A pad that took
# its subtree more than a quarter window over the ceiling is taken back, and
# its cell gets only shorter pads from then on.
proc pad_early_leaves {clock port_name window cells rounds sizes slew_limit} {
  set block [ord::get_db_block]
  set flops [flop_clock_pins $clock]
  estimate_parasitics -placement
  lassign [arrival_spread $flops] low ceiling
  utl::report [format "Clock pads: %s %d flip-flops from %.3f to %.3f ns before" $clock [dict size $flops] $low $ceiling]

  if {![dict exists $::clock_pad_delays $cells]} {
    set sample ""
    foreach inst [$block getInsts] {
      if {[string match clkbuf_leaf_* [$inst getName]]} {
        set sample $inst
        break
      }
    }
    if {$sample eq ""} {
      error "no leaf buffer to measure the pads on"
    }
    dict set ::clock_pad_delays $cells [pad_delays $sample $cells]
  }
  set delays [dict get $::clock_pad_delays $cells]
  set margin [expr {$window / 4.0}]

  set count 0
  set longest [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    lassign [clock_tree_cells $port_name $flops] roots order children sinks
    set bounds [subtree_arrivals $order $children $sinks]
    set given [dict create]
    foreach inst $roots {
      dict set given [$inst getName] 0.0
    }
    set placed {}
    foreach inst $order {
      set name [$inst getName]
      lassign [dict get $bounds $name] subtree_low subtree_high
      set added 0.0
      set target $inst
      if {$subtree_high > -$::clock_pad_none} {
        set room [expr {$ceiling - $margin - $subtree_high - [dict get $given $name]}]
        set short [expr {$ceiling - $window - $subtree_high - [dict get $given $name]}]
        set limit [expr {[dict exists $longest $name] ? [dict get $longest $name] : $::clock_pad_none}]
        while {$short - $added > 0.0} {
          set choice ""
          foreach entry $delays {
            if {[lindex $entry 0] <= $room - $added && [lindex $entry 0] < $limit} {
              set choice $entry
            }
          }
          if {$choice eq ""} {
            break
          }
          set target [insert_pad $target [lindex $choice 1] clkpad_$::clock_pad_index]
          lappend placed [list $target $name [lindex $choice 0] [llength [dict get $children $name]]]
          incr ::clock_pad_index
          set added [expr {$added + [lindex $choice 0]}]
        }
      }
      foreach child [dict get $children $name] {
        dict set given [$child getName] [expr {[dict get $given $name] + $added}]
      }
    }
    if {![llength $placed]} {
      break
    }

    global_connect
    detailed_placement -incremental
    estimate_parasitics -placement
    lassign [clock_tree_cells $port_name $flops] roots order children sinks
    set bounds [subtree_arrivals $order $children $sinks]
    set taken 0
    foreach entry $placed {
      lassign $entry pad name delay branches
      if {[lindex [dict get $bounds [$pad getName]] 1] <= $ceiling + $margin} {
        continue
      }
      remove_pad $pad
      dict set longest $name $delay
      incr taken
      # Pads below a branch root are judged again without it.
      if {$branches} {
        estimate_parasitics -placement
        lassign [clock_tree_cells $port_name $flops] roots order children sinks
        set bounds [subtree_arrivals $order $children $sinks]
      }
    }
    if {$taken} {
      estimate_parasitics -placement
    }
    incr count [expr {[llength $placed] - $taken}]
    lassign [arrival_spread $flops] low high
    utl::report [format "Clock pads: round %d, %d cells placed, %d taken back, %s from %.3f to %.3f ns" \
      $round [llength $placed] $taken $clock $low $high]
  }

  set trimmed [trim_early_subtrees $port_name $flops $ceiling $window $sizes $slew_limit $rounds]
  utl::report "Clock trim: $trimmed tree buffers of $clock made smaller"

  set keepout [keepout_box $block]
  foreach inst [$block getInsts] {
    if {![string match clkpad_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > [$keepout xMin] && [$box xMin] < [$keepout xMax] &&
        [$box yMax] > [$keepout yMin] && [$box yMin] < [$keepout yMax]} {
      error "[$inst getName] was placed inside the keep-out"
    }
  }
  lassign [arrival_spread $flops] low high
  utl::report [format "Clock pads: %d cells on %s, flip-flops from %.3f to %.3f ns, spread %.3f ns" \
    $count $clock $low $high [expr {$high - $low}]]
}
