source [file join [file dirname [info script]] views_session.tcl]
require_files VIEWS_LEF VIEWS_FACTS
if {![info exists ::env(VIEWS_LIBERTY)] || [llength $::env(VIEWS_LIBERTY)] == 0} {
  error "VIEWS_LIBERTY names no timing model"
}

set faults {}
proc fault {message} {
  lappend ::faults $message
  puts "FAIL: $message"
}

# RECTANGLES
# Boxes are {x1 y1 x2 y2}. Boxes that only touch do not overlap.
proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc area {box} {
  lassign $box x1 y1 x2 y2
  return [expr {double($x2 - $x1) * ($y2 - $y1)}]
}

# The parts of a box that none of the rectangles covers
proc uncovered {box rectangles} {
  set pieces [list $box]
  foreach rectangle $rectangles {
    lassign $rectangle rx1 ry1 rx2 ry2
    set remaining {}
    foreach piece $pieces {
      if {![overlaps $piece $rectangle]} {
        lappend remaining $piece
        continue
      }
      lassign $piece x1 y1 x2 y2
      if {$x1 < $rx1} {
        lappend remaining [list $x1 $y1 $rx1 $y2]
      }
      if {$rx2 < $x2} {
        lappend remaining [list $rx2 $y1 $x2 $y2]
      }
      set middle_x1 [expr {max($x1, $rx1)}]
      set middle_x2 [expr {min($x2, $rx2)}]
      if {$y1 < $ry1} {
        lappend remaining [list $middle_x1 $y1 $middle_x2 $ry1]
      }
      if {$ry2 < $y2} {
        lappend remaining [list $middle_x1 $ry2 $middle_x2 $y2]
      }
    }
    set pieces $remaining
  }
  return $pieces
}

set facts [open $::env(VIEWS_FACTS)]
set layout [read $facts]
close $facts
lassign [dict get $layout die] die_width die_height
set ports [dict get $layout ports]

# ONE TIMING MODEL
if {[info exists ::env(VIEWS_ONE_MODEL)]} {
  set path $::env(VIEWS_ONE_MODEL)
  run_quietly "reading $path" [list read_liberty $path]
  set library [file rootname [file tail $path]]
  set cell [get_lib_cells -quiet $library/korhogo_acq]
  if {$cell eq ""} {
    fault "$path has no cell korhogo_acq in library $library"
    exit 1
  }
  set absent {}
  foreach port $ports {
    if {[get_lib_pins -quiet $library/korhogo_acq/$port] eq ""} {
      lappend absent $port
    }
  }
  if {[llength $absent]} {
    fault "$library lacks [llength $absent] ports, first [lrange $absent 0 4]"
  }
  set roles {}
  foreach arc_set [$cell timing_arc_sets] {
    dict incr roles [$arc_set role]
  }
  foreach role {setup hold "Reg Clk to Q"} {
    if {![dict exists $roles $role]} {
      fault "$library has no $role arc"
    }
  }
  puts "Liberty: $library, [llength $ports] ports, arcs [join [lmap {role count} $roles {list $role $count}] {, }]"
  exit [expr {[llength $faults] > 0}]
}

