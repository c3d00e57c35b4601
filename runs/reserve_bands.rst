Reserve bands and the detailed placer
=====================================

In the bring-up run ``place-dev-1`` (the placement scripts on a working-tree
RTL before commit cf09a1c, east accumulator) every reserve band came out of
detailed placement empty. The bands are partial placement blockages at 60%.
Global placement kept them at 21% to 29% and repair_design at 23% to 30%,
and detailed placement then moved every cell out of them:

======================== ============ ============
Stage                    lowest band  highest band
======================== ============ ============
3_3 global placement     21.4%        29.4%
3_4 repair_design        22.8%        29.9%
3_5 detailed placement   0.0%         0.0%
======================== ============ ============

The detailed placer treats any placement blockage as a hard one. An empty
band would have passed the check (below 60%), but it keeps every cell 40 um
from the SRAM pin edges, where the plan puts the read-data registers.

The flow now lifts the bands before detailed placement, keeps them as a block
property, and puts them back after it (hooks ``PRE_DETAIL_PLACE_TCL`` and
``POST_DETAIL_PLACE_TCL``). With that the same run gave 27.9% to 37.8%
after detailed placement, and ``place-south-2`` gives 27.6% to 39.4%.

Not done yet: the same lifting around the detailed placements of the clock
tree and repair stages, which must hold the bands below 60% through the base
repair.
