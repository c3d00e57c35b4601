source [file join [file dirname [info script]] views_session.tcl]
require_files VIEWS_ODB
require_settings VIEWS_LEF VIEWS_NETLIST VIEWS_FACTS VIEWS_KEEPOUT
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# KEEP-OUT
# The floorplan leaves one hard placement blockage, the monitor's rectangle,
# and obstructs Metal1 to Metal3 over exactly that rectangle.
set keepouts {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $keepouts] != 1} {
  error "[llength $keepouts] hard placement blockages in the layout, expected the keep-out alone"
}
set keepout [lindex $keepouts 0]
lassign $keepout keep_x1 keep_y1 keep_x2 keep_y2
set open_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $keepout} {
    lappend open_layers [[$box getTechLayer] getName]
  }
}
set open_layers [lsort $open_layers]
if {$open_layers ne {Metal1 Metal2 Metal3}} {
  error "the layout obstructs [list $open_layers] over the keep-out, not Metal1 to Metal3"
}

# SHAPES OVER THE KEEP-OUT
# Each entry is layer, net, signal type, kind (wire, via or stripe) and box
# in database units. Beside them the nearest Metal1 to Metal3 shape outside
# the keep-out is kept, for the monitor's halo.
proc over_keepout {x1 y1 x2 y2} {
  lassign $::keepout keep_x1 keep_y1 keep_x2 keep_y2
  return [expr {$x1 < $keep_x2 && $x2 > $keep_x1 && $y1 < $keep_y2 && $y2 > $keep_y1}]
}

set nearest_metal [list inf {}]
proc note_lower_metal {layer net x1 y1 x2 y2} {
  if {[$layer getRoutingLevel] > 3} {
    return
  }
  lassign $::keepout keep_x1 keep_y1 keep_x2 keep_y2
  set gap [expr {hypot(max($keep_x1 - $x2, $x1 - $keep_x2, 0), max($keep_y1 - $y2, $y1 - $keep_y2, 0))}]
  if {$gap < [lindex $::nearest_metal 0]} {
    set ::nearest_metal [list $gap "$net on [$layer getName]"]
  }
}

set shapes {}
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set name [$net getName]
  set type [$net getSigType]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {![$shape isVia]} {
          note_lower_metal [$shape getTechLayer] $name {*}$box
          if {[over_keepout {*}$box]} {
            lappend shapes [list [[$shape getTechLayer] getName] $name $type wire $box]
          }
          continue
        }
        if {![over_keepout {*}$box]} {
          continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] via_x via_y
        foreach via_box [$via getBoxes] {
          set layer [$via_box getTechLayer]
          set box [list [expr {$via_x + [$via_box xMin]}] [expr {$via_y + [$via_box yMin]}] \
            [expr {$via_x + [$via_box xMax]}] [expr {$via_y + [$via_box yMax]}]]
          if {[$layer getType] eq "ROUTING" && [over_keepout {*}$box]} {
            lappend shapes [list [$layer getName] $name $type via $box]
          }
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      note_lower_metal [$sbox getTechLayer] $name {*}$box
      if {[over_keepout {*}$box]} {
        lappend shapes [list [[$sbox getTechLayer] getName] $name $type stripe $box]
      }
    }
  }
}
foreach entry $shapes {
  if {[[$tech findLayer [lindex $entry 0]] getRoutingLevel] <= 3} {
    error "[lindex $entry 1] has a [lindex $entry 0] shape over the keep-out"
  }
}

# CELLS BESIDE THE KEEP-OUT
# The nearest cell on each side, measured across the edge
set nearest_cell [dict create west inf east inf south inf north inf]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  set gaps {}
  if {$y1 < $keep_y2 && $y2 > $keep_y1} {
    lappend gaps west [expr {$keep_x1 - $x2}] east [expr {$x1 - $keep_x2}]
  }
  if {$x1 < $keep_x2 && $x2 > $keep_x1} {
    lappend gaps south [expr {$keep_y1 - $y2}] north [expr {$y1 - $keep_y2}]
  }
  foreach {side gap} $gaps {
    if {$gap >= 0 && $gap < [dict get $nearest_cell $side]} {
      dict set nearest_cell $side $gap
    }
  }
}

