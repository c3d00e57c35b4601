# RESERVE BANDS
# The bands are lifted for good from here on and kept as the block property
# reserve_bands, because the detailed placer and the placement check both
# take a cell inside a partial blockage as off its rows.
source $::env(FLOW_DIR)/reserve_bands.tcl
lift_reserve_bands

# CLOCK NET TRANSITION
# The tree is frozen for the flight revision, so its nets are built to that
# revision's limit at the slow corner.
set_max_transition $::env(CLOCK_MAX_TRANSITION) -clock_path [all_clocks]

# SRAM CLOCK PINS
# The tree builder would balance the SRAM clock pins with the registers. They
# are taken off their nets here and hung on an upper tree net after the tree
# is built, so that they lead their interface registers.
source $::env(FLOW_DIR)/sram_clocks.tcl
disconnect_sram_clocks
