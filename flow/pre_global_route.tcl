# LAYER ADJUSTMENTS
# The floorplan step stores the adjustments in the database, so they are set
# again here for the routing that reads them.
source $::env(FASTROUTE_TCL)

# REBUFFER CHAINS
# Setup repair strings buf_1 rebuffer cells into long chains on side paths,
# which then load the critical ones. Every rebuffer cell that drives or is
# driven by another is removed, and a later repair buffers those nets again.
# The list is never empty when remove_buffers is called, because an empty
# list strips every buffer, the clock tree included.
proc is_rebuffer {inst} {
  return [expr {[string match *rebuffer* [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]}]
}

proc remove_rebuffer_chains {} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_rebuffer $inst]} {
      continue
    }
    set linked 0
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [is_rebuffer [$driver getInst]]} {
      set linked 1
    }
    foreach sink [[[$inst findITerm X] getNet] getITerms] {
      if {[$sink isInputSignal] && [is_rebuffer [$sink getInst]]} {
        set linked 1
      }
    }
    if {$linked} {
      lappend chained [$inst getName]
    }
  }
  if {[llength $chained]} {
    remove_buffers {*}$chained
  }
  utl::report "Rebuffer chains: [llength $chained] cells removed"
}

set block [ord::get_db_block]
remove_rebuffer_chains

# SRAM ANTENNA DIODES
# The SRAM LEFs carry no antenna values, so the router cannot see the gates
# behind their input pins, nor the gates that their outputs drive. A diode is
# placed beside each SRAM input and beside each cell input on an SRAM output.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set ::sram_diodes 0
proc place_diode {block master net box} {
  set inst [odb::dbInst_create $block $master sram_antenna_$::sram_diodes]
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr ::sram_diodes
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      place_diode $block $diode $net [$iterm getBBox]
    } elseif {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
          place_diode $block $diode $net [[$sink getInst] getBBox]
        }
      }
    }
  }
}
utl::report "SRAM antenna diodes: $::sram_diodes"

detailed_placement
check_placement -verbose
global_connect

# REPAIR ON A FIRST GLOBAL ROUTE
# The stock repair reroutes only the changed nets afterwards, and that
# incremental route ended in congestion at the east mouth of the capture
# channel where a full route of the same netlist had none. Repair therefore
# runs here on a first full route, and the flow's own global route then
# routes the repaired netlist from the start.
global_route -congestion_iterations 50 -allow_congestion
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set_dont_use $::env(DONT_USE_CELLS)
repair_design_helper

# Setup repair here buffers long nets, such as those that run round an SRAM,
# but from buf_4 up: with buf_1 allowed, the move strung twelve buf_1 cells
# on a lane twiddle path in route-3 (-0.536 ns at global route), and removing
# such chains after this repair crashes the global router. Without the move,
# lane 1's W32 multiplier, whose nets run round the lower capture buffer,
# stayed at -0.834 ns here and came to -1.594 ns routed (trial clock-fix-1);
# with it, at -0.541 ns and -0.980 ns (trial grt-buffer), and with the
# capture channel kept clear at the macro placement as well, at +0.101 ns and
# +0.374 ns (trial channel-buffer).
set_dont_use [concat $::env(DONT_USE_CELLS) sg13g2_buf_1 sg13g2_buf_2]
repair_timing -setup -sequence unbuffer,sizeup,swap,buffer,clone,split -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -repair_tns 100 -verbose
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use {sg13g2_buf_1 sg13g2_buf_2}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
global_connect
