# Registers left on upper tree nets after the tree is built.

# The tree builder hangs a few registers straight on upper nets of the tree,
# where the wire to them is long. Each such register is moved to the nearest
# leaf net of the same branch that has room under the fanout limit. Leaf
# nets are named clknet_leaf_N_ROOT and upper ones clknet_L_I_J_ROOT.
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
    if {![regexp {^clknet_\d+_\d+_\d+_(.+)$} [$net getName] -> root]} {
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