# ABSTRACT
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
run_quietly "reading $::env(VIEWS_LEF)" [list read_lef -library $::env(VIEWS_LEF)]
set master [[ord::get_db] findMaster korhogo_acq]
if {$master eq "NULL"} {
  fault "the LEF has no macro korhogo_acq"
} else {
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  if {[$master getType] ne "BLOCK"} {
    fault "korhogo_acq is of class [$master getType], not BLOCK"
  }
  if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
    fault "korhogo_acq is $width x $height um, the die $die_width x $die_height um"
  }
  set width_dbu [$master getWidth]
  set height_dbu [$master getHeight]

  # Signal pins on the outline, supply pins on TopMetal1, and nothing on
  # TopMetal2, which is the parent's.
  set signal_pins {}
  set supply_layers {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set type [$mterm getSigType]
    set layers {}
    set on_edge 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} {
          continue
        }
        lappend layers [$layer getName]
        if {[$box xMin] <= 0 || [$box yMin] <= 0 || [$box xMax] >= $width_dbu || [$box yMax] >= $height_dbu} {
          set on_edge 1
        }
      }
    }
    set layers [lsort -unique $layers]
    if {"TopMetal2" in $layers} {
      fault "pin $name has a shape on TopMetal2"
    }
    if {$type in {POWER GROUND}} {
      dict set supply_layers $name $layers
      continue
    }
    lappend signal_pins $name
    if {[llength $layers] == 0} {
      fault "pin $name has no shape"
    } elseif {!$on_edge} {
      fault "pin $name does not reach the outline"
    }
  }
  foreach supply {VDD VSS} {
    if {![dict exists $supply_layers $supply]} {
      fault "no supply pin $supply"
    } elseif {"TopMetal1" ni [dict get $supply_layers $supply]} {
      fault "supply pin $supply has no TopMetal1 shape"
    }
  }
  set missing {}
  foreach port $ports {
    if {$port ni $signal_pins} {
      lappend missing $port
    }
  }
  set extra {}
  foreach pin $signal_pins {
    if {$pin ni $ports} {
      lappend extra $pin
    }
  }
  if {[llength $missing]} {
    fault "[llength $missing] of the layout's ports have no LEF pin: [lrange $missing 0 9]"
  }
  if {[llength $extra]} {
    fault "[llength $extra] LEF pins are no port of the layout: [lrange $extra 0 9]"
  }

  set obstructions {}
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne "NULL"} {
      dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set blocked [lsort [dict keys $obstructions]]
  if {"TopMetal2" in $blocked} {
    fault "the LEF blocks TopMetal2"
  }
  puts [format "LEF: korhogo_acq %.2f x %.2f um, %d signal pins, supplies %s, obstructions on %s" \
    $width $height [llength $signal_pins] [dict keys $supply_layers] [join $blocked {, }]]

  # KEEP-OUT OPENING
  # The parent places the monitor in the keep-out, so no Metal1 to Metal3
  # obstruction may reach into it. Every layer that the layout obstructs
  # covers the outline around it, and over it the block's own shapes.
  set keepout [lmap value [dict get $layout keepout] {ord::microns_to_dbu $value}]
  lassign $keepout keep_x1 keep_y1 keep_x2 keep_y2
  set earlier_faults [llength $faults]
  set over_keepout {}
  dict for {layer boxes} $obstructions {
    set inside {}
    foreach box $boxes {
      if {[overlaps $box $keepout]} {
        lappend inside $box
      }
    }
    dict set over_keepout $layer $inside
    if {$layer in {Metal1 Metal2 Metal3} && [llength $inside]} {
      fault [format "the LEF obstructs %s over the keep-out, where the parent places the monitor (%d rectangles, first %s um)" \
        $layer [llength $inside] [lmap value [lindex $inside 0] {ord::dbu_to_microns $value}]]
    }
  }

  set surround [list [list 0 0 $keep_x1 $height_dbu] [list $keep_x2 0 $width_dbu $height_dbu] \
    [list $keep_x1 0 $keep_x2 $keep_y1] [list $keep_x1 $keep_y2 $keep_x2 $height_dbu]]
  set covered {}
  foreach layer [dict get $layout obstructed] {
    if {![dict exists $obstructions $layer]} {
      fault "the LEF does not obstruct $layer"
      continue
    }
    set gap 0.0
    foreach part $surround {
      foreach piece [uncovered $part [dict get $obstructions $layer]] {
        set gap [expr {$gap + [area $piece]}]
      }
    }
    if {$gap > 0} {
      fault [format "the LEF leaves %.2f um2 of %s open outside the keep-out" [expr {$gap / 1e6}] $layer]
    }
    if {![dict exists $layout keepout_shapes $layer]} {
      continue
    }
    set shapes [dict get $layout keepout_shapes $layer]
    set exposed {}
    foreach shape $shapes {
      lassign [lmap value $shape {ord::microns_to_dbu $value}] x1 y1 x2 y2
      set clipped [list [expr {max($x1, $keep_x1)}] [expr {max($y1, $keep_y1)}] [expr {min($x2, $keep_x2)}] [expr {min($y2, $keep_y2)}]]
      if {[llength [uncovered $clipped [dict get $over_keepout $layer]]]} {
        lappend exposed $shape
      }
    }
    if {[llength $exposed]} {
      fault "[llength $exposed] of the layout's [llength $shapes] $layer shapes over the keep-out are not obstructed in the LEF, first [lindex $exposed 0] um"
    }
    lappend covered "[llength $shapes] on $layer"
  }
  if {[llength $faults] == $earlier_faults} {
    puts [format "LEF keep-out: %s um, no obstruction on Metal1 to Metal3, the layout's shapes over it obstructed (%s)" \
      [dict get $layout keepout] [join $covered {, }]]
  }
}

# TIMING MODELS
# Each model is read in a session of its own. In one session OpenSTA takes a
# second library with the same cell for a corner of the first, and warns
# where the mode's arcs differ.
foreach path $::env(VIEWS_LIBERTY) {
  if {![file exists $path]} {
    fault "no timing model $path"
    continue
  }
  set ::env(VIEWS_ONE_MODEL) $path
  if {[catch {exec openroad -no_init -no_splash -threads 1 -exit [info script] >@ stdout 2>@ stderr}]} {
    fault "timing model $path failed its read-back"
  }
}

if {[llength $faults]} {
  puts "views read-back: FAIL, [llength $faults] faults"
  exit 1
}
puts "views read-back: PASS"
