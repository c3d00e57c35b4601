# Compares the flight layout with the routed base layout that its ECO started
# from. Every figure is one line "RECORD name value", each added cell one line
# "ADDED class name master x y place", each resized cell "RESIZED name old new
# x y" and each moved cell "MOVED name master x y new_x new_y". Exits non-zero
# on a database that is missing or holds no design.
set halo 20.0
source [file join [file dirname [info script]] record_session.tcl]

# DATABASES
set base [load RECORD_BASE_ODB]
set flight [load RECORD_FLIGHT_ODB]
set micron [$flight getDbUnitsPerMicron]
if {[$base getDbUnitsPerMicron] != $micron || [$base getName] ne [$flight getName]} {
  abort "the databases hold different designs ([$base getName], [$flight getName])"
}
proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# CELLS
# Fill cells are placed afresh after every route and are left out.
proc is_fill {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE_SPACER" || [string match *fill* [$master getName]]}]
}
proc cells {block} {
  set found [dict create]
  foreach inst [$block getInsts] {
    if {![is_fill $inst]} {
      dict set found [$inst getName] $inst
    }
  }
  return $found
}
set base_cells [cells $base]
set flight_cells [cells $flight]
if {![dict size $base_cells]} {
  abort "the base database has no placed cells"
}

set resized {}
set moved {}
set removed {}
dict for {name inst} $base_cells {
  if {![dict exists $flight_cells $name]} {
    lappend removed $name
    continue
  }
  set other [dict get $flight_cells $name]
  set master [[$inst getMaster] getName]
  set new_master [[$other getMaster] getName]
  lassign [$inst getLocation] x y
  lassign [$other getLocation] new_x new_y
  if {$master ne $new_master} {
    lappend resized [format "RESIZED %s %s %s %.2f %.2f" $name $master $new_master [um $new_x] [um $new_y]]
  }
  if {$x != $new_x || $y != $new_y} {
    lappend moved [format "MOVED %s %s %.2f %.2f %.2f %.2f" $name $new_master [um $x] [um $y] [um $new_x] [um $new_y]]
  }
}
if {[llength $removed] == [dict size $base_cells]} {
  fail "no cell of the base layout is in the flight layout"
}

# Hold repair names its buffers hold<N> and is the only user of delay cells.
# Every other added buffer or inverter comes from the slew, load and setup
# repair.
set added [dict create hold {} buffer {} antenna {} other {}]
dict for {name inst} $flight_cells {
  if {[dict exists $base_cells $name]} {
    continue
  }
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[string match sg13g2_dlygate* $master_name] || [string match hold* [lindex [split $name /] end]]} {
    dict lappend added hold $inst
  } elseif {[$master getType] eq "CORE_ANTENNACELL"} {
    dict lappend added antenna $inst
  } elseif {[string match sg13g2_buf_* $master_name] || [string match sg13g2_inv_* $master_name]} {
    dict lappend added buffer $inst
  } else {
    dict lappend added other $inst
  }
}

# WHERE THE HOLD BUFFERS FELL
# Each SRAM keeps a reserve band, the rows one to two halos off its pin edge.
# The pin edge is the side nearest to the mean of its signal pins.
proc pin_edge {inst} {
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [box_um [$iterm getBBox]] px1 py1 px2 py2
    set sum_x [expr {$sum_x + ($px1 + $px2) / 2.0}]
    set sum_y [expr {$sum_y + ($py1 + $py2) / 2.0}]
    incr count
  }
  if {!$count} {
    return ""
  }
  set pin_x [expr {$sum_x / $count}]
  set pin_y [expr {$sum_y / $count}]
  set distances [dict create south [expr {$pin_y - $y1}] north [expr {$y2 - $pin_y}] \
    west [expr {$pin_x - $x1}] east [expr {$x2 - $pin_x}]]
  return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}
set bands [dict create]
foreach inst [$flight getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  set near $halo
  set far [expr {2 * $halo}]
  switch [pin_edge $inst] {
    south {set band [list $x1 [expr {$y1 - $far}] $x2 [expr {$y1 - $near}]]}
    north {set band [list $x1 [expr {$y2 + $near}] $x2 [expr {$y2 + $far}]]}
    west  {set band [list [expr {$x1 - $far}] $y1 [expr {$x1 - $near}] $y2]}
    east  {set band [list [expr {$x2 + $near}] $y1 [expr {$x2 + $far}] $y2]}
    default {
      fail "[$inst getName] has no signal pin, so its pin edge is unknown"
      continue
    }
  }
  dict set bands [$inst getName] $band
}
if {![dict size $bands]} {
  fail "the flight layout has no macro, so no reserve band"
}
proc place_of {inst} {
  global bands
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  set x [expr {($x1 + $x2) / 2.0}]
  set y [expr {($y1 + $y2) / 2.0}]
  dict for {macro band} $bands {
    lassign $band bx1 by1 bx2 by2
    if {$x >= $bx1 && $x <= $bx2 && $y >= $by1 && $y <= $by2} {
      return $macro
    }
  }
  return elsewhere
}
set placement [dict create]
dict for {macro band} $bands {
  dict set placement $macro 0
}
dict set placement elsewhere 0
dict for {class instances} $added {
  foreach inst $instances {
    set place [place_of $inst]
    if {$class eq "hold"} {
      dict incr placement $place
    }
    lassign [box_um [$inst getBBox]] x1 y1
    emit [format "ADDED %s %s %s %.2f %.2f %s" $class [$inst getName] [[$inst getMaster] getName] $x1 $y1 $place]
  }
}

# NETS
# A net is rerouted when its wire differs from the base one in any shape.
proc wires {block} {
  set found [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set shape {}
    for {set index 0} {$index < [$wire count]} {incr index} {
      lappend shape [$wire getOpcode $index] [$wire getData $index]
    }
    dict set found [$net getName] $shape
  }
  return $found
}
set base_wires [wires $base]
set flight_wires [wires $flight]
set rerouted 0
set new_nets 0
dict for {name shape} $flight_wires {
  if {![dict exists $base_wires $name]} {
    incr new_nets
  } elseif {[dict get $base_wires $name] ne $shape} {
    incr rerouted
  }
}

# FIGURES
foreach line [concat $resized $moved] {
  emit $line
}
set placed [dict size $base_cells]
emit "RECORD base_placed_instances $placed"
emit "RECORD flight_placed_instances [dict size $flight_cells]"
emit "RECORD hold_buffers_added [llength [dict get $added hold]]"
emit "RECORD slew_setup_buffers_added [llength [dict get $added buffer]]"
emit "RECORD antenna_diodes_added [llength [dict get $added antenna]]"
emit "RECORD other_cells_added [llength [dict get $added other]]"
emit "RECORD cells_removed [llength $removed]"
emit "RECORD cells_resized [llength $resized]"
emit "RECORD instances_moved [llength $moved]"
emit [format "RECORD instances_moved_pct %.3f" [expr {100.0 * [llength $moved] / $placed}]]
emit "RECORD nets_rerouted $rerouted"
emit "RECORD nets_added $new_nets"
dict for {place count} $placement {
  if {$place ne "elsewhere"} {
    emit "RECORD hold_buffers_in_band $place $count"
  }
}
emit "RECORD hold_buffers_outside_bands [dict get $placement elsewhere]"
foreach name [lrange $removed 0 9] {
  emit "REMOVED $name"
}

write_record
