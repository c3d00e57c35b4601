# LOAD
# The routed database is repaired on its own extraction, read for every
# corner. Sign-off scales the same nominal extraction by 1.12 and 0.88 for
# its maximum and minimum corners, which the margins below cover.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)/6_final.odb
source $::env(FLOW_DIR)/guards.tcl
set ::clock_tree_built 1
set sdc_files $::env(ECO_SDC)
read_constraints_strict [lindex $sdc_files 0]
source $::env(LAYER_PARASITICS_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_INPUT)/6_final.spef
}
set_propagated_clock [all_clocks]
# New nets have no parasitics until they are routed, so the resizer sees no
# wire on them. On route-3 it drove 0.2 pF of routed fanout from a buf_1
# (0.96 ns), so the two smallest buffers are not used here. Without them it
# took delay gates as buffers on route-4 and cost the reset tree 1.3 ns, so
# delay gates wait for the hold repair.
set_dont_use [concat $::env(DONT_USE_CELLS) sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1]
source $::env(FLOW_DIR)/stage_report.tcl
report_stage_timing eco_before

# STATE BEFORE THE REPAIR
set block [ord::get_db_block]
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set connections [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set connections [$net getName] [net_pins $net]
  }
}

# REPAIR
# Setup repair leaves out the rebuffer move, which strings buf_1 chains on
# side paths, and buffer removal, which crashed the global router once it
# held routes. Every net whose pins change loses its wire below, so pin
# swaps and clones are routed again like new cells.
remove_fillers
global_route -start_incremental
# scan_mode is constant in the functional constraints, so the resizer would
# leave its net alone, although sign-off holds it to the slew limit too.
unset_case_analysis [get_ports scan_mode]
# The resizer counts antenna diodes as fanout and sign-off does not. On
# route-3 it split two nets that sign-off passed, so fanout is not repaired
# here.
set_max_fanout 1000 [current_design]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence sizeup,swap,clone,split -verbose
unset_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Each further mode is read over the first and repaired for hold only. Its
# clocks, case analysis and port delays replace those of the first mode.
foreach sdc [lrange $sdc_files 1 end] {
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  report_worst_slack -min
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
}

# LEGALISATION
# Unchanged cells are locked, so that only new and resized cells move.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [lindex [dict get $placed $name] 0] ne [$inst getLocation] && [lsearch -exact $changed $inst] < 0} {
    lappend changed $inst
  }
}
check_placement -verbose

# STALE WIRES
# A net loses its wire when its pins changed or one of its cells moved or
# changed size. The incremental global route then gives it new guides.
set stale [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set stale [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
    dict set stale $name $net
  }
}
set destroyed 0
dict for {name net} $stale {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::report "ECO: [llength $changed] cells new, resized or moved, [dict size $stale] nets touched, $destroyed wires removed"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# DETAILED ROUTE AND ANTENNAS
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}

# FILL AND WRITE
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
# The flow's own constraints, which the final report and the clear-arc check read
foreach name {6_1_fill.sdc 6_final.sdc} {
  file copy -force $::env(ECO_INPUT)/6_1_fill.sdc $::env(RESULTS_DIR)/$name
}
