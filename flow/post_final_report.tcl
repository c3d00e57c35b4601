# FINAL FIGURES
# The extracted parasitics are nominal, and the stock report reads them once.
# Each corner reads them again here, so that both are annotated.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [file join $::env(RESULTS_DIR) 6_final.spef]
}
source $::env(FLOW_DIR)/stage_report.tcl
source $::env(FLOW_DIR)/sram_clocks.tcl
report_stage_timing 6_final
report_clock_tree 6_final
report_sram_clocks 6_final 0.3 0.5
report_design_area
