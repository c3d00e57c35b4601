# CLOCKS
# aclk is clk divided by two outside the block. Both are primary clocks with
# the aclk rising edge on every other clk rising edge, so paths between them
# are timed as single-cycle paths at the clk period.
create_clock -name clk -period 7.518 [get_ports clk]
create_clock -name aclk -period 15.036 -waveform {0.000 7.518} [get_ports s_axi_aclk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds the scan controls low.
set_case_analysis 0 [get_ports scan_mode]
# Shift enable off, so scan flops take D and clock gates follow their enable.
set_case_analysis 0 [get_ports scan_en]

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

# ADC, west edge
set adc_inputs [get_ports {adc_data[*] adc_valid}]
set_input_delay {*}$core_clock -max 3.0 $adc_inputs
set_input_delay {*}$core_clock -min 0.0 $adc_inputs

# LO, north edge
set_input_delay {*}$core_clock -max 3.4 [get_ports lo_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports lo_ready]
set_output_delay {*}$core_clock -max 3.4 [get_ports {lo_word[*] lo_valid}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {lo_word[*] lo_valid}]

# Handoff, east edge
set_input_delay {*}$core_clock -max 2.7 [get_ports {ho_pll_lock ho_release}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {ho_pll_lock ho_release}]
set_output_delay {*}$core_clock -max 2.7 [get_ports {ho_freq[*] ho_valid ho_lock}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {ho_freq[*] ho_valid ho_lock}]

# AXI4-Lite and interrupt, south edge
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid irq}]
set_input_delay {*}$axi_clock -max 7.5 $axi_inputs
set_input_delay {*}$axi_clock -min 0.0 $axi_inputs
set_output_delay {*}$axi_clock -max 7.5 $axi_outputs
set_output_delay {*}$axi_clock -min 0.0 $axi_outputs

# Scan ports, half a core period
set_input_delay {*}$core_clock -max 3.76 [get_ports {scan_mode scan_en scan_in[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_mode scan_en scan_in[*]}]
set_output_delay {*}$core_clock -max 3.76 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]

# RESETS
# rst_n and s_axi_aresetn are asynchronous and carry no input delay. With the
# scan bypass off, each reaches only the first flop of its own two-flop
# synchroniser, so that path is bounded to one core period without clock
# latency.
set reset_ports [get_ports {rst_n s_axi_aresetn}]
set reset_samplers [get_pins {u_clkrst/u_core_sync/stage_1*/D u_clkrst/u_axi_sync/stage_1*/D}]
set_max_delay 7.5 -ignore_clock_latency -from $reset_ports -to $reset_samplers
# The synchroniser resolves any arrival, so the hold check has no meaning.
set_false_path -hold -from $reset_ports -to $reset_samplers
