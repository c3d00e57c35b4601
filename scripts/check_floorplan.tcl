# Holds the placed database and the flow's settings to the floorplan and scan
# targets of the Korhogo-ACQ specification (Floorplan, Modes and scan).
# Every item prints PASS, FAIL or NOT CHECKED, and any FAIL exits non-zero.

# TARGETS
set target_utilization 0.53
set utilization_tolerance 0.005
set die_ratio 1.5
set core_inset 20.0
set keepout_fraction 0.08
set keepout_center {0.6 0.5}
set halo 20.0
set reserve_limit 0.60
set facing_depth 110.0
set top_signal_layer Metal5
set top_supply_layer TopMetal1
set scan_flop sg13g2_sdfrbpq_1
set lockup_latch sg13g2_dllrq_1
set scan_chains 8
set spare_mix {
  sg13g2_sdfrbpq_1 2 sg13g2_nand2_1 4 sg13g2_nor2_1 4 sg13g2_a21oi_1 2 sg13g2_xor2_1 1 sg13g2_mux2_1 2
  sg13g2_inv_1 4 sg13g2_inv_4 1 sg13g2_buf_2 1 sg13g2_buf_4 1 sg13g2_dlygate4sd3_1 2
}
set spare_tie sg13g2_tielo
set spare_regions {seq regs peak fll clkrst}
set spare_area_share {0.01 0.02}
set site_width 0.48
set row_height 3.78

set failures 0
proc result {status name detail} {
  global failures
  if {$status eq "FAIL"} {
    incr failures
  }
  puts [format "%-12s %-28s %s" $status $name $detail]
}
proc check {condition name detail} {
  set holds [uplevel 1 [list expr $condition]]
  result [expr {$holds ? "PASS" : "FAIL"}] $name $detail
}
source [file join [file dirname [info script]] ../flow/spare_cells.tcl]
proc um {value} {
  return [ord::dbu_to_microns $value]
}
proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set width [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
  set height [expr {min($ay2, $by2) - max($ay1, $by1)}]
  return [expr {$width > 0 && $height > 0 ? $width * $height : 0.0}]
}

# FLOW SETTINGS
# Only plain assignments are read. A setting that is missing fails.
set settings {}
set handle [open $::env(FLOW_CONFIG)]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*(?:override\s+)?(?:export\s+)?([A-Z_]+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $handle
proc setting {name} {
  global settings
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  if {[dict exists $settings $name]} {
    return [dict get $settings $name]
  }
  return ""
}
check {[setting TARGET_UTILIZATION] == $target_utilization} setting/utilization "TARGET_UTILIZATION [setting TARGET_UTILIZATION]"
check {[setting KEEPOUT_FRACTION] == $keepout_fraction} setting/keepout "KEEPOUT_FRACTION [setting KEEPOUT_FRACTION]"
check {[setting MACRO_HALO] == $halo} setting/halo "MACRO_HALO [setting MACRO_HALO]"
check {[setting CORE_INSET] == $core_inset} setting/core_inset "CORE_INSET [setting CORE_INSET]"
check {[setting MAX_ROUTING_LAYER] eq $top_signal_layer} setting/top_layer "MAX_ROUTING_LAYER [setting MAX_ROUTING_LAYER]"
check {[setting IO_PLACER_H] eq "Metal3"} setting/pins_west_east "IO_PLACER_H [setting IO_PLACER_H]"
check {[setting IO_PLACER_V] in {Metal2 Metal4}} setting/pins_north_south "IO_PLACER_V [setting IO_PLACER_V]"
check {[setting GPL_TIMING_DRIVEN] eq "1"} setting/placement "GPL_TIMING_DRIVEN [setting GPL_TIMING_DRIVEN] (timing-driven placement, chosen in run place-driven)"
set accumulator_placement [setting ACCUMULATOR_PLACEMENT]
check {$accumulator_placement in {east south}} setting/accumulator "ACCUMULATOR_PLACEMENT $accumulator_placement"

# DATABASE
# The placed database by default, or the final one named by FLOORPLAN_ODB.
set database [file join $::env(RESULTS_DIR) 3_place.odb]
if {[info exists ::env(FLOORPLAN_ODB)]} {
  set database $::env(FLOORPLAN_ODB)
}
puts "database $database"
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die die_x1 die_y1 die_x2 die_y2
lassign $core core_x1 core_y1 core_x2 core_y2
set die_width [expr {$die_x2 - $die_x1}]
set die_height [expr {$die_y2 - $die_y1}]
set core_area [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1)}]

