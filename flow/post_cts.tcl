# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean clock arrival at the registers, so the
# constraints are read again now that the tree exists.
set ::clock_tree_built 1
source $::env(KORHOGO_SDC)
set_max_transition $::env(CLOCK_MAX_TRANSITION) -clock_path [all_clocks]

# The shift enable is left free in the flow, so that repair sees the scan
# shift paths (Q to SCD) and their hold at both corners. Sign-off times each
# mode with its own case analysis.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# SRAM CLOCK PINS
# Target lead 0.4 ns, the middle of the 0.3 to 0.5 ns window, with 0.3 ps of
# penalty for each um between the driver and the clock pin.
source $::env(FLOW_DIR)/sram_clocks.tcl
connect_sram_clocks 0.4 0.0003 8
estimate_parasitics -placement

# SETUP AND HOLD REPAIR
repair_timing_helper
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORTS
source $::env(FLOW_DIR)/stage_report.tcl
report_stage_timing 4_cts
report_clock_tree 4_cts
report_sram_clocks 4_cts 0.3 0.5
