# KEEP-OUT
# The process and temperature monitor takes KEEPOUT_FRACTION of the die with
# the die's aspect ratio, centred 60% across from the west edge at mid-height.
# Its edges are moved outward onto the site and row grid of the core.
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set scale [expr {sqrt($::env(KEEPOUT_FRACTION))}]
set half_width [expr {$scale * $die_width / 2.0}]
set half_height [expr {$scale * $die_height / 2.0}]
set site_width 0.48
set row_height 3.78

set x1 [expr {$core_x + floor((0.6 * $die_width - $half_width - $core_x) / $site_width) * $site_width}]
set x2 [expr {$core_x + ceil((0.6 * $die_width + $half_width - $core_x) / $site_width) * $site_width}]
set y1 [expr {$core_y + floor((0.5 * $die_height - $half_height - $core_y) / $row_height) * $row_height}]
set y2 [expr {$core_y + ceil((0.5 * $die_height + $half_height - $core_y) / $row_height) * $row_height}]

# No cells, and no Metal1 to Metal3 wires or followpins. The rows below it
# are cut at the tapcell step.
create_blockage -region [list $x1 $y1 $x2 $y2]
foreach layer {Metal1 Metal2 Metal3} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
}

utl::report [format "Keep-out: %.2f %.2f %.2f %.2f um, %.2f%% of the die" $x1 $y1 $x2 $y2 \
  [expr {100.0 * ($x2 - $x1) * ($y2 - $y1) / ($die_width * $die_height)}]]
