# Functional constraints as the flow reads them. The shift enable is left
# free, so that placement buffers scan_en and timing repair sees the shift
# paths (Q to SCD) with their hold at every corner. Sign-off times each mode
# with its own case analysis.
source [file join $::env(FLOW_DIR) .. constraints func.sdc]
unset_case_analysis [get_ports scan_en]

# scan_en holds still in functional mode and has 28 ns in shift mode, so the
# flow gives it the whole core period rather than the half period of the
# functional constraints. Its hold check stays.
set_input_delay {*}[at_mean_arrival clk] -max 0.0 [get_ports scan_en]
