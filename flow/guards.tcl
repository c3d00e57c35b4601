# Flow guards. Each stops the flow with an error, so that a run (and CI) fails
# at the step where the fault first shows.

# CONSTRAINTS THAT MATCH NOTHING
# OpenSTA only warns when a query finds no object, and then drops the
# constraint. The file is read with the messages captured, and any such
# warning is an error.
proc read_constraints_strict {sdc} {
  utl::redirectStringBegin
  set failed [catch {uplevel #0 [list source $sdc]} message]
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  if {$failed} {
    error "reading $sdc failed: $message"
  }
  set unmatched [regexp -all -inline -line {^.*(?:not found|no valid objects).*$} $text]
  if {[llength $unmatched]} {
    error "$sdc has queries that match nothing:\n[join $unmatched \n]"
  }
  utl::report "Constraints: $sdc read, every query matched"
}

# UNCONSTRAINED ENDPOINTS
# Before the chains are stitched, the scan data and enable pins of the flops
# and the ports that the sign-off configuration lists as inserted may be
# unconstrained. Once stitched, nothing may be. check_setup also lists an
# endpoint that only a set_max_delay times (the reset synchronisers' first
# flops), so such an endpoint counts once a timed path reaches it.
proc timed_by_exception {name} {
  set endpoint [get_pins -quiet $name]
  if {$endpoint eq ""} {
    set endpoint [get_ports -quiet $name]
  }
  if {$endpoint eq ""} {
    return 0
  }
  return [expr {[llength [find_timing_paths -to $endpoint -path_delay max]] > 0}]
}

proc check_unconstrained_endpoints {stitched inserted_ports} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set text [sta::redirect_string_end]
  set allowed 0
  set bounded 0
  set faults {}
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name]} {
      continue
    }
    set excused 0
    if {!$stitched} {
      if {[regexp {/(SCD|SCE)$} $name]} {
        set excused 1
      }
      foreach pattern $inserted_ports {
        if {[string match $pattern $name]} {
          set excused 1
        }
      }
    }
    if {$excused} {
      incr allowed
    } elseif {[timed_by_exception $name]} {
      incr bounded
    } else {
      lappend faults $name
    }
  }
  if {[llength $faults]} {
    error "[llength $faults] unconstrained endpoints: [join [lrange $faults 0 19] {, }]"
  }
  utl::report "Unconstrained endpoints: none ($bounded timed by set_max_delay alone, $allowed scan pins and ports before stitching)"
}

# MACRO PLACEMENT
# Every macro lies inside the core, on the manufacturing grid with its lower
# edge on a row boundary, and keeps two halos from every other macro. The
# SRAM outlines start a fraction of a site right of their placement points,
# so their west edges are held to the manufacturing grid only.
proc check_macros {halo row_height} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set row [ord::microns_to_dbu $row_height]
  set gap [ord::microns_to_dbu [expr {2 * $halo}]]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  if {![llength $macros]} {
    error "no macro found"
  }

  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    set x [$box xMin]
    set y [$box yMin]
    if {$x % $grid || $y % $grid || ($y - [$core yMin]) % $row} {
      lappend faults "$name at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] is off the manufacturing or row grid"
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[$first getName] >= [$second getName]} {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] + $gap && [$b xMin] < [$a xMax] + $gap &&
          [$a yMin] < [$b yMax] + $gap && [$b yMin] < [$a yMax] + $gap} {
        lappend faults "[$first getName] and [$second getName] are closer than two halos"
      }
    }
  }
  if {[llength $faults]} {
    error "[llength $faults] macro placement faults:\n[join $faults \n]"
  }
  utl::report "Macros: [llength $macros] inside the core, on grid and apart"
}

# SUPPLY CONNECTIONS
# check_power_grid stops on any cell or macro supply pin that the grid does
# not reach.
proc check_supplies {report_dir} {
  foreach net {VDD VSS} {
    check_power_grid -net $net -dont_require_terminals \
      -error_file [file join $report_dir grid_$net.rpt]
  }
  utl::report "Supplies: VDD and VSS reach every supply pin"
}
