# LOAD
source $::env(FLOW_DIR)/eco_route.tcl
set sdc_files $::env(ECO_SDC)
eco_load_routed $::env(ECO_INPUT) [lindex $sdc_files 0]

# Steiner estimates read short on detoured nets. On route-3, when new nets
# still had no wire at all, the resizer drove 0.2 pF of routed fanout from a
# buf_1 (0.96 ns), so the two smallest buffers are not used here. Without
# them it took delay gates as buffers on route-4 and cost the reset tree
# 1.3 ns, so delay gates wait for the hold repair.
set_dont_use [concat $::env(DONT_USE_CELLS) sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1]
source $::env(FLOW_DIR)/stage_report.tcl
report_stage_timing eco_before

# STATE BEFORE THE REPAIR
set block [ord::get_db_block]
eco_snapshot

# REPAIR
# Setup repair leaves out the rebuffer move, which strings buf_1 chains on
# side paths, and buffer removal, which crashed the global router once it
# held routes. Every net whose pins change loses its wire below, so pin
# swaps and clones are routed again like new cells.

# scan_mode is constant in the functional constraints, so the resizer would
# leave its net alone, although sign-off holds it to the slew limit too.
unset_case_analysis [get_ports scan_mode]
set held [hold_diode_fanout_nets 8]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
release_nets $held

# SLEW AT THE DRIVER
# repair_design places repeaters by Steiner estimates of the wires, which
# fall short of the extraction on detoured nets, and it can resize no flop.
# A net that it left as it was still carries its extraction, so a slew over
# the limit there is real, and the net gets a buf_8 beside its driver. SRAM
# inputs, whose own limit lies below the design's, are held to the repair's
# margin under it, and SRAM outputs to the load margin under their own load
# limit.
set names [slew_violators $::env(ECO_SLEW_LIMIT)]
foreach name [concat [macro_slew_pins [expr {1 - $::env(ECO_SLEW_MARGIN) / 100.0}] $::env(ECO_SLEW_LIMIT)] \
  [macro_load_pins [expr {1 - $::env(ECO_CAP_MARGIN) / 100.0}]]] {
  if {[lsearch -exact $names $name] < 0} {
    lappend names $name
  }
}
set over [dict create]
foreach name $names {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  } else {
    set net [[$block findBTerm $name] getNet]
  }
  if {[eco_net_unchanged $net]} {
    dict set over [$net getName] $net
  }
}
set inserted 0
dict for {net_name net} $over {
  insert_buffer -net [get_nets $net_name] -buffer_cell sg13g2_buf_8 -location [driver_location $net] \
    -buffer_name eco_slew_buffer -net_name eco_slew_net
  incr inserted
}
utl::report "ECO: $inserted unchanged nets over the slew or load limit, each buffered at its driver"
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence sizeup,swap,clone,split -verbose
unset_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
report_stage_timing eco_repaired

# Each further mode is timed alone and repaired for hold only. Read over
# the first mode, the shift constraints kept its exceptions and its port
# budgets: on the clock balance trial the ECO saw +0.06 ns of shift hold,
# and the shift mode alone had -0.008 ns at the fast corner on the rst_n
# input of the core reset synchroniser. Nets that the repair above changed
# carry the input's extraction of their old pins or none, until they are
# routed again, and every mode is timed alone again once they are.
foreach sdc [lrange $sdc_files 1 end] {
  time_mode $sdc
  report_worst_slack -min
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
}

# LEGALISATION, ROUTE AND FILL
eco_legalise_and_route eco ECO
eco_fill_and_write $::env(ECO_INPUT)
