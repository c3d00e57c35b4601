set stage $::env(POWER_STAGE)
set out_dir $::env(POWER_DIR)
file mkdir $out_dir
if {[lsearch -exact {cts grt final} $stage] < 0} {
  error "power estimate: stage '$stage' is none of cts, grt, final"
}
foreach name {POWER_ODB POWER_ACTIVITY} {
  if {![file isfile $::env($name)]} {
    error "power estimate: $name file $::env($name) is missing"
  }
}

# DESIGN AT THE TYPICAL CORNER
suppress_message STA 1212
foreach library $::env(POWER_LIBERTY) {
  read_liberty $library
}
read_db $::env(POWER_ODB)
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# The stages take the flow's own wire estimates at the typical corner
# (nominal layer RC, clock nets as Metal4 wires).
if {$stage eq "final"} {
  if {![file isfile $::env(POWER_SPEF)]} {
    error "power estimate: extraction $::env(POWER_SPEF) is missing"
  }
  read_spef $::env(POWER_SPEF)
} else {
  source [file join $::env(PLATFORM_DIR) setRC.tcl]
  set_wire_rc -clock -layer Metal4
  if {$stage eq "grt"} {
    if {![grt::have_routes]} {
      error "power estimate: $::env(POWER_ODB) holds no global route"
    }
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# ACTIVITY
# Rows marked 'clock' are copies of a free-running clock whose simulated
# trace was short. They keep the activity of their clock definition.
set handle [open $::env(POWER_ACTIVITY)]
gets $handle header
if {$header ne "pin\tdensity\tduty"} {
  error "power estimate: $::env(POWER_ACTIVITY) has no header line"
}
set annotated [dict create]
set missing 0
set from_clock 0
set line_number 1
while {[gets $handle line] >= 0} {
  incr line_number
  if {[llength [set fields [split $line "\t"]]] != 3} {
    error "power estimate: line $line_number of $::env(POWER_ACTIVITY) not understood"
  }
  lassign $fields name density duty
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    incr missing
    continue
  }
  dict set annotated $name 1
  if {$density eq "clock"} {
    incr from_clock
  } elseif {[string is double -strict $density] && [string is double -strict $duty]} {
    sta::set_power_pin_activity $pin $density $duty
  } else {
    error "power estimate: line $line_number of $::env(POWER_ACTIVITY) not understood"
  }
}
close $handle
puts "activity rows: [dict size $annotated] pins found ($from_clock from their clock), $missing not in this netlist"

# ANNOTATION COVER
# Every net with a driver counts. A net is covered when its driver pin or
# input port has a row. The database keeps the escapes of the flat names
# (adc_word\[0\]), the table does not.
set block [ord::get_db_block]
set driven 0
set covered 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact {POWER GROUND} [$net getSigType]] >= 0} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      break
    }
  }
  if {$driver eq ""} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver [string map {\\ ""} [$bterm getName]]
      }
    }
  }
  if {$driver eq ""} {
    continue
  }
  incr driven
  if {[dict exists $annotated $driver]} {
    incr covered
  }
}
if {$driven == 0} {
  error "power estimate: no driven net in $::env(POWER_ODB)"
}
set cover [expr {double($covered) / $driven}]
puts [format "activity cover: %d of %d driven nets (%.1f%%)" $covered $driven [expr {100.0 * $cover}]]
if {$cover < $::env(POWER_MIN_COVER)} {
  error [format "power estimate: activity covers %.1f%% of the driven nets, under %.1f%%" \
    [expr {100.0 * $cover}] [expr {100.0 * $::env(POWER_MIN_COVER)}]]
}

# POWER BY INSTANCE
# Clock network: clock gates and every cell with a pin on the propagated
# clock, apart from registers and macros, so that the dummy loads and pads of
# the tree count with it.
set scene [sta::cmd_scene]
set groups {clock sequential macro combinational}
foreach group $groups {
  dict set total $group 0.0
  dict set count $group 0
}
set tree_sizes {buf_16 buf_8 buf_4 buf_2 other}
foreach size $tree_sizes {
  dict set tree_power $size 0.0
  dict set tree_count $size 0
}
set table [open [file join $out_dir instances.tsv] w]
puts $table "instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach instance [get_cells *] {
  set cell [get_property $instance ref_name]
  if {[string match RM_IHPSG13_* $cell]} {
    set group macro
  } elseif {[string match sg13g2_slgcp_* $cell]} {
    set group clock
  } elseif {[regexp {^sg13g2_(s?dfr|dll|dlh)} $cell]} {
    set group sequential
  } else {
    set group combinational
    foreach pin [get_pins -of_objects $instance] {
      if {[sta::is_clock $pin]} {
        set group clock
        break
      }
    }
  }
  lassign [sta::instance_power $instance $scene] internal switching leakage power
  puts $table "[get_full_name $instance]\t$cell\t$group\t$internal\t$switching\t$leakage\t$power"
  dict set total $group [expr {[dict get $total $group] + $power}]
  dict incr count $group
  if {$group eq "clock"} {
    set size other
    regexp {^sg13g2_(buf_(?:16|8|4|2))$} $cell -> size
    dict set tree_power $size [expr {[dict get $tree_power $size] + $power}]
    dict incr tree_count $size
  }
}
close $table

# REPORT
set sum 0.0
foreach group $groups {
  set sum [expr {$sum + [dict get $total $group]}]
}
set report [open [file join $out_dir power.rpt] w]
puts $report "Power estimate, stage $stage, typical corner"
puts $report "database $::env(POWER_ODB)"
puts $report "activity $::env(POWER_ACTIVITY)"
puts $report [format "activity cover %.1f%% of %d driven nets" [expr {100.0 * $cover}] $driven]
puts $report ""
puts $report [format "%-16s %9s %9s" group cells mW]
foreach group $groups {
  puts $report [format "%-16s %9d %9.2f" $group [dict get $count $group] [expr {1e3 * [dict get $total $group]}]]
}
puts $report [format "%-16s %9d %9.2f" total [llength [get_cells *]] [expr {1e3 * $sum}]]
puts $report ""
puts $report "Clock network by cell"
foreach size $tree_sizes {
  puts $report [format "%-16s %9d %9.2f" $size [dict get $tree_count $size] [expr {1e3 * [dict get $tree_power $size]}]]
}
puts $report ""
close $report
report_power -digits 4 >> [file join $out_dir power.rpt]
puts [format "POWER ESTIMATE %s total %.2f mW" $stage [expr {1e3 * $sum}]]
