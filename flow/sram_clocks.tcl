# SRAM clock pins: taken off before the tree, hung on an upper tree net
# after it. The lead is the mean clock arrival at the SRAM's interface
# registers minus the arrival at its clock pin, at the slow corner.

source $::env(FLOW_DIR)/pin_direction.tcl

proc sram_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {$name in {A_CLK B_CLK}} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc disconnect_sram_clocks {} {
  set block [ord::get_db_block]
  set saved {}
  foreach iterm [sram_clock_pins] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no clock net"
    }
    lappend saved [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
  odb::dbStringProperty_create $block sram_clock_pins $saved
  utl::report "SRAM clock pins taken off the tree: [llength $saved]"
}

# Clock arrival at a pin, latest over the corners loaded (the slow one).
proc clock_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc pin_of {cell pin_name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $pin_name} {
      return $pin
    }
  }
  error "no pin $pin_name on [get_full_name $cell]"
}

# Registers whose data goes into or comes out of one port of an SRAM
proc interface_registers {inst_name port} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells $inst_name]] {
    set name [get_property $pin lib_pin_name]
    if {[string match ${port}_* $name] && ![string match *BIST* $name] && ![string match *CLK $name] &&
        ![string match *DLY $name]} {
      lappend pins $pin
    }
  }
  lassign [pins_by_direction $pins] inputs outputs
  set registers [dict create]
  foreach pin [concat [get_fanin -to $inputs -startpoints_only -flat] \
                      [get_fanout -from $outputs -endpoints_only -flat]] {
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set master [[sta::sta_to_db_inst $cell] getMaster]
    if {![$master isBlock] && [$master isSequential]} {
      dict set registers [get_full_name $cell] $cell
    }
  }
  # Name order, so that the arrivals are summed in the same order in every run
  return [lmap name [lsort [dict keys $registers]] {dict get $registers $name}]
}

# Each port of an SRAM with its clock pin and interface registers. The two
# ports of a macro share a driver but are judged alone, as the clock report
# judges them.
proc sram_ports {inst_name pins} {
  set ports {}
  foreach pair $pins {
    set pin_name [lindex $pair 0]
    set port [string index $pin_name 0]
    set registers [interface_registers $inst_name $port]
    if {![llength $registers]} {
      error "$inst_name port $port has no interface registers"
    }
    lappend ports [list $port [pin_of [get_cells $inst_name] $pin_name] $registers]
  }
  return $ports
}

proc sram_port_leads {ports} {
  return [lmap entry $ports {
      lassign $entry port sram_pin registers
      expr {[mean_register_arrival $registers] - [clock_arrival $sram_pin]}
    }]
}

proc worst_lead_error {leads target_lead} {
  set worst 0.0
  foreach lead $leads {
    set worst [expr {max($worst, abs($lead - $target_lead))}]
  }
  return $worst
}

proc mean_register_arrival {registers} {
  set sum 0.0
  foreach cell $registers {
    set sum [expr {$sum + [clock_arrival [pin_of $cell CLK]]}]
  }
  return [expr {$sum / [llength $registers]}]
}

