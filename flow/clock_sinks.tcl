# Registers left on upper tree nets after the tree is built.

# The tree builder hangs a few registers straight on upper nets of the tree,
# where the wire to them is long. Each such register is moved to the nearest
# leaf net of the same branch that has room under the fanout limit. Leaf
# nets are named clknet_leaf_N_ROOT, and upper ones clknet_L_I_J_ROOT, or
# clknet_L_I__leaf_ROOT at the level above the leaves.
proc rehang_stray_sinks {clock max_fanout} {
  set block [ord::get_db_block]
  set leaves [dict create]
  foreach net [$block getNets] {
    if {[regexp {^clknet_leaf_\d+_(.+)$} [$net getName] -> root]} {
      dict lappend leaves $root $net
    }
  }

  set moved 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {![regexp {^clknet_\d+_\d+_(?:\d+_|_leaf_)(.+)$} [$net getName] -> root]} {
      continue
    }
    if {![dict exists $leaves $root]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    set best_distance inf
    foreach leaf [dict get $leaves $root] {
      set sinks 0
      foreach sink [$leaf getITerms] {
        if {[$sink isInputSignal]} {
          incr sinks
        }
      }
      if {$sinks >= $max_fanout} {
        continue
      }
      lassign [[[$leaf getFirstOutput] getInst] getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::warn FLW 903 "no leaf net of $root has room for [get_full_name $pin]"
      continue
    }
    $iterm disconnect
    $iterm connect $best
    incr moved
  }
  utl::report "Clock sinks: $moved $clock registers moved from upper tree nets to leaf nets"
}

# TREE NETS ACROSS MACROS
# The SRAMs block Metal1 to Metal4 and Metal5 runs east-west, so a tree net
# whose driver and load lie on either side of an SRAM, both within its
# width, is routed around the macro. The placement estimate sees the
# straight line. Each load whose net would run more than min_detour um
# around a macro is moved to the output net of another cell of the same
# gated branch on its own side of the macro. That cell drives no register,
# has room under the fanout limit and arrives as close as may be to the
# present driver.

proc macro_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Extra wire, in database units, that a net from one point to another needs
# to pass the nearer end of an SRAM that lies between them, or 0
proc detour_around_macros {boxes from to} {
  lassign $from from_x from_y
  lassign $to to_x to_y
  set extra 0
  foreach box $boxes {
    lassign $box x_min y_min x_max y_max
    if {$from_x <= $x_min || $from_x >= $x_max || $to_x <= $x_min || $to_x >= $x_max} {
      continue
    }
    if {($from_y < $y_min && $to_y > $y_max) || ($to_y < $y_min && $from_y > $y_max)} {
      set west [expr {$from_x + $to_x - 2 * $x_min}]
      set east [expr {2 * $x_max - $from_x - $to_x}]
      set extra [expr {max($extra, min($west, $east) - abs($from_x - $to_x))}]
    }
  }
  return $extra
}

proc is_clock_tree_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] ||
                [string match sg13g2_slgcp_* $master]}]
}

proc clock_cell_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

proc rehang_across_macros {port_name max_fanout distance_weight min_detour} {
  set block [ord::get_db_block]
  set boxes [macro_boxes]
  set limit [ord::microns_to_dbu $min_detour]

  # Tree cells with their parent and gated branch (a gate's name, or the port)
  set parent [dict create]
  set branch [dict create]
  set cells {}
  set queue {}
  foreach iterm [[[$block findBTerm $port_name] getNet] getITerms] {
    if {[$iterm isInputSignal] && [is_clock_tree_cell [$iterm getInst]]} {
      lappend queue [list [$iterm getInst] "" $port_name]
    }
  }
  set head 0
  while {$head < [llength $queue]} {
    lassign [lindex $queue $head] inst up domain
    incr head
    if {[dict exists $branch [$inst getName]]} {
      continue
    }
    lappend cells $inst
    dict set parent [$inst getName] $up
    dict set branch [$inst getName] $domain
    if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
      set domain [$inst getName]
    }
    set output [clock_cell_output $inst]
    if {$output eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal] && [is_clock_tree_cell [$iterm getInst]]} {
        lappend queue [list [$iterm getInst] [$inst getName] $domain]
      }
    }
  }

  set moved 0
  set kept 0
  foreach inst $cells {
    set up [dict get $parent [$inst getName]]
    if {$up eq ""} {
      continue
    }
    set driver [$block findInst $up]
    set place [inst_center $inst]
    if {[detour_around_macros $boxes [inst_center $driver] $place] <= $limit} {
      continue
    }
    set reference [get_property [get_pins $up/[[[clock_cell_output $driver] getMTerm] getName]] arrival_max_rise]
    set domain [dict get $branch [$inst getName]]
    set best ""
    set best_cost inf
    foreach candidate $cells {
      set name [$candidate getName]
      if {$candidate eq $inst || $candidate eq $driver || [dict get $branch $name] ne $domain ||
          [string match sg13g2_slgcp_* [[$candidate getMaster] getName]]} {
        continue
      }
      set output [clock_cell_output $candidate]
      if {$output eq "NULL"} {
        continue
      }
      # Only a net that feeds tree cells alone, so no load gains a stage
      set loads 0
      set registers 0
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
          incr registers [expr {![is_clock_tree_cell [$iterm getInst]]}]
        }
      }
      if {$loads >= $max_fanout || $registers} {
        continue
      }
      set candidate_place [inst_center $candidate]
      if {[detour_around_macros $boxes $candidate_place $place] > $limit} {
        continue
      }
      # Never below the load itself
      set ancestor $name
      while {$ancestor ne "" && $ancestor ne [$inst getName]} {
        set ancestor [dict get $parent $ancestor]
      }
      if {$ancestor ne ""} {
        continue
      }
      set arrival [get_property [get_pins $name/[[$output getMTerm] getName]] arrival_max_rise]
      lassign $candidate_place x y
      lassign $place load_x load_y
      set distance [ord::dbu_to_microns [expr {abs($x - $load_x) + abs($y - $load_y)}]]
      # A later driver costs three times as much as an earlier one, because
      # an early subtree can be padded afterwards and a late one cannot.
      set cost [expr {3.0 * max(0.0, $arrival - $reference) + max(0.0, $reference - $arrival) + $distance_weight * $distance}]
      if {$cost < $best_cost} {
        set best $candidate
        set best_cost $cost
      }
    }
    if {$best eq ""} {
      utl::warn FLW 905 "no tree net on the same side of the macro can take [$inst getName]"
      incr kept
      continue
    }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    $input disconnect
    $input connect [[clock_cell_output $best] getNet]
    dict set parent [$inst getName] [$best getName]
    incr moved
    utl::report [format "Clock sinks: %s moved from %s to %s, across a macro" [$inst getName] $up [$best getName]]
  }
  utl::report "Clock sinks: $moved tree cells below $port_name moved off nets that cross a macro, $kept left"
}
