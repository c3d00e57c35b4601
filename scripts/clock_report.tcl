# Run without CLOCK_CORNER, the script starts one OpenROAD session for each
# corner, because a session with several corners mixes their clock latencies.
set corners {slow typ fast}
if {![info exists ::env(CLOCK_CORNER)]} {
  set failed {}
  foreach corner $corners {
    set ::env(CLOCK_CORNER) $corner
    if {[catch {exec openroad -no_init -no_splash -threads 1 -exit [info script] >@ stdout 2>@ stderr}]} {
      lappend failed $corner
    }
  }
  if {[llength $failed] > 0} {
    puts "clock report: FAIL at [join $failed {, }]"
    exit 1
  }
  puts "clock report: PASS, every target met at the slow corner"
  exit 0
}

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

# TARGETS
set skew_limit 0.200
set offset_limit 0.100
set lead_low 0.300
set lead_high 0.500
set slew_limit 0.750

# CORNER
set corner $::env(CLOCK_CORNER)
switch $corner {
  slow { set cell_corner slow_1p08V_125C ; set sram_corner slow_1p08V_125C }
  typ  { set cell_corner typ_1p20V_25C   ; set sram_corner typ_1p20V_25C }
  fast { set cell_corner fast_1p32V_m40C ; set sram_corner fast_1p32V_m55C }
  default { fail "unknown corner $corner (slow, typ or fast)" }
}
puts "=== corner $corner ==="

# DESIGN AND LIBERTY
foreach name {CLOCK_ODB CLOCK_SDC} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    fail "$name is not set or names no file"
  }
}
read_db $::env(CLOCK_ODB)
set library $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set liberty_files [list $library/sg13g2_stdcell/lib/sg13g2_stdcell_${cell_corner}.lib]
foreach macro [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    [$inst getMaster] getName
  }]] {
  lappend liberty_files $library/sg13g2_sram/lib/${macro}_${sram_corner}.lib
}
foreach file $liberty_files {
  if {![file exists $file]} {
    fail "no Liberty file $file"
  }
  read_liberty $file
}

