# CONSTRAINT GUARD
# The flow's constraints are read again here with every query checked, so a
# name that the netlist no longer has stops the run at the floorplan.
source $::env(FLOW_DIR)/guards.tcl
read_constraints_strict $::env(KORHOGO_SDC)

source $::env(FLOW_DIR)/keepout.tcl
source $::env(FLOW_DIR)/scan_replace.tcl
