# RESERVE BANDS
# The rows from one to two halos off each SRAM pin edge stay below 60%
# density through the base repair, for the hold buffers of the late change.
# The pin edge is the macro side nearest to its signal pins.
set reserve_density 60
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  set pin_x [expr {$sum_x / $count}]
  set pin_y [expr {$sum_y / $count}]
  set distances [dict create \
    south [expr {$pin_y - $y1}] north [expr {$y2 - $pin_y}] \
    west [expr {$pin_x - $x1}] east [expr {$x2 - $pin_x}]]
  set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]

  set near [ord::microns_to_dbu $halo]
  set far [ord::microns_to_dbu [expr {2 * $halo}]]
  switch $edge {
    south {set band [list $x1 [expr {$y1 - $far}] $x2 [expr {$y1 - $near}]]}
    north {set band [list $x1 [expr {$y2 + $near}] $x2 [expr {$y2 + $far}]]}
    west  {set band [list [expr {$x1 - $far}] $y1 [expr {$x1 - $near}] $y2]}
    east  {set band [list [expr {$x2 + $near}] $y1 [expr {$x2 + $far}] $y2]}
  }
  create_blockage -region [lmap value $band {ord::dbu_to_microns $value}] -max_density $reserve_density
  utl::report [format "Reserve band of %s on its %s edge: %s" [$inst getName] $edge \
    [lmap value $band {format %.2f [ord::dbu_to_microns $value]}]]
}
