# CLOCKS
# Both clocks run at the tester's shift rate with aligned edges.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name aclk -period 40.0 [get_ports s_axi_aclk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Scan mode takes the resets straight from their ports and holds the SRAM enables off.
set_case_analysis 1 [get_ports scan_mode]
# Shift enable on, so every scan flop takes SCD and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]
set_max_transition 1.0 [current_design]
set_max_fanout 8 [current_design]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival aclk]

# Core-clock ports
set core_inputs [get_ports {adc_data[*] adc_valid lo_ready ho_pll_lock ho_release scan_mode scan_en}]
set core_outputs [get_ports {lo_word[*] lo_valid ho_freq[*] ho_valid ho_lock}]
set_input_delay {*}$core_clock -max 12.0 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max 12.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# AXI ports
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid irq}]
set_input_delay {*}$axi_clock -max 12.0 $axi_inputs
set_input_delay {*}$axi_clock -min 0.0 $axi_inputs
set_output_delay {*}$axi_clock -max 12.0 $axi_outputs
set_output_delay {*}$axi_clock -min 0.0 $axi_outputs

# Scan chains
# The aclk flops have chains of their own, so every chain port is timed
# against both trees.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_clock -max 12.0 $scan_inputs
set_input_delay {*}$core_clock -min 0.0 $scan_inputs
set_input_delay {*}$axi_clock -max 12.0 -add_delay $scan_inputs
set_input_delay {*}$axi_clock -min 0.0 -add_delay $scan_inputs
set_output_delay {*}$core_clock -max 12.0 $scan_outputs
set_output_delay {*}$core_clock -min 0.0 $scan_outputs
set_output_delay {*}$axi_clock -max 12.0 -add_delay $scan_outputs
set_output_delay {*}$axi_clock -min 0.0 -add_delay $scan_outputs

# RESETS
# In scan mode the resets pass their synchronisers, clear the registers
# straight from the ports and mask the AXI readies, so a reset port reaches
# output ports as well as registers. The tester drives them as it drives the
# other shift inputs, so they take the shift budget against the clock of
# their own domain and every path from them is timed, hold included.
set_input_delay {*}$core_clock -max 12.0 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0.0 [get_ports rst_n]
set_input_delay {*}$axi_clock -max 12.0 [get_ports s_axi_aresetn]
set_input_delay {*}$axi_clock -min 0.0 [get_ports s_axi_aresetn]
