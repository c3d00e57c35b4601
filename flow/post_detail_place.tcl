# SETUP REPAIR
# Placed timing is judged after repair, so the paths left in the report are
# those that the RTL must fix. The bands are still lifted here, so the
# legaliser may use them. The cell restrictions are set again, because
# this step of the flow does not load them.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
  -match_cell_footprint -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

source $::env(FLOW_DIR)/reserve_bands.tcl
restore_reserve_bands
source $::env(FLOW_DIR)/placed_report.tcl

# SUPPLY CONNECTIONS
# Every placed cell and macro must reach the grid, so the flow stops here on
# an open supply pin rather than at sign-off.
source $::env(FLOW_DIR)/guards.tcl
check_supplies $::env(REPORTS_DIR)