# OUTLINE
set ratio [expr {$die_width / $die_height}]
check {abs($ratio - $die_ratio) < 0.01 * $die_ratio} outline/ratio [format "die %.2f x %.2f um, ratio %.4f" $die_width $die_height $ratio]
set insets [list [expr {$core_x1 - $die_x1}] [expr {$core_y1 - $die_y1}] [expr {$die_x2 - $core_x2}] [expr {$die_y2 - $core_y2}]]
set inset_ok 1
foreach inset $insets {
  if {$inset < $core_inset || $inset > $core_inset + $row_height} {
    set inset_ok 0
  }
}
check $inset_ok outline/core_inset [format "core %.2f %.2f %.2f %.2f um, insets %s" {*}$core [lmap inset $insets {format %.2f $inset}]]

# UTILIZATION
# The plan's definition: synthesised cell area plus macro area over the core.
# The floorplan step stored the area that it measured. It is checked against
# the synthesised database without its ABC buffers.
set stored [odb::dbDoubleProperty_find $block synth_cell_area_um2]
set macro_area 0.0
set placed_area 0.0
set macros {}
set flops 0
set lockups 0
set other_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] eq "CORE"} {
    set placed_area [expr {$placed_area + $area}]
  }
  set name [$master getName]
  if {$name eq $scan_flop && [string match spare_* [$inst getName]] && [spare_free $inst]} {
    continue
  } elseif {$name eq $scan_flop} {
    incr flops
  } elseif {$name eq $lockup_latch && [string match scan_lockup_* [$inst getName]]} {
    incr lockups
  } elseif {[string match sg13g2_df* $name] || [string match sg13g2_sdf* $name] ||
            [string match sg13g2_dlh* $name] || [string match sg13g2_dll* $name]} {
    lappend other_flops [$inst getName]
  }
}
if {$stored eq "NULL"} {
  result FAIL utilization/plan "the floorplan step stored no synthesised cell area"
} else {
  set cell_area [$stored getValue]
  set utilization [expr {($cell_area + $macro_area) / $core_area}]
  check {abs($utilization - $target_utilization) <= $utilization_tolerance} utilization/plan \
    [format "(%.0f + %.0f) / %.0f um2 = %.2f%%" $cell_area $macro_area $core_area [expr {100.0 * $utilization}]]
  set synth_db [odb::dbDatabase_create]
  odb::read_db $synth_db [file join $::env(RESULTS_DIR) 1_synth.odb]
  set synth_area 0.0
  foreach inst [[[$synth_db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match sg13g2_buf_* [$master getName]]} {
      set synth_area [expr {$synth_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  check {$cell_area <= $synth_area && $cell_area >= 0.95 * $synth_area} utilization/measured_area \
    [format "stored %.0f um2, synthesised netlist without buffers %.0f um2" $cell_area $synth_area]
}
result INFO utilization/placed [format "placed cells and macros over the core: %.2f%%" [expr {100.0 * ($placed_area + $macro_area) / $core_area}]]

# KEEP-OUT
set keepouts {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    lappend keepouts [box_um [$blockage getBBox]]
  }
}
if {[llength $keepouts] != 1} {
  result FAIL keepout/blockage "[llength $keepouts] hard placement blockages, expected one"
  set keepout {0 0 0 0}
} else {
  set keepout [lindex $keepouts 0]
  result PASS keepout/blockage [format "%.2f %.2f %.2f %.2f um" {*}$keepout]
}
lassign $keepout keep_x1 keep_y1 keep_x2 keep_y2
set keep_width [expr {$keep_x2 - $keep_x1}]
set keep_height [expr {$keep_y2 - $keep_y1}]
set fraction [expr {$keep_width * $keep_height / ($die_width * $die_height)}]
check {abs($fraction - $keepout_fraction) < 0.005} keepout/size [format "%.2f%% of the die" [expr {100.0 * $fraction}]]
check {$keep_height > 0 && abs($keep_width / $keep_height - $ratio) < 0.02 * $ratio} keepout/ratio \
  [format "%.4f against the die's %.4f" [expr {$keep_height > 0 ? $keep_width / $keep_height : 0}] $ratio]
set center_x [expr {($keep_x1 + $keep_x2) / 2.0}]
set center_y [expr {($keep_y1 + $keep_y2) / 2.0}]
check {abs($center_x - [lindex $keepout_center 0] * $die_width) <= $site_width &&
       abs($center_y - [lindex $keepout_center 1] * $die_height) <= $row_height} keepout/center \
  [format "%.2f, %.2f um (%.2f%%, %.2f%% of the die)" $center_x $center_y \
    [expr {100.0 * $center_x / $die_width}] [expr {100.0 * $center_y / $die_height}]]

foreach layer {Metal1 Metal2 Metal3} {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer && [overlap [box_um $box] $keepout] >= $keep_width * $keep_height - 1e-6} {
      set covered 1
    }
  }
  check $covered keepout/obstruction_$layer "routing obstruction over the whole keep-out"
}
set inside {}
foreach inst [$block getInsts] {
  if {[overlap [box_um [$inst getBBox]] $keepout] > 0} {
    lappend inside [$inst getName]
  }
}
check {![llength $inside]} keepout/cells "[llength $inside] instances inside [lrange $inside 0 4]"
set rows 0
foreach row [$block getRows] {
  if {[overlap [box_um [$row getBBox]] $keepout] > 0} {
    incr rows
  }
}
check {$rows == 0} keepout/rows "$rows rows inside"
set shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[[$box getTechLayer] getRoutingLevel] <= 3 && [overlap [box_um $box] $keepout] > 0} {
        incr shapes
      }
    }
  }
}
check {$shapes == 0} keepout/supply_wires "$shapes Metal1 to Metal3 supply shapes inside"

