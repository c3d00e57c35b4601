# RESET TREE
# The registered core reset clears about 5,400 flops and feeds the
# synchronous clears of the output and crossing registers. Left to repair,
# it became a chain of small buffers that missed setup at the slow corner, so
# it gets a tree of its own once the cells have places: sinks are split at the
# median of the wider side until each group fits the Liberty fanout of 8, a
# buffer goes to each group's centre, and the buffers are grouped the same way
# level by level. Repair then sizes the tree and buffers its long top wires.
set block [ord::get_db_block]
set fanout 8
set level_masters {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

proc reset_tree_groups {items size} {
  set count [llength $items]
  if {$count <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set groups [expr {($count + $size - 1) / $size}]
  set first [expr {$groups / 2}]
  set split [expr {($count * $first + $groups - 1) / $groups}]
  return [concat [reset_tree_groups [lrange $sorted 0 $split-1] $size] \
    [reset_tree_groups [lrange $sorted $split end] $size]]
}

proc reset_tree_centre {items} {
  set x 0
  set y 0
  foreach item $items {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

# SINKS
# A net counts with the buffers that timing-driven placement may already
# have put on it, and those buffers are removed, so every net that clears at
# least 1,000 flops through buffers alone gets one tree.
proc reset_tree_is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc reset_tree_loads {net buffers_name} {
  upvar 1 $buffers_name buffers
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[reset_tree_is_buffer $inst]} {
      lappend buffers $inst
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend loads {*}[reset_tree_loads $output buffers]
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

set reset_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [reset_tree_is_buffer $driver]} {
    continue
  }
  set buffers {}
  set loads [reset_tree_loads $net buffers]
  set clears 0
  foreach iterm $loads {
    if {[[$iterm getMTerm] getName] eq "RESET_B"} {
      incr clears
    }
  }
  if {$clears >= 1000} {
    lappend reset_nets [list $net $loads $buffers]
  }
}
if {[llength $reset_nets] == 0} {
  utl::error FLW 910 "reset tree: no net clears 1,000 flops"
}

# Old buffers go, and their loads join the root net.
foreach entry $reset_nets {
  lassign $entry net loads buffers
  set old_nets {}
  foreach buffer $buffers {
    set output [[$buffer findITerm X] getNet]
    if {$output ne "NULL"} {
      lappend old_nets $output
    }
  }
  foreach iterm $loads {
    if {[$iterm getNet] ne $net} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  foreach buffer $buffers {
    odb::dbInst_destroy $buffer
  }
  # Nets go in name order. The database reuses the numbers of destroyed nets,
  # so an order that followed their handles gave the tree nets other numbers
  # in each run, and the router, which works in that order, another layout.
  set old_names [lsort -unique [lmap old $old_nets {$old getName}]]
  foreach old_name $old_names {
    odb::dbNet_destroy [$block findNet $old_name]
  }
  if {[llength $buffers]} {
    utl::report "Reset tree: [llength $buffers] placement buffers removed from [$net getName]"
  }
}

foreach entry $reset_nets {
  set net [lindex $entry 0]
  set name [$net getName]
  set driver ""
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set location [[$iterm getInst] getLocation]
      lassign $location x y
    }
    lappend items [list $iterm $x $y]
  }
  if {$driver eq ""} {
    utl::error FLW 911 "reset tree: $name has no driving cell"
  }
  set sinks [llength $items]

  # LEVELS
  set level 0
  set buffers 0
  while {[llength $items] > $fanout} {
    set master [[ord::get_db] findMaster [lindex $level_masters [expr {min($level, [llength $level_masters] - 1)}]]]
    set next {}
    set index 0
    foreach group [reset_tree_groups $items $fanout] {
      set tree_net [odb::dbNet_create $block "${name}_tree_${level}_${index}"]
      set buffer [odb::dbInst_create $block $master "${name}_treebuf_${level}_${index}"]
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $tree_net
      }
      [$buffer findITerm X] connect $tree_net
      lassign [reset_tree_centre $group] x y
      $buffer setLocation [expr {round($x)}] [expr {round($y)}]
      $buffer setPlacementStatus PLACED
      lappend next [list [$buffer findITerm A] $x $y]
      incr index
      incr buffers
    }
    set items $next
    incr level
  }

  # ROOT
  # The synchroniser's bypass gate drives one strong buffer beside it.
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set tree_net [odb::dbNet_create $block "${name}_tree_root"]
  set buffer [odb::dbInst_create $block $master "${name}_treebuf_root"]
  foreach item $items {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $tree_net
  }
  [$buffer findITerm X] connect $tree_net
  [$buffer findITerm A] connect $net
  lassign [[$driver getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr buffers
  utl::report "Reset tree: $name, $sinks sinks, $level levels below the root, $buffers buffers"
}
global_connect
