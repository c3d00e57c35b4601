source $::env(FLOW_DIR)/reserve_bands.tcl
lift_reserve_bands