# ABSTRACT
# write_abstract_lef closes the keep-out in both of its modes. With
# -bloat_occupied_layers it covers the whole outline, and with -bloat_factor
# it writes the floorplan's own Metal1 to Metal3 obstruction over it (and, on
# the release-3 layout, 825,536 rectangles). The OBS section of the first is
# therefore written again: each layer covers the outline less the keep-out,
# and over the keep-out only the block's own shapes, cut at its edges.
set full_lef $::env(VIEWS_LEF).full
write_abstract_lef -bloat_occupied_layers $full_lef
set input [open $full_lef]
set text [read $input]
close $input
file delete $full_lef

set die_x [$die xMin]
set die_y [$die yMin]
set outline [list 0 0 [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
set start [string first "\n  OBS\n" $text]
set end [string first "\n  END\nEND korhogo_acq\n" $text]
if {$start < 0 || $end < $start} {
  error "write_abstract_lef wrote no OBS section at the end of korhogo_acq"
}
set obstructed {}
foreach line [split [string range $text [expr {$start + 7}] $end] "\n"] {
  if {[regexp {^    LAYER (\S+) ;$} $line -> layer]} {
    lappend obstructed $layer
  } elseif {[regexp {^     RECT  (\S+) (\S+) (\S+) (\S+) ;$} $line -> x1 y1 x2 y2]} {
    foreach value [list $x1 $y1 $x2 $y2] bound $outline {
      if {abs($value - $bound) > 0.0005} {
        error "write_abstract_lef obstructed less than the outline: '$line'"
      }
    }
  } elseif {$line ne ""} {
    error "unexpected line in the OBS section of write_abstract_lef: '$line'"
  }
}
if {[llength $obstructed] == 0} {
  error "write_abstract_lef obstructed no layer"
}

proc lef_rect {x1 y1 x2 y2} {
  set values [lmap value [list $x1 $y1 $x2 $y2] {regsub {\.?0+$} [format %.3f [ord::dbu_to_microns $value]] {}}]
  return "     RECT  [join $values { }] ;"
}

set width [$die dx]
set height [$die dy]
set open_x1 [expr {$keep_x1 - $die_x}]
set open_y1 [expr {$keep_y1 - $die_y}]
set open_x2 [expr {$keep_x2 - $die_x}]
set open_y2 [expr {$keep_y2 - $die_y}]
set section [list "  OBS"]
foreach layer $obstructed {
  lappend section "    LAYER $layer ;"
  lappend section [lef_rect 0 0 $open_x1 $height]
  lappend section [lef_rect $open_x2 0 $width $height]
  lappend section [lef_rect $open_x1 0 $open_x2 $open_y1]
  lappend section [lef_rect $open_x1 $open_y2 $open_x2 $height]
  foreach entry $shapes {
    lassign $entry shape_layer net type kind box
    if {$shape_layer ne $layer} {
      continue
    }
    lassign $box x1 y1 x2 y2
    lappend section [lef_rect [expr {max($x1, $keep_x1) - $die_x}] [expr {max($y1, $keep_y1) - $die_y}] \
      [expr {min($x2, $keep_x2) - $die_x}] [expr {min($y2, $keep_y2) - $die_y}]]
  }
}
set output [open $::env(VIEWS_LEF) w]
puts -nonewline $output "[string range $text 0 $start][join $section "\n"][string range $text $end end]"
close $output

# NETLIST
# Fill cells have no signal pin and are left out. The antenna diodes stay,
# because the extracted nets end on their pins, and a netlist without them
# loses those nets' parasitics when the SPEF is read.
set fill {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal || [$master getType] eq "CORE_SPACER"} {
      lappend fill [$master getName]
    }
  }
}
write_verilog -remove_cells $fill $::env(VIEWS_NETLIST)

# LAYOUT FACTS FOR THE READ-BACK
# Keep-out and shapes in um from the die's lower left corner
proc relative_um {box} {
  lassign $box x1 y1 x2 y2
  return [list [ord::dbu_to_microns [expr {$x1 - $::die_x}]] [ord::dbu_to_microns [expr {$y1 - $::die_y}]] \
    [ord::dbu_to_microns [expr {$x2 - $::die_x}]] [ord::dbu_to_microns [expr {$y2 - $::die_y}]]]
}

set ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
set keepout_shapes {}
foreach entry $shapes {
  dict lappend keepout_shapes [lindex $entry 0] [relative_um [lindex $entry 4]]
}
set output [open $::env(VIEWS_FACTS) w]
puts $output [list die [list [ord::dbu_to_microns $width] [ord::dbu_to_microns $height]]]
puts $output [list ports $ports]
puts $output [list obstructed $obstructed]
puts $output [list keepout [relative_um $keepout]]
puts $output [list keepout_shapes $keepout_shapes]
close $output

