# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean clock arrival at the registers, so the
# constraints are read again now that the tree exists.
set ::clock_tree_built 1
source $::env(KORHOGO_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