# Nets of the tree below a root net, down to the registers, and not into
# another clock gate's branch. Each entry is the net, the timing pin that
# drives it and that pin's place. The port's own net is left out.
proc tree_nets {root} {
  set found {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lappend found [list $net [pin_of [get_cells [[$driver getInst] getName]] [[$driver getMTerm] getName]] \
        [center_of [$driver getBBox]]]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      set output [[$iterm getInst] findITerm X]
      if {[$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
  return $found
}

proc center_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc taken_sram_clocks {} {
  set property [odb::dbStringProperty_find [ord::get_db_block] sram_clock_pins]
  if {$property eq "NULL"} {
    error "no SRAM clock pins were taken off the tree"
  }
  set by_inst [dict create]
  foreach entry [$property getValue] {
    lassign $entry inst_name pin_name net_name
    dict lappend by_inst $inst_name [list $pin_name $net_name]
  }
  return $by_inst
}

# SRAM CLOCK DRIVERS
# Each SRAM's clock pins hang on a buffer of their own, placed at the pins.
# Its input goes to a tree net below the net that the pins came from, and
# its size sets the lead to within a few ps of the target. A tree net alone
# gave leads from 0.282 to 0.476 ns at the tree step of release-4, since the
# net arrivals step by a whole buffer. The routed rounds resize the driver
# again on the extraction. The buffers differ by about 30 ps, and the two
# delay cells add about 0.12 and 0.21 ns, with a transition of 0.15 ns at the
# SRAM pins: in run spares-2 a lane SRAM led by 0.485 ns with no later tree
# net in reach, and only a slower driver could take it back. The longest
# delay cell (about 0.6 ns) is a choice as well, for a macro whose registers
# hang late.
set ::sram_driver_masters {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1
  sg13g2_dlygate4sd3_1}

proc sram_driver_name {inst_name} {
  return clkdrv_[string map {/ _} [file dirname $inst_name]]
}

proc sram_clock_driver {inst_name pins} {
  set block [ord::get_db_block]
  set name [sram_driver_name $inst_name]
  set driver [$block findInst $name]
  if {$driver ne "NULL"} {
    return $driver
  }
  set inst [$block findInst $inst_name]
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$driver findITerm X] connect $net
  foreach pair $pins {
    set iterm [$inst findITerm [lindex $pair 0]]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
  lassign [center_of [[$inst findITerm [lindex $pins 0 0]] getBBox]] x y
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  return $driver
}

# Driver delay of each size, from the clock input to the SRAM pin, measured
# on the first SRAM once its driver hangs on a net.
proc sram_driver_delays {driver sram_pin} {
  set delays [dict create]
  set original [[$driver getMaster] getName]
  foreach master $::sram_driver_masters {
    replace_cell [$driver getName] $master
    dict set delays $master [expr {[clock_arrival $sram_pin] - [clock_arrival [pin_of [get_cells [$driver getName]] A]]}]
  }
  replace_cell [$driver getName] $original
  return $delays
}

# Leads of an SRAM's ports with the driver at each size; the size whose
# worst port lies nearest the target is kept.
proc size_sram_driver {driver ports target_lead} {
  set best ""
  set best_error inf
  foreach master $::sram_driver_masters {
    replace_cell [$driver getName] $master
    set leads [sram_port_leads $ports]
    set error [worst_lead_error $leads $target_lead]
    if {$error < $best_error} {
      set best $master
      set best_error $error
      set best_leads $leads
    }
  }
  replace_cell [$driver getName] $best
  return [list $best $best_leads]
}

# The driver's input goes to the nearest tree net whose arrival gives a lead
# within the inner window at some driver size, with no net beyond the fanout
# limit. Without one, the net and size nearest the target win, with a
# penalty for distance. Pad nets are left out: a pad is a small cell sized
# for the one tree cell beside it, and an SRAM driver's wire on it made its
# subtree 0.33 ns late at the tree step.
proc connect_sram_clocks {target_lead distance_weight max_fanout inner_low inner_high} {
  set block [ord::get_db_block]
  set taken [taken_sram_clocks]
  set delays ""
  set chosen {}
  dict for {inst_name pins} $taken {
    set inst [$block findInst $inst_name]
    set driver [sram_clock_driver $inst_name $pins]
    set input [$driver findITerm A]
    set sram_pin [pin_of [get_cells $inst_name] [lindex $pins 0 0]]
    set ports [sram_ports $inst_name $pins]
    if {$delays eq ""} {
      if {[$input getNet] eq "NULL"} {
        $input connect [$block findNet [lindex $pins 0 1]]
      }
      estimate_parasitics -placement
      set delays [sram_driver_delays $driver $sram_pin]
      utl::report "SRAM clock drivers: [join [lmap {master delay} $delays {format {%s %.3f} $master $delay}] {, }] ns"
    }
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    set register_means [lmap entry $ports {mean_register_arrival [lindex $entry 2]}]
    lassign [center_of [$driver getBBox]] pin_x pin_y

    set best ""
    set best_cost inf
    set inside ""
    set inside_distance inf
    foreach candidate [tree_nets [$block findNet [lindex $pins 0 1]]] {
      lassign $candidate net driver_pin place
      if {[llength [$net getITerms]] + 1 > $max_fanout + 1 ||
          [regexp {^clk(drv|pad)_} [get_full_name [get_cells -of_objects $driver_pin]]]} {
        continue
      }
      lassign $place x y
      set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
      foreach {master delay} $delays {
        set leads [lmap mean $register_means {expr {$mean - [clock_arrival $driver_pin] - $delay}}]
        if {[tcl::mathfunc::min {*}$leads] >= $inner_low && [tcl::mathfunc::max {*}$leads] <= $inner_high &&
            $distance < $inside_distance} {
          set inside $net
          set inside_distance $distance
        }
        set cost [expr {[worst_lead_error $leads $target_lead] + $distance_weight * $distance}]
        if {$cost < $best_cost} {
          set best $net
          set best_cost $cost
        }
      }
    }
    if {$inside ne ""} {
      set best $inside
    }
    if {$best eq ""} {
      error "no tree net can take the clock driver of $inst_name"
    }
    $input connect $best
    lappend chosen [list $inst_name $driver $ports]
  }

  estimate_parasitics -placement
  foreach entry $chosen {
    lassign $entry inst_name driver ports
    lassign [size_sram_driver $driver $ports $target_lead] master leads
    utl::report [format "SRAM clock %s: %s on %s, leads %s ns" $inst_name $master \
      [[[$driver findITerm A] getNet] getName] [join [lmap lead $leads {format %.3f $lead}] /]]
  }
}

# Lead of every SRAM, written to a report of the stage.
proc report_sram_clocks {stage lead_low lead_high} {
  set block [ord::get_db_block]
  set report [open [file join $::env(REPORTS_DIR) ${stage}_sram_clocks.rpt] w]
  puts $report "SRAM clock lead over the interface registers, slow corner, ns (target $lead_low to $lead_high)"
  puts $report [format "%-32s %4s %-40s %8s %8s %6s %7s" sram port driver pin registers count lead]
  set outside 0
  dict for {inst_name pins} [taken_sram_clocks] {
    set driver [$block findInst [sram_driver_name $inst_name]]
    foreach entry [sram_ports $inst_name $pins] {
      lassign $entry port sram_pin registers
      set pin_arrival [clock_arrival $sram_pin]
      set register_mean [mean_register_arrival $registers]
      set lead [expr {$register_mean - $pin_arrival}]
      if {$lead < $lead_low || $lead > $lead_high} {
        incr outside
      }
      if {$driver ne "NULL"} {
        set source "[string range [[$driver getMaster] getName] 7 end] on [[[$driver findITerm A] getNet] getName]"
      } else {
        set source [[[[$block findInst $inst_name] findITerm ${port}_CLK] getNet] getName]
      }
      puts $report [format "%-32s %4s %-40s %8.3f %8.3f %6d %7.3f" $inst_name $port $source \
        $pin_arrival $register_mean [llength $registers] $lead]
      utl::report [format "SRAM clock %s port %s: lead %.3f ns over %d registers" $inst_name $port $lead [llength $registers]]
    }
  }
  close $report
  if {$outside} {
    utl::warn FLW 902 "$outside SRAM ports lead their registers by less than $lead_low or more than $lead_high ns"
  }
}


# The clock drivers off their tree nets again, so that they can be hung anew
# once the tree below them has changed
proc release_sram_clocks {} {
  set block [ord::get_db_block]
  dict for {inst_name pins} [taken_sram_clocks] {
    set driver [$block findInst [sram_driver_name $inst_name]]
    if {$driver eq "NULL"} {
      error "$inst_name has no clock driver to release"
    }
    set input [$driver findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
  }
}
