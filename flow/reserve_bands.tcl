# RESERVE BANDS AROUND DETAILED PLACEMENT
# The detailed placer treats a partial blockage as a hard one and empties the
# band, which would push the SRAM interface registers 40 um off the pin edge.
# The bands therefore act on global placement only: they are lifted before
# each detailed placement, kept as a block property, and put back after it.
proc lift_reserve_bands {} {
  set block [ord::get_db_block]
  set bands {}
  foreach blockage [$block getBlockages] {
    set density [$blockage getMaxDensity]
    if {$density > 0 && $density < 100} {
      set box [$blockage getBBox]
      lappend bands [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $density]
      odb::dbBlockage_destroy $blockage
    }
  }
  set property [odb::dbStringProperty_find $block reserve_bands]
  if {$property eq "NULL"} {
    odb::dbStringProperty_create $block reserve_bands $bands
  } else {
    $property setValue $bands
  }
  utl::report "Reserve bands lifted for detailed placement: [llength $bands]"
}

proc restore_reserve_bands {} {
  set block [ord::get_db_block]
  set property [odb::dbStringProperty_find $block reserve_bands]
  if {$property eq "NULL"} {
    error "no reserve bands were lifted"
  }
  foreach band [$property getValue] {
    lassign $band x1 y1 x2 y2 density
    set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
    $blockage setMaxDensity $density
  }
  utl::report "Reserve bands restored: [llength [$property getValue]]"
}
