# Feeds the flow guards one broken input, named by GUARD_FAULT, on the placed
# design in memory. With GUARD_FAULT=none every guard must pass. With any
# other value the named guard must stop, and the script then exits with 3,
# so that a fault in the script itself (exit 1) is not taken for the guard.
set project [file normalize [file join [file dirname [info script]] ../..]]
set ::env(FLOW_DIR) [file join $project flow]
set flow_sdc [file join $project constraints flow.sdc]
set fault $::env(GUARD_FAULT)
set scratch $::env(FAULT_DIR)
file mkdir $scratch

read_db [file join $::env(RESULTS_DIR) 3_place.odb]
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
source [file join $::env(FLOW_DIR) guards.tcl]
set block [ord::get_db_block]

proc expect_stop {script} {
  if {[catch {uplevel 1 $script} message]} {
    puts "guard stopped: $message"
    exit 3
  }
}

proc keepout_box {block} {
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
      return [$blockage getBBox]
    }
  }
  error "keep-out blockage not found"
}

switch $fault {
  none {
    read_constraints_strict $flow_sdc
    check_unconstrained_endpoints 1 {}
    check_macros 20 3.78
    check_supplies $scratch
  }
  unmatched {
    # A false path to a register that the netlist does not have
    set broken [file join $scratch unmatched.sdc]
    set handle [open $broken w]
    puts $handle "source $flow_sdc"
    puts $handle "set_false_path -to \[get_pins u_fll/no_such_register/D\]"
    close $handle
    expect_stop {read_constraints_strict $broken}
  }
  unconstrained {
    # A copy of the functional constraints without the LO output delays
    set handle [open [file join $project constraints func.sdc]]
    set text [read $handle]
    close $handle
    set broken [file join $scratch unconstrained.sdc]
    set handle [open $broken w]
    foreach line [split $text "\n"] {
      if {![string match "set_output_delay*lo_word*" $line]} {
        puts $handle $line
      }
    }
    puts $handle "unset_case_analysis \[get_ports scan_en\]"
    close $handle
    read_constraints_strict $broken
    expect_stop {check_unconstrained_endpoints 1 {}}
  }
  macro {
    # One lane strip moved 1.002 um east: off the manufacturing grid and into the halo
    # of the strip beside it
    set strip [$block findInst u_lane_0/u_delay_64/u_macro]
    set box [$strip getBBox]
    $strip setPlacementStatus PLACED
    $strip setLocation [expr {[$box xMin] + [ord::microns_to_dbu 1.002]}] [$box yMin]
    $strip setPlacementStatus FIRM
    expect_stop {check_macros 20 3.78}
  }
  supply {
    # One standard cell moved into the keep-out, where no rail runs
    set keepout [keepout_box $block]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "CORE"} {
        $inst setLocation [expr {([$keepout xMin] + [$keepout xMax]) / 2}] [expr {([$keepout yMin] + [$keepout yMax]) / 2}]
        puts "moved [$inst getName] into the keep-out"
        break
      }
    }
    expect_stop {check_supplies $scratch}
  }
  default {
    error "GUARD_FAULT is $fault, not none, unmatched, unconstrained, macro or supply"
  }
}
puts "guards passed with GUARD_FAULT=$fault"
