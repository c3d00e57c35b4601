source $::env(FLOW_DIR)/keepout.tcl
source $::env(FLOW_DIR)/scan_replace.tcl
