# Dummy loads of the clock tree as inverters
#
# The tree builder slows a light leaf net with a dummy load: a cell whose
# input hangs on the net and whose output drives nothing. It takes the cell
# whose input capacitance best fits the load it wants, buffers included, so
# a buf_16 stands where about 17 fF was wanted. An unloaded buffer still
# switches its own output stage every cycle: at the typical corner a buf_16
# dummy load drew 16.8 uW, a buf_8 8.4 uW and a buf_4 4.4 uW, against 1.1 uW
# for an inv_4 (run record release_10). Each buffer dummy load is replaced
# here by one or two inverters whose input capacitance adds up closest to
# the buffer's, so the leaf net keeps its load and its delay. The balance
# steps that follow measure the tree as it then stands.

# Input capacitance of a cell's pin A, in pF, from the liberty loaded first
proc clock_load_input_cap {master} {
  set pins [get_lib_pins */$master/A]
  if {![llength $pins]} {
    error "no liberty pin A for $master"
  }
  set cap [get_property [lindex $pins 0] capacitance]
  if {$cap eq "" || ![string is double -strict $cap]} {
    error "no input capacitance for $master/A"
  }
  return $cap
}

# The one or two cells of $inverters whose input capacitances add up
# closest to $cap; one cell where one fits as well
proc clock_load_choice {cap inverters} {
  set best {}
  set best_err 1e9
  set caps [dict create]
  foreach inv $inverters {
    dict set caps $inv [clock_load_input_cap $inv]
  }
  foreach a $inverters {
    set err [expr {abs([dict get $caps $a] - $cap)}]
    if {$err < $best_err - 1e-6} {
      set best [list $a]
      set best_err $err
    }
  }
  foreach a $inverters {
    foreach b $inverters {
      if {[lsearch $inverters $b] < [lsearch $inverters $a]} continue
      set err [expr {abs([dict get $caps $a] + [dict get $caps $b] - $cap)}]
      if {$err < $best_err - 1e-6} {
        set best [list $a $b]
        set best_err $err
      }
    }
  }
  return [list $best $best_err]
}

# Replaces every buffer among the dummy loads (instances named clkload*
# whose output drives nothing) by inverters from $inverters. The first
# inverter keeps the buffer's name and place; a second one stands beside it,
# inside the buffer's old footprint, and the detailed placement that follows
# the tree step legalizes both.
proc replace_dummy_load_buffers {inverters} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set replaced 0
  set before 0.0
  set after 0.0
  set choices [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkload* $name]} continue
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master]} continue
    set in_net ""
    foreach it [$inst getITerms] {
      set mterm [$it getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set net [$it getNet]
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {$net ne "NULL"} {
          foreach other [$net getITerms] {
            if {[$other isInputSignal]} {
              error "dummy load $name drives [[$other getInst] getName]"
            }
          }
          if {[llength [$net getBTerms]]} {
            error "dummy load $name drives a port"
          }
        }
      } elseif {[$mterm getName] eq "A"} {
        set in_net $net
      }
    }
    if {$in_net eq "" || $in_net eq "NULL"} {
      error "dummy load $name has no input net"
    }
    if {![dict exists $choices $master]} {
      dict set choices $master [clock_load_choice [clock_load_input_cap $master] $inverters]
    }
    lassign [dict get $choices $master] cells err
    set loc [$inst getLocation]
    set x [lindex $loc 0]
    set y [lindex $loc 1]
    set orient [$inst getOrient]
    set width [[$inst getMaster] getWidth]
    set out_net ""
    foreach it [$inst getITerms] {
      if {[[$it getMTerm] getIoType] eq "OUTPUT" && [$it getNet] ne "NULL"} {
        set out_net [$it getNet]
      }
    }
    set before [expr {$before + [clock_load_input_cap $master]}]
    odb::dbInst_destroy $inst
    if {$out_net ne "" && ![llength [$out_net getITerms]] && ![llength [$out_net getBTerms]]} {
      odb::dbNet_destroy $out_net
    }
    set used 0
    set index 0
    foreach cell $cells {
      set new_master [$db findMaster $cell]
      if {$new_master eq "NULL"} {
        error "no master $cell"
      }
      set new_name [expr {$index == 0 ? $name : "${name}_pair"}]
      set new [odb::dbInst_create $block $new_master $new_name]
      $new setOrient $orient
      $new setLocation [expr {$x + $used}] $y
      $new setPlacementStatus PLACED
      set used [expr {$used + [$new_master getWidth]}]
      [$new findITerm A] connect $in_net
      set after [expr {$after + [clock_load_input_cap $cell]}]
      incr index
    }
    if {$used > $width} {
      puts "clock loads: $name's inverters are wider than its $master; detailed placement moves them"
    }
    incr replaced
  }
  foreach master [lsort [dict keys $choices]] {
    lassign [dict get $choices $master] cells err
    puts [format "clock loads: %s -> %s (%.2f fF apart)" $master [join $cells " + "] [expr {$err * 1000.0}]]
  }
  puts [format "clock loads: %d buffer dummy loads replaced, input capacitance %.1f fF before and %.1f fF after" \
    $replaced [expr {$before * 1000.0}] [expr {$after * 1000.0}]]
  return $replaced
}
