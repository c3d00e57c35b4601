# ROWS
# Rows are cut one halo around every macro, and under the keep-out so that
# no cell, filler or followpin lands there. The Metal1 obstruction also
# removes the followpins on the keep-out's top and bottom edges, so the rows
# that they serve are cut one row further over the keep-out's width.
set halo $::env(MACRO_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo

set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] != 0} {
    continue
  }
  set box [$blockage getBBox]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set low [expr {[$box yMin] - $row_height}]
  set high [expr {[$box yMax] + $row_height}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax] ||
        [$row_box yMax] <= $low || [$row_box yMin] >= $high} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set origin_x [$row_box xMin]
    set origin_y [$row_box yMin]
    set end_x [$row_box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr {([$box xMin] - $origin_x) / $site_width}]
    set east_start [expr {$origin_x + int(ceil(double([$box xMax] - $origin_x) / $site_width)) * $site_width}]
    set east_sites [expr {($end_x - $east_start) / $site_width}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $west_sites $site_width
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start $origin_y $orient HORIZONTAL $east_sites $site_width
    }
  }
}