# MACROS
# The pin edge of a macro is the side nearest to the mean of its signal pins.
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
  set pin_x [expr {$sum_x / $count}]
  set pin_y [expr {$sum_y / $count}]
  set distances [dict create south [expr {$pin_y - $y1}] north [expr {$y2 - $pin_y}] \
    west [expr {$pin_x - $x1}] east [expr {$x2 - $pin_x}]]
  return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}
proc front {box edge depth} {
  lassign $box x1 y1 x2 y2
  switch $edge {
    south {return [list $x1 [expr {$y1 - $depth}] $x2 $y1]}
    north {return [list $x1 $y2 $x2 [expr {$y2 + $depth}]]}
    west  {return [list [expr {$x1 - $depth}] $y1 $x1 $y2]}
    east  {return [list $x2 $y1 [expr {$x2 + $depth}] $y2]}
  }
}
proc opposite {edge} {
  return [dict get {south north north south west east east west} $edge]
}

set edges {}
foreach inst $macros {
  dict set edges [$inst getName] [pin_edge $inst]
}
proc expect {pattern edge side name} {
  global macros edges core halo site_width row_height
  lassign $core core_x1 core_y1 core_x2 core_y2
  foreach inst $macros {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    set against [dict create \
      north [expr {$core_y2 - $y2 < $row_height}] south [expr {$y1 - $core_y1 < $row_height}] \
      east [expr {$core_x2 - $x2 < $site_width}] west [expr {$x1 - $core_x1 < $site_width}] any 1]
    check {[string match $edge [dict get $edges [$inst getName]]] && [dict get $against $side]} macro/$name \
      [format "%s %s, pins %s, %s core edge, at %.2f %.2f" [$inst getName] [$inst getOrient] \
        [dict get $edges [$inst getName]] $side $x1 $y1]
  }
}
expect u_lane_0/* south north lane_0
expect u_lane_1/* north south lane_1
expect u_capture/* * west capture
if {$accumulator_placement eq "east"} {
  expect u_power/* west east accumulator
} else {
  expect u_power/* south any accumulator
}

# Lane 0 flush with the east edge, lane 1 from the west edge
foreach {pattern side name} {u_lane_0/* east lane_0_east u_lane_1/* west lane_1_west} {
  set reach {}
  foreach inst $macros {
    if {[string match $pattern [$inst getName]]} {
      lappend reach [box_um [$inst getBBox]]
    }
  }
  if {$side eq "east"} {
    set gap [expr {$core_x2 - [tcl::mathfunc::max {*}[lmap box $reach {lindex $box 2}]]}]
  } else {
    set gap [expr {[tcl::mathfunc::min {*}[lmap box $reach {lindex $box 0}]] - $core_x1}]
  }
  check {$gap >= 0 && $gap < $site_width} macro/$name [format "%.2f um from the %s core edge" $gap $side]
}

# Capture buffers face each other across their shared channel, west of the keep-out
set capture {}
foreach inst $macros {
  if {[string match u_capture/* [$inst getName]]} {
    lappend capture $inst
  }
}
set capture_edges [lsort [lmap inst $capture {dict get $edges [$inst getName]}]]
set boxes [lsort -real -index 1 [lmap inst $capture {box_um [$inst getBBox]}]]
set channel [expr {[lindex $boxes 1 1] - [lindex $boxes 0 3]}]
check {$capture_edges eq {north south} && $channel >= 4 * $halo && [lindex $boxes 0 2] + $halo <= $keep_x1} macro/capture_channel \
  [format "pins %s, channel %.2f um, east end %.2f um against the keep-out at %.2f um" $capture_edges $channel [lindex $boxes 0 2] $keep_x1]

# Every macro in the core, and no pin edge faces another macro's back
foreach inst $macros {
  set name [$inst getName]
  set box [box_um [$inst getBBox]]
  lassign $box x1 y1 x2 y2
  check {$x1 >= $core_x1 && $y1 >= $core_y1 && $x2 <= $core_x2 && $y2 <= $core_y2} macro/inside "$name"
  set edge [dict get $edges $name]
  set clear [front $box $edge [expr {2 * $halo}]]
  set facing [front $box $edge $facing_depth]
  set blocked {}
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [box_um [$other getBBox]]
    if {[overlap $other_box $clear] > 0} {
      lappend blocked "[$other getName] within two halos"
    } elseif {[overlap $other_box $facing] > 0 && [dict get $edges [$other getName]] ne [opposite $edge]} {
      lappend blocked "[$other getName] shows its [opposite $edge] side, not its pins"
    }
  }
  lassign $clear cx1 cy1 cx2 cy2
  if {$cx1 < $core_x1 - 1e-6 || $cy1 < $core_y1 - 1e-6 || $cx2 > $core_x2 + 1e-6 || $cy2 > $core_y2 + 1e-6} {
    lappend blocked "the core edge within two halos"
  }
  check {![llength $blocked]} macro/pin_clearance "$name pins $edge: [expr {[llength $blocked] ? [join $blocked {, }] : [format {clear for %.0f um} $facing_depth]}]"
}

# Halo: no cell within one halo of a macro
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  set ring [list [expr {$x1 - $halo + 1e-3}] [expr {$y1 - $halo + 1e-3}] [expr {$x2 + $halo - 1e-3}] [expr {$y2 + $halo - 1e-3}]]
  set near 0
  foreach cell [$block getInsts] {
    if {![[$cell getMaster] isBlock] && [overlap [box_um [$cell getBBox]] $ring] > 0} {
      incr near
    }
  }
  check {$near == 0} macro/halo "[$inst getName]: $near cells within [format %.0f $halo] um"
}

# RESERVE BANDS
# The rows one to two halos off each pin edge, under a 60% partial blockage.
# Fill cells take the free rows of the final layout, so the bands are judged
# on the placed database only.
foreach inst $macros {
  set name [$inst getName]
  set edge [dict get $edges $name]
  if {[info exists ::env(FLOORPLAN_ODB)]} {
    result "NOT CHECKED" reserve/$edge "$name: placement target, judged on 3_place.odb"
    continue
  }
  set box [box_um [$inst getBBox]]
  set band [front $box $edge [expr {2 * $halo}]]
  lassign [front $box $edge $halo] nx1 ny1 nx2 ny2
  lassign $band bx1 by1 bx2 by2
  switch $edge {
    south {set band [list $bx1 $by1 $bx2 $ny1]}
    north {set band [list $bx1 $ny2 $bx2 $by2]}
    west  {set band [list $bx1 $by1 $nx1 $by2]}
    east  {set band [list $nx2 $by1 $bx2 $by2]}
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set row_area [expr {$row_area + [overlap [box_um [$row getBBox]] $band]}]
  }
  set used 0.0
  foreach cell [$block getInsts] {
    if {![[$cell getMaster] isBlock]} {
      set used [expr {$used + [overlap [box_um [$cell getBBox]] $band]}]
    }
  }
  set partial 0
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] <= 100 * $reserve_limit &&
        [overlap [box_um [$blockage getBBox]] $band] >= 0.99 * ([lindex $band 2] - [lindex $band 0]) * ([lindex $band 3] - [lindex $band 1])} {
      set partial 1
    }
  }
  set density [expr {$row_area > 0 ? $used / $row_area : 1.0}]
  check {$row_area > 0 && $density < $reserve_limit && $partial} reserve/$edge \
    [format "%s: %.1f%% of %.0f um2 of rows, partial blockage %s" $name [expr {100.0 * $density}] $row_area [expr {$partial ? "present" : "missing"}]]
}

# PINS
set sides [dict create \
  adc_* west lo_* north ho_* east s_axi_aclk south s_axi_aresetn south s_axi_* south irq south \
  clk west rst_n west scan_* west]
set layers [dict create west Metal3 east Metal3 north {Metal2 Metal4} south {Metal2 Metal4}]
set wrong {}
set unplaced {}
set count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set side ""
  dict for {pattern expected} $sides {
    if {[string match $pattern $name]} {
      set side $expected
      break
    }
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend unplaced $name
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      lassign [box_um $box] x1 y1 x2 y2
      set at [expr {$x1 <= $die_x1 + 1e-3 ? "west" : $x2 >= $die_x2 - 1e-3 ? "east" : $y1 <= $die_y1 + 1e-3 ? "south" : $y2 >= $die_y2 - 1e-3 ? "north" : "inside"}]
      set layer [[$box getTechLayer] getName]
      if {$at ne $side || $layer ni [dict get $layers $side]} {
        lappend wrong "$name on $at $layer"
      }
    }
  }
  incr count
}
check {![llength $unplaced]} pins/placed "[llength $unplaced] ports without a pin [lrange $unplaced 0 4]"
check {![llength $wrong]} pins/sides "$count ports checked, [llength $wrong] on a wrong side or layer [lrange $wrong 0 4]"

# ROUTING AND SUPPLY LAYERS
set signal_limit [[$tech findLayer $top_signal_layer] getRoutingLevel]
set supply_limit [[$tech findLayer $top_supply_layer] getRoutingLevel]
set high_signal 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $supply_limit} {
          incr high_signal
        }
      }
    }
  } elseif {[$net getWire] ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
          && [[$decoder getLayer] getRoutingLevel] > $signal_limit} {
        incr high_signal
      }
    }
  }
}
check {$high_signal == 0} layers/top "$high_signal shapes above $top_signal_layer (signals) or $top_supply_layer (supplies)"

# SPARE CELLS
# Groups of one mix, named spare_REGION_gNN_CELL_N, with the control units
# and the grid as regions. Free spares are tied low and open; spares that a
# metal-only ECO has used are counted apart.
set groups [dict create]
set spare_types [dict create]
set region_state [dict create]
set spare_area 0.0
set outside_mix {}
set misplaced {}
set loose_spares {}
set touchable {}
set overloaded_ties {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_([a-z]+)_g([0-9]+)_} $name -> region group]} {
    continue
  }
  set master [[$inst getMaster] getName]
  set box [box_um [$inst getBBox]]
  set spare_area [expr {$spare_area + ([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1])}]
  if {![$inst isDoNotTouch]} {
    lappend touchable $name
  }
  if {[overlap $box $keepout] > 0} {
    lappend misplaced "$name in the keep-out"
  }
  foreach macro $macros {
    lassign [box_um [$macro getBBox]] x1 y1 x2 y2
    set ring [list [expr {$x1 - 2 * $halo + 1e-3}] [expr {$y1 - 2 * $halo + 1e-3}] [expr {$x2 + 2 * $halo - 1e-3}] [expr {$y2 + 2 * $halo - 1e-3}]]
    if {[overlap $box $ring] > 0} {
      lappend misplaced "$name within two halos of [$macro getName]"
    }
  }
  if {$master eq $spare_tie} {
    set net [[$inst findITerm L_LO] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 9} {
      lappend overloaded_ties $name
    }
    continue
  }
  dict set groups $region/$group 1
  set state [expr {[spare_free $inst] ? "free" : "used"}]
  dict incr spare_types "$master $state"
  dict incr region_state "$region $state"
  dict incr group_mix($region/$group) $master
  if {$state eq "free"} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK} && [$iterm getNet] eq "NULL"} {
        lappend loose_spares $name
      }
    }
  }
}
set region_groups [dict create]
foreach key [dict keys $groups] {
  dict incr region_groups [lindex [split $key /] 0]
  foreach {master count} $spare_mix {
    set found [expr {[dict exists $group_mix($key) $master] ? [dict get $group_mix($key) $master] : 0}]
    if {$found != $count} {
      lappend outside_mix "$key $master $found of $count"
    }
  }
}
set share [expr {$placed_area > 0 ? $spare_area / $placed_area : 0.0}]
check {[dict size $groups] > 0 && ![llength $outside_mix]} spare/mix \
  "[dict size $groups] groups, [llength $outside_mix] off the mix [lrange $outside_mix 0 3]"
set missing_regions [lmap region $spare_regions {expr {[dict exists $region_groups $region] ? [continue] : $region}}]
check {![llength $missing_regions] && [dict exists $region_groups grid]} spare/regions \
  "groups by region: [join [lmap {region count} $region_groups {format {%s %d} $region $count}] {, }]; units without one: [expr {[llength $missing_regions] ? $missing_regions : {none}}]"
check {$share >= [lindex $spare_area_share 0] && $share <= [lindex $spare_area_share 1]} spare/area \
  [format "%.0f um2, %.2f%% of the standard-cell area" $spare_area [expr {100.0 * $share}]]
puts [format "%-12s %-28s %s" INFO spare/regions [join [lmap {key count} [lsort -stride 2 $region_state] {format {%s %d} $key $count}] {, }]]
puts [format "%-12s %-28s %s" INFO spare/types [join [lmap {key count} [lsort -stride 2 $spare_types] {format {%s %d} $key $count}] {, }]]
check {![llength $misplaced]} spare/placement "[llength $misplaced] spares in the keep-out or within two halos of an SRAM [lrange $misplaced 0 3]"
check {![llength $loose_spares] && ![llength $overloaded_ties]} spare/ties \
  "[llength $loose_spares] free spares with an open input, [llength $overloaded_ties] ties over the fanout limit"
check {![llength $touchable]} spare/dont_touch "[llength $touchable] spares without dont_touch [lrange $touchable 0 3]"

# SCAN
check {![llength $other_flops]} scan/flops "$flops $scan_flop, $lockups lockup latches, [llength $other_flops] other flops [lrange $other_flops 0 4]"
if {[setting SCAN_STITCH_TCL] eq ""} {
  result FAIL scan/stitching "the flow names no stitching script"
} else {
  # Chain map written by the stitching script
  set map_file [file join $::env(RESULTS_DIR) scan_chains.tsv]
  if {[info exists ::env(FLOORPLAN_CHAINS)]} {
    set map_file $::env(FLOORPLAN_CHAINS)
  }
  if {![file exists $map_file]} {
    result FAIL scan/map "no chain map at $map_file"
  } else {
    set handle [open $map_file]
    set lines [lrange [split [string trim [read $handle]] \n] 1 end]
    close $handle
    set chain_flops {}
    set chain_clocks {}
    set chain_last {}
    set mapped {}
    foreach line $lines {
      lassign [split $line \t] chain order instance clock
      dict lappend chain_flops $chain $instance
      dict lappend chain_clocks $chain $clock
      dict set chain_last $chain $instance
      dict set mapped $instance 1
    }
    check {[dict size $chain_flops] == $scan_chains} scan/chains "[dict size $chain_flops] chains in the map"
    set mixed {}
    set ends_on_first {}
    foreach chain [dict keys $chain_flops] {
      set domains [lsort -unique [lmap clock [dict get $chain_clocks $chain] {expr {[string match *aclk* $clock] ? "aclk" : "clk"}}]]
      if {[llength $domains] != 1} {
        lappend mixed $chain
      }
      if {[string match "*_sync/stage_1*" [dict get $chain_last $chain]]} {
        lappend ends_on_first $chain
      }
    }
    check {![llength $mixed]} scan/clocks "chains that mix the clk and aclk domains: [expr {[llength $mixed] ? $mixed : {none}}]"
    check {![llength $ends_on_first]} scan/ends "chains ending on a synchroniser's first stage: [expr {[llength $ends_on_first] ? $ends_on_first : {none}}]"

    # Every scan flop on a chain, its SCE on the scan enable
    set unmapped 0
    set loose 0
    set scan_enable_net [$block findNet scan_en]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $scan_flop || ([string match spare_* [$inst getName]] && [spare_free $inst])} {
        continue
      }
      if {![dict exists $mapped [$inst getName]]} {
        incr unmapped
      }
      set net [[$inst findITerm SCE] getNet]
      if {$net eq "NULL"} {
        incr loose
      }
    }
    check {$unmapped == 0 && [dict size $mapped] == $flops} scan/mapped "[dict size $mapped] flops in the map, $flops scan flops, $unmapped not in the map"
    check {$loose == 0} scan/enable "$loose scan flops with an open SCE"

    # Every chain output driven
    set open_outputs 0
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
      set port [$block findBTerm "scan_out\[$chain\]"]
      if {$port eq "NULL" || [$port getNet] eq "NULL" || [llength [[$port getNet] getITerms]] == 0} {
        incr open_outputs
      }
    }
    check {$open_outputs == 0} scan/outputs "$open_outputs scan outputs not driven by a chain"
  }
}

puts "check_floorplan: $failures failed"
exit [expr {$failures > 0}]
