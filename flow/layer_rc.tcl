# WIRE PARASITICS BY CORNER
# Sign-off extracts the slow corner with 1.12 times the nominal wire
# capacitance and the fast corner with 0.88 times. The platform's estimates
# are nominal, so each corner gets its own copy scaled the same way.
set platform_rc [file join $::env(PLATFORM_DIR) setRC.tcl]
source $platform_rc

set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
set handle [open $platform_rc]
set lines [split [read $handle] "\n"]
close $handle
foreach corner $::env(CORNERS) {
  set scale [dict get $capacitance_scale $corner]
  foreach line $lines {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command arguments]} {
      continue
    }
    set index [lsearch -exact $arguments -capacitance]
    if {$index < 0} {
      continue
    }
    lset arguments [expr {$index + 1}] [expr {$scale * [lindex $arguments [expr {$index + 1}]]}]
    $command {*}$arguments -corner $corner
  }
}

# Clock nets are estimated as Metal4 wires. With the platform's clock
# estimate the tree step read a register spread of 1.04 ns where the routed
# tree had 0.59 ns, and timing repair after the tree worked from the wrong
# latencies.
foreach corner $::env(CORNERS) {
  set_wire_rc -clock -layer Metal4 -corner $corner
}
