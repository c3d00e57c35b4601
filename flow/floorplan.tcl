# ABC BUFFERS AND DEAD LOGIC
# The delay-mapped netlist carries ABC's fanout buffers. They and any logic
# that drives nothing are removed before the area is measured, so the outline
# follows the logic that is placed, and repair_design buffers it again.
remove_buffers
eliminate_dead_logic

# MEASURED AREA
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_target [expr {($cell_area + $macro_area) / $::env(TARGET_UTILIZATION)}]

# OUTLINE
# The die is 3:2 and the core lies CORE_INSET inside it, rounded up to whole
# sites in x and whole rows in y. The core width is rounded up to whole sites
# and its height to whole rows.
set site_width 0.48
set row_height 3.78
set inset_x [expr {ceil($::env(CORE_INSET) / $site_width) * $site_width}]
set inset_y [expr {ceil($::env(CORE_INSET) / $row_height) * $row_height}]
set ratio [expr {2.0 / 3.0}]
set a $ratio
set b [expr {-2.0 * ($inset_y + $ratio * $inset_x)}]
set c [expr {4.0 * $inset_x * $inset_y - $core_target}]
set die_width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set core_width [expr {ceil(($die_width - 2.0 * $inset_x) / $site_width) * $site_width}]
set core_height [expr {ceil(($die_width * $ratio - 2.0 * $inset_y) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2.0 * $inset_x}]
set die_height [expr {$core_height + 2.0 * $inset_y}]

set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $inset_x $inset_y [expr {$die_width - $inset_x}] [expr {$die_height - $inset_y}]]

# The measured area stays with the database for the floorplan check.
odb::dbDoubleProperty_create $block synth_cell_area_um2 $cell_area
odb::dbDoubleProperty_create $block macro_area_um2 $macro_area

utl::report [format "Floorplan: cell area %.0f um2, macro area %.0f um2, core target %.0f um2" $cell_area $macro_area $core_target]
utl::report [format "Floorplan: die %.2f x %.2f um (ratio %.4f), core %.2f x %.2f um, utilization %.2f%%" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
