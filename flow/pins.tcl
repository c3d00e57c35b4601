# PIN REGIONS
# Each interface goes to the die edge beside the logic that serves it, and
# never in front of an SRAM. Edges and spans follow the placed macros.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_x2 [ord::dbu_to_microns [$die xMax]]
set die_y2 [ord::dbu_to_microns [$die yMax]]
set halo $::env(MACRO_HALO)

proc macro_box {pattern} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
    }
  }
  if {![llength $boxes]} {
    error "no macro matches $pattern"
  }
  return [list \
    [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] \
    [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]]
}

lassign [macro_box u_lane_0/*] lane_0_x1 lane_0_y1 lane_0_x2 lane_0_y2
lassign [macro_box u_lane_1/*] lane_1_x1 lane_1_y1 lane_1_x2 lane_1_y2
lassign [macro_box u_capture/*] capture_x1 capture_y1 capture_x2 capture_y2
lassign [macro_box u_power/*] accumulator_x1 accumulator_y1 accumulator_x2 accumulator_y2

proc pin_region {edge low high} {
  return [format "%s:%.2f-%.2f" $edge $low $high]
}

# ADC, west edge above the capture buffers, next to the north-west corner
set_io_pin_constraint -pin_names [get_ports {adc_data[*] adc_valid}] \
  -region [pin_region left [expr {$capture_y2 + $halo}] [expr {$die_y2 - $halo}]]

# LO, north edge west of lane 0
set_io_pin_constraint -pin_names [get_ports {lo_word[*] lo_valid lo_ready}] \
  -region [pin_region top $halo [expr {$lane_0_x1 - $halo}]]

# Handoff, east edge between the accumulator (or the middle band) and lane 0
set handoff_low [expr {$die_y2 / 2.0}]
if {$accumulator_x2 > $lane_1_x2 + $halo && $accumulator_y2 < $lane_0_y1} {
  set handoff_low [expr {$accumulator_y2 + $halo}]
}
set_io_pin_constraint -pin_names [get_ports {ho_*}] \
  -region [pin_region right $handoff_low [expr {$lane_0_y1 - $halo}]]

# AXI, interrupt, AXI clock and reset, south edge east of lane 1 and clear of
# the accumulator when it stands in the south-east corner
set axi_high [expr {$die_x2 - $halo}]
if {$accumulator_y1 < $lane_1_y2 && $accumulator_x1 > $lane_1_x2} {
  set axi_high [expr {$accumulator_x1 - $halo}]
}
set_io_pin_constraint -pin_names [get_ports {s_axi_* irq}] \
  -region [pin_region bottom [expr {$lane_1_x2 + $halo}] $axi_high]

# Core clock, core reset and scan, west edge between lane 1 and the buffers
set_io_pin_constraint -pin_names [get_ports {clk rst_n scan_*}] \
  -region [pin_region left [expr {$lane_1_y2 + $halo}] [expr {$capture_y1 - $halo}]]
