# LOAD
# The routed base layout is repaired on sign-off's parasitics, which are its
# own extraction with the capacitance scaled for each corner.
source $::env(FLOW_DIR)/eco_route.tcl
eco_read_routed $::env(FLIGHT_INPUT)
source $::env(FLOW_DIR)/stage_report.tcl
source $::env(LAYER_PARASITICS_FILE)
set ::env(CORNER_SPEF) $::env(FLIGHT_INPUT)/6_final.spef
set ::env(CORNER_SPEF_DIR) [file join $::env(OBJECTS_DIR) base_parasitics]
source $::env(FLOW_DIR)/corner_parasitics.tcl

set sdc_files $::env(FLIGHT_SDC)
set main_sdc [lindex $sdc_files 0]
time_mode $main_sdc
report_stage_timing flight_before

# CLOCK TREE
# The tree is frozen. Every net that carries a clock, found by the timer from
# the register and macro clock pins back to the ports, and every net that the
# tree builder marked as a clock (branches left without sinks), is held with
# the cells that drive it and the cells on it that drive nothing (dummy loads
# and antenna diodes).
set block [ord::get_db_block]
set clock_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_nets [$net getName] $net
  }
}
set pending [all_registers -clock_pins]
set visited [dict create]
while {[llength $pending]} {
  set pin [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [dict exists $visited [get_full_name $net]]} {
    continue
  }
  dict set visited [get_full_name $net] 1
  set db_net [sta::sta_to_db_net $net]
  dict set clock_nets [$db_net getName] $db_net
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set inputs [[$driver instance] pin_iterator]
    while {[$inputs has_next]} {
      set input [$inputs next]
      if {[sta::pin_direction $input] eq "input" && [sta::is_clock $input]} {
        lappend pending $input
      }
    }
    $inputs finish
  }
}
set tree_cells [dict create]
dict for {name net} $clock_nets {
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      dict set tree_cells [$inst getName] $inst
      continue
    }
    set drives 0
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set drives 1
      }
    }
    if {!$drives && ![[$inst getMaster] isBlock]} {
      dict set tree_cells [$inst getName] $inst
    }
  }
}
dict for {name inst} $tree_cells {
  $inst setDoNotTouch 1
}
utl::report "Flight ECO: [dict size $clock_nets] clock nets and [dict size $tree_cells] tree cells held"

# STATE BEFORE THE REPAIR
eco_snapshot

# REPAIR
# As in the base ECO: no buf_1 or buf_2 on nets that have no wire yet, delay
# cells only for hold, no rebuffering and no buffer removal. The main mode is
# repaired first, on the base extraction as read above. Once any repair has
# changed a net during the incremental route, repair_design builds its trees
# from global routes, which reach only some pins of the routed nets
# (RSZ-0074), so it must come first. The further modes are repaired after it,
# for hold only.
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set_dont_use [concat $::env(DONT_USE_CELLS) sg13g2_buf_1 sg13g2_buf_2 $delay_cells]
remove_fillers
global_route -start_incremental
# scan_mode is constant in the functional constraints, and sign-off holds its
# net to the transition limit as well.
unset_case_analysis [get_ports scan_mode]
set held [hold_diode_fanout_nets 8]
repair_design -slew_margin $::env(FLIGHT_SLEW_MARGIN) -cap_margin $::env(FLIGHT_CAP_MARGIN) -verbose
release_nets $held

# SLEW AT THE DRIVER
# repair_design spaces its repeaters by Steiner estimates and can resize no
# flop. On the release-1 layout it left 31 nets over its target as they
# were, such as flop outputs, the LO word ports and buf_1 fanout buffers. Such
# a net still carries its extraction, so its slew is real, and it gets a buf_8
# beside its driver. The target is found by tightening the transition limit
# for one report. SRAM inputs get the same margin against their own, lower
# limit, and SRAM outputs the load margin against their own load limit.
set slew_limit $::env(FLIGHT_SLEW_LIMIT)
set slew_keep [expr {1 - $::env(FLIGHT_SLEW_MARGIN) / 100.0}]
set names [slew_violators [expr {$slew_limit * $slew_keep}]]
set_max_transition $slew_limit [current_design]
foreach name [concat [macro_slew_pins $slew_keep $slew_limit] [macro_load_pins [expr {1 - $::env(FLIGHT_CAP_MARGIN) / 100.0}]]] {
  if {[lsearch -exact $names $name] < 0} {
    lappend names $name
  }
}
set over [dict create]
foreach name $names {
  set pin [get_pins -quiet $name]
  set port [$block findBTerm $name]
  if {$pin ne ""} {
    set sta_net [get_nets -of_objects $pin]
    set net [sta::sta_to_db_net $sta_net]
  } elseif {$port ne "NULL"} {
    set net [$port getNet]
    set sta_net [get_nets -quiet [$net getName]]
  } else {
    error "Flight ECO: the slew report names $name, which is no pin or port"
  }
  if {![$net isDoNotTouch] && [eco_net_unchanged $net]} {
    dict set over [$net getName] [list $net $sta_net]
  }
}
dict for {net_name nets} $over {
  lassign $nets net sta_net
  insert_buffer -net $sta_net -buffer_cell sg13g2_buf_8 -location [driver_location $net] \
    -buffer_name flight_slew_buffer -net_name flight_slew_net
}
utl::report "Flight ECO: [dict size $over] nets left over the slew or load target, each buffered at its driver"
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup -setup_margin $::env(FLIGHT_SETUP_MARGIN) -sequence sizeup,swap,clone,split -verbose
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $::env(FLIGHT_HOLD_MARGIN) -verbose
report_stage_timing flight_repaired

# Nets that the repair above changed carry the base extraction of their old
# pins or none, until they are routed again.
foreach sdc [lrange $sdc_files 1 end] {
  time_mode $sdc
  set_dont_use [concat $::env(DONT_USE_CELLS) sg13g2_buf_1 sg13g2_buf_2]
  report_worst_slack -min
  repair_timing -hold -hold_margin $::env(FLIGHT_HOLD_MARGIN) -verbose
}

# LEGALISATION AND ROUTE
eco_legalise_and_route flight "Flight ECO"

# FILL AND WRITE
# The final report and the hand-off read the main mode's flight constraints,
# as its file gives them.
eco_fill_and_write
time_mode $main_sdc
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
