# MACRO PLACEMENT
# Every SRAM is found by its master and grouped by the unit that owns it.
# Lane strips run west to east with the data (the 64-word delay first).
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x1 [ord::dbu_to_microns [$core xMin]]
set core_y1 [ord::dbu_to_microns [$core yMin]]
set core_x2 [ord::dbu_to_microns [$core xMax]]
set core_y2 [ord::dbu_to_microns [$core yMax]]
set die_height [ord::dbu_to_microns [[$block getDieArea] dy]]
set halo $::env(MACRO_HALO)
set site_width 0.48
set row_height 3.78

proc snap {value step origin direction} {
  set steps [expr {($value - $origin) / $step}]
  set steps [expr {$direction eq "floor" ? floor($steps) : ceil($steps)}]
  return [expr {$origin + $steps * $step}]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc macros_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "no macro matches $pattern"
  }
  return $found
}

proc by_delay {insts} {
  set keyed {}
  foreach inst $insts {
    if {![regexp {u_delay_(\d+)/} [$inst getName] -> words]} {
      error "[$inst getName] is no lane delay"
    }
    lappend keyed [list $words $inst]
  }
  return [lmap pair [lsort -integer -decreasing -index 0 $keyed] {lindex $pair 1}]
}

proc place {inst x y orientation} {
  # place_macro checks the core bounds in the old orientation, so turn first.
  $inst setOrient $orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  utl::report [format "Macro %-32s %-5s at %9.2f %9.2f" [$inst getName] $orientation $x $y]
}

# The keep-out is the hard blockage that the floorplan step made.
set keepout {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    set box [$blockage getBBox]
    set keepout [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
  }
}
if {![llength $keepout]} {
  error "keep-out blockage not found"
}
lassign $keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2

# Lane 0 along the north core edge, flush with the east edge, pins south
set x $core_x2
foreach inst [lreverse [by_delay [macros_of u_lane_0/*]]] {
  lassign [macro_size $inst] width height
  set x [snap [expr {$x - $width}] $site_width $core_x1 floor]
  place $inst $x [snap [expr {$core_y2 - $height}] $row_height $core_y1 floor] R0
  set x [expr {$x - 2 * $halo}]
}

# Lane 1 along the south core edge from the west, pins north
set x $core_x1
foreach inst [by_delay [macros_of u_lane_1/*]] {
  lassign [macro_size $inst] width height
  place $inst $x $core_y1 MX
  set x [snap [expr {$x + $width + 2 * $halo}] $site_width $core_x1 ceil]
}

# Capture buffers west of the keep-out, facing a shared channel at mid-height
# that holds two halos, two reserve bands and the capture logic.
set channel 110.0
lassign [lsort [lmap inst [macros_of u_capture/*] {$inst getName}]] lower_name upper_name
set lower [$block findInst $lower_name]
set upper [$block findInst $upper_name]
lassign [macro_size $lower] width height
set middle [expr {$die_height / 2.0}]
place $lower $core_x1 [snap [expr {$middle - $channel / 2.0 - $height}] $row_height $core_y1 floor] MX
place $upper $core_x1 [snap [expr {$middle + $channel / 2.0}] $row_height $core_y1 ceil] R0
if {$core_x1 + $width + $halo > $keepout_x1} {
  error "capture buffers reach the keep-out at x $keepout_x1"
}

# Accumulator
set accumulator [macros_of u_power/*]
lassign [macro_size $accumulator] width height
if {$::env(ACCUMULATOR_PLACEMENT) eq "east"} {
  # Turned onto the east core edge from the south-east corner, pins west
  place $accumulator [snap [expr {$core_x2 - $height}] $site_width $core_x1 floor] $core_y1 R270
} elseif {$::env(ACCUMULATOR_PLACEMENT) eq "south"} {
  # Fallback: under the keep-out, pins south onto lane 1's second strip
  set x [snap [expr {($keepout_x1 + $keepout_x2 - $width) / 2.0}] $site_width $core_x1 floor]
  place $accumulator $x [snap [expr {$keepout_y1 - $halo - $height}] $row_height $core_y1 floor] R0
} else {
  error "ACCUMULATOR_PLACEMENT is $::env(ACCUMULATOR_PLACEMENT), not east or south"
}

source $::env(FLOW_DIR)/reserve.tcl

# CAPTURE CHANNEL
# The channel ends at the capture buffers' east edge, so a net from a cell in
# it to a cell south of the lower buffer or north of the upper one goes round
# the buffer's east end. Global placement, which draws nets straight across
# the buffers, filled the channel's middle rows with lane 1's W32 multiplier,
# whose pipeline runs from south of the capture buffers to north of them:
# 1,417 of its cells (trial clock-fix-1), and setup at global route -0.925 ns
# at slow. Those rows stay at 10% density in global placement, and are
# lifted with the reserve bands for each detailed placement, so the capture
# logic keeps the bands along the buffers' pin edges. With them, 108 of its
# cells were left in the channel and setup at global route was -0.339 ns
# (trial channel).
set channel_x2 [ord::dbu_to_microns [[$lower getBBox] xMax]]
set channel_y1 [expr {[ord::dbu_to_microns [[$lower getBBox] yMax]] + 2 * $halo}]
set channel_y2 [expr {[ord::dbu_to_microns [[$upper getBBox] yMin]] - 2 * $halo}]
if {$channel_y2 > $channel_y1} {
  create_blockage -region [list $core_x1 $channel_y1 $channel_x2 $channel_y2] -max_density 10
  utl::report [format "Capture channel rows at 10%% density: %.2f %.2f %.2f %.2f" $core_x1 $channel_y1 $channel_x2 $channel_y2]
}
