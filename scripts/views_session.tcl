# LIBERTY OF ONE CORNER
# Standard cells come from the platform, as the flow and sign-off read them,
# and every SRAM view from the PDK, as in the flow's settings. VIEWS_MACROS
# names the SRAM masters.
proc read_corner_libraries {corner} {
  switch $corner {
    slow { set cell_corner slow_1p08V_125C ; set sram_corner slow_1p08V_125C }
    typ  { set cell_corner typ_1p20V_25C   ; set sram_corner typ_1p20V_25C }
    fast { set cell_corner fast_1p32V_m40C ; set sram_corner fast_1p32V_m55C }
    default { error "unknown corner $corner (slow, typ or fast)" }
  }
  set files [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_${cell_corner}.lib]
  foreach macro $::env(VIEWS_MACROS) {
    lappend files $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_${sram_corner}.lib
  }
  foreach file $files {
    if {![file exists $file]} {
      error "no Liberty file $file"
    }
    read_liberty $file
  }
}

# TIMING CHECKS
# OpenSTA leaves recovery, removal and clock gating checks out unless asked.
# Sign-off times them, and so does every session here.
proc enable_all_checks {} {
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
}

# LEF OF THE CELLS
proc read_cell_lefs {} {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
  read_lef $platform/sg13g2_tech.lef
  read_lef $platform/sg13g2_stdcell.lef
  foreach macro $::env(VIEWS_MACROS) {
    read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/${macro}.lef
  }
}

# QUIET COMMANDS
# OpenSTA reports a query that matches nothing, a pin that a parasitic file
# names but the netlist lacks, and much else only as a warning, and goes on.
# Here every warning or error stops the script.
proc run_quietly {what script} {
  utl::redirectStringBegin
  set failed [catch {uplevel #0 $script} message]
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  if {$failed} {
    error "$what failed: $message"
  }
  set complaints [regexp -all -inline -line {^.*(?:\[WARNING|\[ERROR|Warning:|Error:).*$} $text]
  if {[llength $complaints]} {
    error "$what gave [llength $complaints] warnings or errors, first: [lindex $complaints 0]"
  }
  return $text
}

# ENVIRONMENT
proc require_files {args} {
  foreach name $args {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
      error "$name is not set or names no file"
    }
  }
}

proc require_settings {args} {
  foreach name $args {
    if {![info exists ::env($name)]} {
      error "$name is not set"
    }
  }
}

# FINAL LAYOUT AT ONE CORNER
# VIEWS_ODB with the Liberty of VIEWS_CORNER and the flow's extraction
# (VIEWS_SPEF) scaled to that corner, whose copies go to VIEWS_SCRATCH.
# Returns the corner.
set corner_parasitics [file normalize [file join [file dirname [info script]] .. flow corner_parasitics.tcl]]

proc read_corner_layout {} {
  require_files VIEWS_ODB VIEWS_SPEF
  require_settings VIEWS_CORNER VIEWS_SCRATCH
  set view_corner $::env(VIEWS_CORNER)
  define_corners $view_corner
  enable_all_checks
  read_corner_libraries $view_corner
  read_db $::env(VIEWS_ODB)

  set ::env(CORNER_SPEF) $::env(VIEWS_SPEF)
  set ::env(CORNER_SPEF_DIR) $::env(VIEWS_SCRATCH)
  set ::env(CORNERS) $view_corner
  source $::corner_parasitics
  return $view_corner
}
