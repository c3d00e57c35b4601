# Compares revision B's layout with the flight layout that its metal-only
# change started from. Every figure is one line "RECORD name value", each
# used spare "SPARE name master x y distance", each rerouted or new net
# "NET name state layers", each corner of each mode "TIMING mode corner
# setup_before setup_after hold_before hold_after slew_before slew_after" and
# each scan chain "CHAIN chain before after". Distances are in um, times in ns.
source [file join [file dirname [info script]] record_session.tcl]

# DATABASES
set flight [load RECORD_FLIGHT_ODB]
set revision [load RECORD_B_ODB]
set micron [$revision getDbUnitsPerMicron]
if {[$flight getName] ne [$revision getName]} {
  abort "the databases hold different designs ([$flight getName], [$revision getName])"
}
proc center {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# CELLS
# A metal-only change keeps every cell, fill included, with its master and
# place.
set added 0
set removed 0
set resized 0
set moved 0
foreach inst [$flight getInsts] {
  set other [$revision findInst [$inst getName]]
  if {$other eq "NULL"} {
    incr removed
    continue
  }
  if {[[$inst getMaster] getName] ne [[$other getMaster] getName]} {
    incr resized
  }
  if {[$inst getLocation] ne [$other getLocation] || [$inst getOrient] ne [$other getOrient]} {
    incr moved
  }
}
foreach inst [$revision getInsts] {
  if {[$flight findInst [$inst getName]] eq "NULL"} {
    incr added
  }
}
if {[llength [$flight getInsts]] == 0} {
  abort "the flight database has no cells"
}

# SPARES
# A used spare serves the cells of the old logic
# that its nets reach, through other used spares, and its distance is the
# one to their mean place.
source [file join [file dirname [info script]] ../flow/spare_cells.tcl]
proc is_spare {inst} {
  set name [$inst getName]
  return [expr {[string match spare_* $name] && ![string match spare_*_tie_* $name]}]
}
proc served {inst} {
  set found [dict create]
  set seen [dict create [$inst getName] 1]
  set pending [list $inst]
  set depth 0
  while {[llength $pending] && $depth < 6} {
    set next {}
    foreach current $pending {
      foreach iterm [$current getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [string match spare_*_tie_* [$net getName]]} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {[dict exists $seen [$neighbour getName]]} {
            continue
          }
          dict set seen [$neighbour getName] 1
          if {[is_spare $neighbour]} {
            lappend next $neighbour
          } elseif {[[$neighbour getMaster] getType] ne "CORE_ANTENNACELL"} {
            dict set found [$neighbour getName] $neighbour
          }
        }
      }
    }
    set pending $next
    incr depth
  }
  return [dict values $found]
}

set used_by_master [dict create]
set left_by_master [dict create]
set distances {}
foreach inst [$revision getInsts] {
  if {![is_spare $inst]} {
    continue
  }
  set master [[$inst getMaster] getName]
  set before [$flight findInst [$inst getName]]
  if {$before eq "NULL" || ![spare_free $before]} {
    fail "[$inst getName] is no free spare of the flight layout"
    continue
  }
  if {[spare_free $inst]} {
    dict incr left_by_master $master
    continue
  }
  dict incr used_by_master $master
  set cells [served $inst]
  lassign [center $inst] x y
  if {![llength $cells]} {
    fail "used spare [$inst getName] reaches no cell of the old logic"
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach cell $cells {
    lassign [center $cell] cell_x cell_y
    set sum_x [expr {$sum_x + $cell_x}]
    set sum_y [expr {$sum_y + $cell_y}]
  }
  set distance [expr {abs($x - $sum_x / [llength $cells]) + abs($y - $sum_y / [llength $cells])}]
  lappend distances $distance
  emit [format "SPARE %s %s %.2f %.2f %.1f" [$inst getName] $master $x $y $distance]
}
if {![dict size $used_by_master]} {
  fail "revision B uses no spare cell"
}

# NETS
# A net is rerouted when its wire differs from the flight one in any shape.
# The layers are those of its wire segments and vias.
proc wire_shape {wire} {
  set shape {}
  for {set index 0} {$index < [$wire count]} {incr index} {
    lappend shape [$wire getOpcode $index] [$wire getData $index]
  }
  return $shape
}
proc wire_layers {wire} {
  set layers [dict create]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode == $odb::dbWireDecoder_VIA} {
      set via [$decoder getVia]
      dict set layers [[$via getBottomLayer] getName] 1
      dict set layers [[$via getTopLayer] getName] 1
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
      dict set layers [[$via getBottomLayer] getName] 1
      dict set layers [[$via getTopLayer] getName] 1
    } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE]} {
      dict set layers [[$decoder getLayer] getName] 1
    }
  }
  return [lsort [dict keys $layers]]
}
set rerouted 0
set new_nets 0
set layer_nets [dict create]
foreach net [$revision getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set old_net [$flight findNet [$net getName]]
  if {$old_net eq "NULL"} {
    set state new
    incr new_nets
  } elseif {[$old_net getWire] eq "NULL" || [wire_shape [$old_net getWire]] ne [wire_shape $wire]} {
    set state rerouted
    incr rerouted
  } else {
    continue
  }
  set layers [wire_layers $wire]
  foreach layer $layers {
    dict incr layer_nets $layer
  }
  emit "NET [$net getName] $state [join $layers ,]"
}
set top_layers {TopMetal1 TopMetal2}
foreach layer $top_layers {
  if {[dict exists $layer_nets $layer]} {
    fail "[dict get $layer_nets $layer] changed nets use $layer"
  }
}

