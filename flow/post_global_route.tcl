source $::env(FLOW_DIR)/stage_report.tcl
report_stage_timing 5_1_grt
