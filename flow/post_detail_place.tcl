source $::env(FLOW_DIR)/reserve_bands.tcl
restore_reserve_bands
source $::env(FLOW_DIR)/placed_report.tcl

# SUPPLY CONNECTIONS
# Every placed cell and macro must reach the grid, so the flow stops here on
# an open supply pin rather than at sign-off.
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals \
    -error_file [file join $::env(REPORTS_DIR) grid_$net.rpt]
}
