# Steps that the ECO stages on a routed database share: loading it, timing
# one mode alone, the state before an edit, legalisation of only the new and
# resized cells, new wires for every net whose pins changed or moved,
# detailed routing with antenna repair, fill, and the slew targets. Sourced
# by the clock balance, the base ECO and the flight ECO.

# ROUTED DATABASE
# The database is timed on sign-off's parasitics, which are the input's own
# extraction with the capacitance scaled for each corner. The extraction is
# read over placement estimates, so that every net which a later edit
# changes or adds is timed on an estimate of its new wire, not on its old
# wire or on none. The constraints follow the extraction, so that the clock
# arrival helper measures the routed tree.
proc eco_read_routed {input} {
  # The flow's scripts set globals, so they are sourced at global level.
  uplevel #0 [list source $::env(SCRIPTS_DIR)/load.tcl]
  uplevel #0 [list source $::env(SCRIPTS_DIR)/read_liberty.tcl]
  read_db $input/6_final.odb
  uplevel #0 [list source $::env(FLOW_DIR)/guards.tcl]
  set ::clock_tree_built 1
}

proc eco_load_routed {input sdc} {
  eco_read_routed $input

  # The estimator refuses to start on a database that was edited after its
  # estimate, so fill comes out and the router takes over the routes first.
  remove_fillers
  global_route -start_incremental
  uplevel #0 [list source $::env(LAYER_PARASITICS_FILE)]
  estimate_parasitics -placement

  set ::env(CORNER_SPEF) $input/6_final.spef
  set ::env(CORNER_SPEF_DIR) [file join $::env(OBJECTS_DIR) input_parasitics]
  uplevel #0 [list source $::env(FLOW_DIR)/corner_parasitics.tcl]
  report_parasitic_annotation
  read_constraints_strict $sdc
  set_propagated_clock [all_clocks]
}

# The place of a net's driver in um, for a buffer to stand beside it
proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lassign [$bterm getFirstPinLocation] found x y
    }
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# ONE MODE ALONE
# Each mode is timed alone, as sign-off times it. The timer is cleared, and
# the extraction is read before the constraints, so that the clock arrival
# helper measures the routed tree, and again after them, because the helper
# leaves reduced load models behind. Clearing the timer drops every input
# delay, so the helper's record of ports with a reference pin is emptied too,
# or it would refuse the next mode's delays on those ports.
proc time_mode {sdc} {
  sta::clear_sta
  if {[info exists ::clock_arrival::referenced]} {
    set ::clock_arrival::referenced {}
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner [file join $::env(CORNER_SPEF_DIR) $corner.spef]
  }
  read_constraints_strict $sdc
  set_propagated_clock [all_clocks]
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner [file join $::env(CORNER_SPEF_DIR) $corner.spef]
  }
}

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

# Where each cell stands and which pins each net joins, before the edits.
# Fill cells are placed afresh after the route and are left out.
proc eco_snapshot {} {
  set block [ord::get_db_block]
  set ::eco_placed [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    dict set ::eco_placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  set ::eco_connections [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set ::eco_connections [$net getName] [net_pins $net]
    }
  }
}

# A net that still joins the pins it joined before the edits
proc eco_net_unchanged {net} {
  set name [$net getName]
  return [expr {[dict exists $::eco_connections $name] && [dict get $::eco_connections $name] eq [net_pins $net]}]
}

# LEGALISATION AND ROUTE
# Unchanged cells are locked, so that only new and resized cells move. A net
# loses its wire when its pins changed or one of its cells moved or changed
# size, and the incremental global route then gives it new guides. The
# detailed route and the antenna repair follow. The tag names the reports
# and the label starts each log line.
proc eco_legalise_and_route {tag label} {
  set block [ord::get_db_block]
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::eco_placed $name] && [dict get $::eco_placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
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
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::eco_placed $name] && [lindex [dict get $::eco_placed $name] 0] ne [$inst getLocation]} {
      incr moved
      if {[lsearch -exact $changed $inst] < 0} {
        lappend changed $inst
      }
    }
  }
  check_placement -verbose
  utl::report "$label: $moved of [dict size $::eco_placed] base instances moved"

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
    if {![$net isSpecial] && ![eco_net_unchanged $net]} {
      dict set stale [$net getName] $net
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
  utl::report "$label: [llength $changed] cells new, resized or moved, [dict size $stale] nets touched, $destroyed wires removed"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_${tag}.rpt

  set route_args [list -output_drc $::env(REPORTS_DIR)/${tag}_route_drc.rpt -verbose 1]
  detailed_route {*}$route_args
  set rounds 0
  while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
  }
  check_antennas -report_file $::env(REPORTS_DIR)/${tag}_antennas.log
  if {![design_is_routed]} {
    error "$label: the design has unrouted nets"
  }
}

