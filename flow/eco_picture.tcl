# SRAMS AND KEEP-OUT
# Each SRAM is named at its centre and the hard keep-out is highlighted. A
# layout with any other placement blockage stops the picture.
proc label_macros_and_keepout {block picture} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    add_label -position [list $x $y] -anchor center -color "#c0c0c0" -size 10 [file dirname [$inst getName]]
  }
  set blockages [$block getBlockages]
  if {[llength $blockages] != 1 || [[lindex $blockages 0] isSoft] || [[lindex $blockages 0] getMaxDensity] != 0} {
    error "$picture: [llength $blockages] placement blockages, expected the hard keep-out alone"
  }
  select -type Blockage -highlight 7
  set box [[lindex $blockages 0] getBBox]
  add_label -position [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]] -anchor center -color "#c0c0c0" -size 10 "keep-out"
}

# FRAME
# The die with a margin, and a strip below it for the legend. Label text
# keeps its size in pixels, and at 1000 pixels across the die a character
# takes about 14 um. Sets frame_x1 to frame_y2, legend_x and legend_y.
set frame_margin 20.0
set frame_strip 130.0
proc picture_frame {block} {
  global frame_margin frame_strip frame_x1 frame_y1 frame_x2 frame_y2 legend_x legend_y
  set die [$block getDieArea]
  lassign [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}] \
    frame_x1 frame_y1 frame_x2 frame_y2
  set legend_x [expr {$frame_x1 + $frame_margin}]
  set legend_y [expr {$frame_y1 - $frame_strip / 2}]
}

proc save_picture {image} {
  global frame_margin frame_strip frame_x1 frame_y1 frame_x2 frame_y2
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Labels" visible true
  save_image -area [list [expr {$frame_x1 - $frame_margin}] [expr {$frame_y1 - $frame_strip}] \
    [expr {$frame_x2 + $frame_margin}] [expr {$frame_y2 + $frame_margin}]] -width 1000 $image
}