# PARASITICS
# A directory holds one SPEF a corner, named after the cell corner, as the
# sign-off extraction writes them.
if {[info exists ::env(CLOCK_SPEF_DIR)]} {
  set spef $::env(CLOCK_SPEF_DIR)/${cell_corner}.spef
  if {![file exists $spef]} {
    fail "no SPEF $spef"
  }
  read_spef $spef
  puts "parasitics: $spef"
} elseif {[info exists ::env(CLOCK_SPEF)]} {
  if {![file exists $::env(CLOCK_SPEF)]} {
    fail "no SPEF $::env(CLOCK_SPEF)"
  }
  read_spef $::env(CLOCK_SPEF)
  puts "parasitics: $::env(CLOCK_SPEF), one extraction for every corner"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  puts "note: no SPEF given, parasitics estimated from placement"
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
foreach name {clk aclk} {
  if {[get_clocks -quiet $name] eq ""} {
    fail "the constraints define no clock $name"
  }
  if {![get_property [get_clocks $name] is_propagated]} {
    fail "clock $name is not propagated"
  }
}

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc is_macro {cell} {
  return [string match RM_IHPSG13_* [get_property $cell ref_name]]
}

proc mean {values} {
  if {[llength $values] == 0} {
    fail "mean of an empty set"
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc ns {value} {
  return [format %.3f $value]
}

# Clock pins of a set of register cells
proc clock_pins {cells} {
  set pins {}
  foreach cell $cells {
    set pin [get_pins -quiet -of_objects $cell -filter "is_register_clock==1"]
    if {[llength $pin] != 1} {
      fail "[get_full_name $cell] has [llength $pin] register clock pins"
    }
    lappend pins $pin
  }
  return $pins
}

# Register cells among the startpoints feeding, and the endpoints fed by, pins
proc neighbours {to_pins from_pins} {
  set names {}
  if {[llength $to_pins] > 0} {
    foreach cell [get_fanin -to $to_pins -startpoints_only -only_cells -trace_arcs timing] {
      lappend names [get_full_name $cell]
    }
  }
  if {[llength $from_pins] > 0} {
    foreach cell [get_fanout -from $from_pins -endpoints_only -only_cells -trace_arcs timing] {
      lappend names [get_full_name $cell]
    }
  }
  return [lsort -unique $names]
}

set failures 0
proc judge {ok message} {
  global corner failures
  if {$corner ne "slow"} {
    return
  }
  if {!$ok} {
    puts "FAIL: $message"
    incr failures
  }
}

# REGISTERS BY CLOCK
# Flip-flops only: SRAMs are judged by their lead, and latches (clock gates,
# lockups) by transition alone.
foreach name {clk aclk} {
  set flops($name) {}
  foreach cell [all_registers -clock $name -edge_triggered -cells] {
    if {![is_macro $cell]} {
      lappend flops($name) $cell
    }
  }
  if {[llength $flops($name)] == 0} {
    fail "no flip-flop is clocked by $name"
  }
  foreach cell $flops($name) {
    set domain([get_full_name $cell]) $name
    set flop_object([get_full_name $cell]) $cell
  }
}

# SKEW AND INSERTION DELAY
foreach name {clk aclk} {
  set values {}
  set low ""
  set high ""
  foreach pin [clock_pins $flops($name)] {
    set value [arrival $pin]
    if {$value eq ""} {
      fail "no clock arrival at [get_full_name $pin]"
    }
    lappend values $value
    if {$low eq "" || $value < [lindex $low 1]} {
      set low [list [get_full_name $pin] $value]
    }
    if {$high eq "" || $value > [lindex $high 1]} {
      set high [list [get_full_name $pin] $value]
    }
  }
  set skew [expr {[lindex $high 1] - [lindex $low 1]}]
  set mean_arrival($name) [mean $values]
  puts "$name: [llength $values] flip-flops, insertion delay min [ns [lindex $low 1]] mean [ns $mean_arrival($name)] max [ns [lindex $high 1]] ns"
  puts "$name: skew [ns $skew] ns, between [lindex $low 0] and [lindex $high 0]"
  judge [expr {$skew <= $skew_limit}] "$name skew [ns $skew] ns over [ns $skew_limit] ns"
}

# CLK AND ACLK OFFSET
# A register exchanges data when a timed path joins it to a register of the
# other clock, in either direction.
foreach {name other} {clk aclk aclk clk} {
  set other_data [all_registers -clock $other -edge_triggered -data_pins]
  set other_outputs [all_registers -clock $other -edge_triggered -output_pins]
  set exchange($name) {}
  foreach cell_name [neighbours $other_data $other_outputs] {
    if {[info exists domain($cell_name)] && $domain($cell_name) eq $name} {
      lappend exchange($name) $flop_object($cell_name)
    }
  }
  if {[llength $exchange($name)] == 0} {
    fail "no $name flip-flop exchanges data with $other"
  }
  set exchange_mean($name) [mean [lmap pin [clock_pins $exchange($name)] {arrival $pin}]]
  puts "$name: [llength $exchange($name)] flip-flops exchange data with $other, mean arrival [ns $exchange_mean($name)] ns"
}
set offset [expr {$exchange_mean(clk) - $exchange_mean(aclk)}]
puts "clk to aclk offset at exchanging flip-flops: [ns $offset] ns"
judge [expr {abs($offset) <= $offset_limit}] "clk/aclk offset [ns $offset] ns beyond [ns $offset_limit] ns"

# SRAM LEAD
# Each port of a macro is taken with its own clock pin and the flip-flops on
# paths into its inputs or out of its outputs.
set macros [get_cells -hierarchical -filter "ref_name=~RM_IHPSG13_*" *]
if {[llength $macros] == 0} {
  fail "no SRAM found"
}
foreach macro_cell $macros {
  set macro [get_full_name $macro_cell]
  foreach port {A B} {
    set clock_pin [get_pins -quiet -of_objects $macro_cell -filter "name==${port}_CLK"]
    if {$clock_pin eq ""} {
      continue
    }
    set port_pins [get_pins -quiet -of_objects $macro_cell -filter "name=~${port}_*"]
    set inputs [lmap pin $port_pins {
        if {[get_property $pin direction] ne "input" || $pin eq $clock_pin} continue
        set pin
      }]
    set outputs [lmap pin $port_pins {
        if {[get_property $pin direction] ne "output"} continue
        set pin
      }]
    set interface {}
    foreach cell_name [neighbours $inputs $outputs] {
      if {[info exists domain($cell_name)]} {
        lappend interface $flop_object($cell_name)
      }
    }
    if {[llength $interface] == 0} {
      fail "$macro port $port has no interface flip-flop"
    }
    set macro_arrival [arrival $clock_pin]
    set register_mean [mean [lmap pin [clock_pins $interface] {arrival $pin}]]
    set lead [expr {$register_mean - $macro_arrival}]
    puts "$macro/${port}_CLK: arrival [ns $macro_arrival] ns, [llength $interface] interface flip-flops at mean [ns $register_mean] ns, lead [ns $lead] ns"
    judge [expr {$lead >= $lead_low && $lead <= $lead_high}] "$macro/${port}_CLK lead [ns $lead] ns outside [ns $lead_low] to [ns $lead_high] ns"
  }
}

# CLOCK TREE TRANSITION
# The tree is walked from each clock source through every cell whose output
# carries a clock (buffers, inverters, gates), down to register and macro clock
# pins. Every corner is judged here, not only the slow one.
set block [ord::get_db_block]
set visited [dict create]
set pending {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend pending $source
  }
}
set tree_pins {}
while {[llength $pending] > 0} {
  set pin [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  set pin_name [get_full_name $pin]
  if {[dict exists $visited $pin_name]} {
    continue
  }
  dict set visited $pin_name 1
  lappend tree_pins $pin

  # The timer gives no net of a port, so the database names it.
  if {[get_property $pin is_port]} {
    set net_name [[[$block findBTerm $pin_name] getNet] getName]
    set net [get_nets [string map {[ \\[ ] \\]} $net_name]]
  } elseif {[get_property $pin direction] eq "input"} {
    if {[get_property $pin is_register_clock]} {
      continue
    }
    foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction==output"] {
      if {[llength [get_property $output clocks]] > 0} {
        lappend pending $output
      }
    }
    continue
  } else {
    # Dummy loads that the tree builder adds drive no net.
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
  }
  foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
    lappend pending $load
  }
}
set worst_slew 0.0
set worst_pin ""
set over 0
foreach pin $tree_pins {
  set slew [get_property $pin slew_max]
  if {$slew eq ""} {
    fail "no transition at [get_full_name $pin]"
  }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $slew_limit} {
    puts "FAIL: transition [ns $slew] ns at [get_full_name $pin] over [ns $slew_limit] ns"
    incr over
  }
}
puts "clock tree: [llength $tree_pins] pins, worst transition [ns $worst_slew] ns at $worst_pin"
set missed 0
foreach name {clk aclk} {
  foreach pin [clock_pins $flops($name)] {
    if {![dict exists $visited [get_full_name $pin]]} {
      incr missed
    }
  }
}
if {$missed > 0} {
  fail "the tree walk missed $missed flip-flop clock pins"
}
incr failures $over

if {$failures > 0} {
  puts "corner $corner: $failures targets missed"
  exit 1
}
puts "corner $corner: done"
exit 0