# FILL AND WRITE
# Given an input folder, its constraints go with the database, for the final
# report and the clear-arc check. Without one, the caller writes them.
proc eco_fill_and_write {{sdc_input ""}} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  if {$sdc_input ne ""} {
    foreach name {6_1_fill.sdc 6_final.sdc} {
      file copy -force $sdc_input/6_1_fill.sdc $::env(RESULTS_DIR)/$name
    }
  }
}

# FANOUT OF ANTENNA DIODES
# Liberty's default_max_fanout of 8 binds below any set_max_fanout, and the
# resizer counts antenna diodes as loads, which sign-off does not. On
# release-4 the base ECO split a net of 6 gates and 3 diodes on the worst
# path and cost it 0.30 ns. Nets over the limit only with their diodes are
# held while repair_design runs. Returns the nets held.
proc hold_diode_fanout_nets {limit} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    set loads 0
    set diodes 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
        incr diodes
      } else {
        incr loads
      }
    }
    if {$diodes && $loads <= $limit && $loads + $diodes > $limit && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  utl::report "ECO: [llength $held] nets over the fanout limit only with their antenna diodes held from repair_design"
  return $held
}

proc release_nets {nets} {
  foreach net $nets {
    $net setDoNotTouch 0
  }
}

# SLEW AND LOAD TARGETS
# Pins over a limit, found by setting the design's limit to it for one
# report: the timer takes the tighter of the design's limit and a pin's own.
# The caller sets the design's own limit again.
proc slew_violators {limit} {
  set_max_transition $limit [current_design]
  return [limit_violators -max_slew]
}

proc limit_violators {check} {
  sta::redirect_string_begin
  report_check_types $check -violators -no_line_splits -digits 4
  set text [sta::redirect_string_end]
  set names {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} $line -> name]} {
      lappend names $name
    }
  }
  return $names
}

# The smallest value of a Liberty attribute over the SRAM views of the slow
# corner
proc macro_liberty_limit {attribute} {
  set limit ""
  foreach file $::env(SLOW_LIB_FILES) {
    if {![string match *RM_IHPSG13_* [file tail $file]]} {
      continue
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach {match value} [regexp -all -inline "\\s${attribute}\\s*:\\s*\"?(\[0-9.\]+)\"?\\s*;" $text] {
      if {$limit eq "" || $value < $limit} {
        set limit $value
      }
    }
  }
  if {$limit eq ""} {
    error "ECO: no $attribute found in the SRAM views of the slow corner"
  }
  return $limit
}

# The SRAM inputs' own limit in the slow Liberty (0.5952 ns) lies below the
# design's, so a target taken from the design's limit leaves them no margin:
# on release-2 two A_DIN pins at 0.582 ns of the base layout rose to 0.601 ns
# once the flight ECO rerouted their neighbours. Macro input pins over the
# given share of their own limit are returned.
proc macro_slew_pins {keep design_limit} {
  set macro_limit [macro_liberty_limit max_transition]
  set target [expr {min($design_limit, $macro_limit) * $keep}]
  set pins {}
  foreach name [slew_violators $target] {
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend pins $name
    }
  }
  set_max_transition $design_limit [current_design]
  utl::report [format "ECO: %d macro pins over %.3f ns, %.0f%% of their own limit of %.4f ns" \
    [llength $pins] $target [expr {100 * $keep}] $macro_limit]
  return $pins
}

# The SRAM outputs' load limit in the slow Liberty (0.064 pF) is their own.
# repair_design left the routed read data nets of the release-6r layout as
# they were: sign-off read 65.09 fF on u_capture/u_buffer_0 A_DOUT[49].
# Macro output pins whose load is over the given share of their limit are
# returned. The constraints set no load limit of their own, so the design's
# limit is then set far above every cell's, under which each pin's own
# governs again.
proc macro_load_pins {keep} {
  set macro_limit [macro_liberty_limit max_capacitance]
  set target [expr {$macro_limit * $keep}]
  set_max_capacitance $target [current_design]
  set pins {}
  foreach name [limit_violators -max_capacitance] {
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend pins $name
    }
  }
  set_max_capacitance 1000 [current_design]
  utl::report [format "ECO: %d macro pins over %.4f pF, %.0f%% of their own load limit of %.4f pF" \
    [llength $pins] $target [expr {100 * $keep}] $macro_limit]
  return $pins
}
