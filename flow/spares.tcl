# SPARE CELLS
# Groups of one mix, placed after global placement and legalised with the
# rest: one on each point of a regular grid over the standard-cell area, and
# more around the control and configuration units. Every input is tied low,
# a flop's clock, reset and scan pins included, outputs stay open, and
# nothing may resize, buffer or remove them. A flop tied low on its reset
# holds 0, so four-state simulation sees no X there. The derivation of mix,
# count and places is in the floorplan notes.
set spare_mix {
  sg13g2_sdfrbpq_1     2
  sg13g2_nand2_1       4
  sg13g2_nor2_1        4
  sg13g2_a21oi_1       2
  sg13g2_xor2_1        1
  sg13g2_mux2_1        2
  sg13g2_inv_1         4
  sg13g2_inv_4         1
  sg13g2_buf_2         1
  sg13g2_buf_4         1
  sg13g2_dlygate4sd3_1 2
}
set spare_tie_master sg13g2_tielo
set spare_tie_fanout 8
set spare_grid_columns 7
set spare_grid_rows 5
set spare_unit_groups {u_seq 3 u_regs 2 u_peak 2 u_fll 2 u_clkrst 1}
# Half the side of the square that a group may take once legalised among
# cells at the placement density (at 20 um, detailed placement pushed two
# cells of one group into a reserve band), and the search step for a point
# that falls on a forbidden area
set spare_group_radius 35
set ::spare_search_step 10

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc spare_um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# FORBIDDEN AREAS
# The keep-out with one halo round it (the rows beside it are cut), and each
# SRAM with two halos, which hold its pin-access channel and the hold-buffer
# reserve band along its pin edge.
set halo [expr {$::env(MACRO_HALO)}]
set ::spare_forbidden {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    set margin [spare_um $halo]
  } else {
    set margin 0
  }
  lappend ::spare_forbidden [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set margin [spare_um [expr {2 * $halo}]]
    lappend ::spare_forbidden [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
set core [$block getCoreArea]
set ::spare_core $core
set ::spare_radius [spare_um $spare_group_radius]

proc spare_point_allowed {x y} {
  set radius $::spare_radius
  set core $::spare_core
  if {$x - $radius < [$core xMin] || $x + $radius > [$core xMax] ||
      $y - $radius < [$core yMin] || $y + $radius > [$core yMax]} {
    return 0
  }
  foreach box $::spare_forbidden {
    lassign $box x1 y1 x2 y2
    if {$x + $radius > $x1 && $x - $radius < $x2 && $y + $radius > $y1 && $y - $radius < $y2} {
      return 0
    }
  }
  return 1
}

# The allowed point nearest to the wanted one, searched ring by ring out to
# the given distance; empty when there is none.
proc spare_nearest_allowed {x y reach} {
  set step [spare_um $::spare_search_step]
  if {[spare_point_allowed $x $y]} {
    return [list $x $y]
  }
  for {set ring 1} {$ring * $step <= $reach} {incr ring} {
    set best ""
    set best_distance inf
    for {set i -$ring} {$i <= $ring} {incr i} {
      foreach {dx dy} [list $i -$ring $i $ring -$ring $i $ring $i] {
        set px [expr {$x + $dx * $step}]
        set py [expr {$y + $dy * $step}]
        set distance [expr {hypot($dx, $dy)}]
        if {$distance < $best_distance && [spare_point_allowed $px $py]} {
          set best [list $px $py]
          set best_distance $distance
        }
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  return ""
}

# GROUP POINTS
# Region names go into the cell names, so that the checks and the ECO find a
# group's region without the placement.
set points {}
set pitch_x [expr {([$core xMax] - [$core xMin]) / double($spare_grid_columns)}]
set pitch_y [expr {([$core yMax] - [$core yMin]) / double($spare_grid_rows)}]
set reach [expr {round(min($pitch_x, $pitch_y) / 2)}]
for {set row 0} {$row < $spare_grid_rows} {incr row} {
  for {set column 0} {$column < $spare_grid_columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * $pitch_y)}]
    set point [spare_nearest_allowed $x $y $reach]
    if {$point eq ""} {
      utl::report [format "Spare grid point %.1f %.1f dropped: no free place within %.1f um" \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($reach) / $dbu}]]
      continue
    }
    set crowded 0
    foreach other $points {
      if {abs([lindex $other 1] - [lindex $point 0]) + abs([lindex $other 2] - [lindex $point 1]) < $reach} {
        set crowded 1
      }
    }
    if {$crowded} {
      utl::report [format "Spare grid point %.1f %.1f dropped: its nearest free place is beside another group" \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      continue
    }
    lappend points [list grid {*}$point]
  }
}

# A unit's groups go to the cells nearest the centres of as many clusters
# of its cells, so that a unit spread round the keep-out gets a group on
# each side of it.
foreach {unit count} $spare_unit_groups {
  set places {}
  foreach inst [$block getInsts] {
    if {[string match $unit/* [$inst getName]]} {
      lappend places [$inst getLocation]
    }
  }
  if {![llength $places]} {
    error "spare cells: unit $unit has no placed cells"
  }
  set places [lsort -integer -index 0 [lsort -integer -index 1 $places]]
  set centers {}
  for {set index 0} {$index < $count} {incr index} {
    lappend centers [lindex $places [expr {(2 * $index + 1) * [llength $places] / (2 * $count)}]]
  }
  for {set round 0} {$round < 20} {incr round} {
    set sums [lrepeat $count {0.0 0.0 0}]
    foreach place $places {
      lassign $place x y
      set nearest 0
      set nearest_distance inf
      for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $centers $index] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $nearest_distance} {
          set nearest $index
          set nearest_distance $distance
        }
      }
      lassign [lindex $sums $nearest] sx sy n
      lset sums $nearest [list [expr {$sx + $x}] [expr {$sy + $y}] [incr n]]
    }
    for {set index 0} {$index < $count} {incr index} {
      lassign [lindex $sums $index] sx sy n
      if {$n} {
        lset centers $index [list [expr {$sx / $n}] [expr {$sy / $n}]]
      }
    }
  }
  foreach center $centers {
    lassign $center cx cy
    set medoid ""
    set medoid_distance inf
    foreach place $places {
      lassign $place x y
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$distance < $medoid_distance} {
        set medoid $place
        set medoid_distance $distance
      }
    }
    set point [spare_nearest_allowed {*}$medoid [spare_um 200]]
    if {$point eq ""} {
      error "spare cells: no free place within 200 um of unit $unit"
    }
    lappend points [list [string range $unit 2 end] {*}$point]
  }
}

# CELLS, TIES AND PLACES
# A group is laid out in rows about 40 um wide from its point. Detailed
# placement then moves it and its neighbours to legal sites.
set tie_master [$db findMaster $spare_tie_master]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_width [spare_um 40]
set group 0
set created 0
foreach point $points {
  lassign $point region x y
  set prefix [format "spare_%s_g%02d" $region $group]
  set cursor_x [expr {$x - $row_width / 2}]
  set cursor_y $y
  set members {}
  foreach {master_name count} $spare_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare cells: no master $master_name"
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend members [odb::dbInst_create $block $master \
        [format "%s_%s_%d" $prefix [string range $master_name 7 end] $index]]
    }
  }
  # The LEF types a flop's clock pin as a clock, not a signal
  set inputs {}
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
        lappend inputs $iterm
      }
    }
  }
  set ties [expr {([llength $inputs] + $spare_tie_fanout - 1) / $spare_tie_fanout}]
  for {set index 0} {$index < $ties} {incr index} {
    lappend members [odb::dbInst_create $block $tie_master [format "%s_tie_%d" $prefix $index]]
  }
  foreach inst $members {
    set width [[$inst getMaster] getWidth]
    if {$cursor_x + $width > $x + $row_width / 2} {
      set cursor_x [expr {$x - $row_width / 2}]
      set cursor_y [expr {$cursor_y + $row_height}]
    }
    $inst setLocation [expr {$cursor_x - ($cursor_x - [$core xMin]) % $site_width}] \
      [expr {$cursor_y - ($cursor_y - [$core yMin]) % $row_height}]
    $inst setPlacementStatus PLACED
    set cursor_x [expr {$cursor_x + $width}]
    incr created
  }
  for {set index 0} {$index < $ties} {incr index} {
    set tie [$block findInst [format "%s_tie_%d" $prefix $index]]
    set net [odb::dbNet_create $block [format "%s_tie_%d_net" $prefix $index]]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs [expr {$index * $spare_tie_fanout}] [expr {($index + 1) * $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
  }
  incr group
}
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
utl::report "Spare cells: $created in $group groups"