set kept 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fill} {
    incr kept
  }
}
puts "views: [llength $ports] ports, $kept of [llength [$block getInsts]] instances in the netlist, masters left out: [join $fill {, }]"

# TRACKS OVER THE KEEP-OUT
# For each layer and signal type: nets, wires in the layer's direction and
# the tracks that they take, against the layer's tracks over the keep-out.
# Jogs are wires across the layer's direction.
set kinds {}
foreach entry $shapes {
  dict set kinds [lindex $entry 0] [lindex $entry 2] 1
}
set output [open $::env(VIEWS_KEEPOUT) w]
puts $output [format "Keep-out %s um (%.2f x %.2f um), open on Metal1 to Metal3 in the abstract" [relative_um $keepout] \
  [ord::dbu_to_microns [expr {$keep_x2 - $keep_x1}]] [ord::dbu_to_microns [expr {$keep_y2 - $keep_y1}]]]
puts $output [format "%-10s %-10s %-8s %6s %6s %6s %6s %6s %6s" layer direction type nets wires jogs vias tracks "of"]
foreach layer [lsort [dict keys $kinds]] {
  set types [dict get $kinds $layer]
  set tech_layer [$tech findLayer $layer]
  set vertical [expr {[$tech_layer getDirection] eq "VERTICAL"}]
  set grid [$block findTrackGrid $tech_layer]
  set available 0
  foreach track [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}] {
    if {$track > ($vertical ? $keep_x1 : $keep_y1) && $track < ($vertical ? $keep_x2 : $keep_y2)} {
      incr available
    }
  }
  foreach type [lsort [dict keys $types]] {
    set nets {}
    set tracks {}
    set count [dict create wire 0 jog 0 via 0]
    foreach entry $shapes {
      lassign $entry shape_layer net shape_type kind box
      if {$shape_layer ne $layer || $shape_type ne $type} {
        continue
      }
      dict set nets $net 1
      lassign $box x1 y1 x2 y2
      set along [expr {$vertical ? $y2 - $y1 > $x2 - $x1 : $x2 - $x1 > $y2 - $y1}]
      if {$kind eq "via"} {
        dict incr count via
      } elseif {$along} {
        dict incr count wire
        dict set tracks [expr {$vertical ? ($x1 + $x2) / 2 : ($y1 + $y2) / 2}] 1
      } else {
        dict incr count jog
      }
    }
    puts $output [format "%-10s %-10s %-8s %6d %6d %6d %6d %6d %6d" $layer [string tolower [$tech_layer getDirection]] \
      [string tolower $type] [dict size $nets] [dict get $count wire] [dict get $count jog] [dict get $count via] \
      [dict size $tracks] $available]
  }
}
set clock_nets {}
foreach entry $shapes {
  if {[lindex $entry 2] eq "CLOCK"} {
    lappend clock_nets [lindex $entry 1]
  }
}
puts $output "Clock nets over the keep-out: [join [lsort -unique $clock_nets] {, }]"
set microns [$block getDbUnitsPerMicron]
set cell_gaps {}
foreach side {west east south north} {
  set gap [dict get $nearest_cell $side]
  lappend cell_gaps [expr {$gap == Inf ? "$side none" : [format "%s %.2f um" $side [expr {$gap / $microns}]]}]
}
puts $output "Nearest cell across each edge: [join $cell_gaps {, }]"
puts $output [format "Nearest Metal1 to Metal3 shape: %.2f um (%s)" [expr {[lindex $nearest_metal 0] / $microns}] [lindex $nearest_metal 1]]
set stripes {}
foreach entry $shapes {
  lassign $entry layer net type kind box
  if {$kind eq "stripe"} {
    lassign $box x1 y1 x2 y2
    set clipped [list [expr {max($x1, $keep_x1)}] [expr {max($y1, $keep_y1)}] [expr {min($x2, $keep_x2)}] [expr {min($y2, $keep_y2)}]]
    lappend stripes [list $layer $net {*}[relative_um $clipped]]
  }
}
foreach stripe [lsort -real -index 2 [lsort -real -index 3 $stripes]] {
  lassign $stripe layer net x1 y1 x2 y2
  puts $output "$layer $net stripe $x1 $y1 $x2 $y2 um"
}
close $output
puts [exec cat $::env(VIEWS_KEEPOUT)]