# TIMING
# The flight layout's check and revision B's, each mode alone at each
# corner on its own extraction.
proc read_check {variable} {
  set figures [dict create]
  set handle [open [input $variable]]
  foreach line [split [string trim [read $handle]] "\n"] {
    if {![regexp {^ECO CHECK (\S+) (\S+) setup_wns (\S+) hold_wns (\S+) .* max_slew (\S+) slew_limit \S+ slew_violations \d+ unannotated \d+ (PASS|FAIL)$} \
        $line -> mode corner setup hold slew verdict]} {
      close $handle
      abort "$::env($variable): unreadable line '$line'"
    }
    dict set figures "$mode $corner" [list $setup $hold $slew $verdict]
  }
  close $handle
  if {![dict size $figures]} {
    abort "$::env($variable) holds no figures"
  }
  return $figures
}
set before [read_check RECORD_FLIGHT_CHECK]
set after [read_check RECORD_B_CHECK]
dict for {key figures} $after {
  if {![dict exists $before $key]} {
    fail "the flight check has no figures for $key"
    continue
  }
  lassign [dict get $before $key] setup_before hold_before slew_before
  lassign $figures setup_after hold_after slew_after verdict
  emit "TIMING $key $setup_before $setup_after $hold_before $hold_after $slew_before $slew_after"
}

# SCAN CHAINS
proc chain_lengths {variable} {
  set lengths [dict create]
  set handle [open [input $variable]]
  gets $handle
  while {[gets $handle line] >= 0} {
    if {$line ne ""} {
      dict incr lengths [lindex [split $line "\t"] 0]
    }
  }
  close $handle
  return $lengths
}
set chains_before [chain_lengths RECORD_FLIGHT_CHAINS]
set chains_after [chain_lengths RECORD_B_CHAINS]
if {[lsort [dict keys $chains_before]] ne [lsort [dict keys $chains_after]]} {
  fail "the chain maps hold different chains"
}
dict for {chain length} $chains_before {
  if {[dict exists $chains_after $chain]} {
    emit "CHAIN $chain $length [dict get $chains_after $chain]"
  }
}

# FIGURES
emit "RECORD cells_added $added"
emit "RECORD cells_removed $removed"
emit "RECORD cells_resized $resized"
emit "RECORD instances_moved $moved"
set total_used 0
foreach master [lsort [concat [dict keys $used_by_master] [dict keys $left_by_master]]] {
  if {[info exists reported($master)]} {
    continue
  }
  set reported($master) 1
  set used [expr {[dict exists $used_by_master $master] ? [dict get $used_by_master $master] : 0}]
  set left [expr {[dict exists $left_by_master $master] ? [dict get $left_by_master $master] : 0}]
  incr total_used $used
  emit "RECORD spares_used $master $used"
  emit "RECORD spares_left $master $left"
}
emit "RECORD spares_used_total $total_used"
if {[llength $distances]} {
  emit [format "RECORD spare_distance_mean_um %.1f" [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}]]
  emit [format "RECORD spare_distance_max_um %.1f" [tcl::mathfunc::max {*}$distances]]
}
emit "RECORD nets_rerouted $rerouted"
emit "RECORD nets_added $new_nets"
dict for {layer count} $layer_nets {
  emit "RECORD nets_on_layer $layer $count"
}

write_record
