# SCAN CHAINS
set stitched [expr {[info exists ::env(SCAN_STITCH_TCL)] && $::env(SCAN_STITCH_TCL) ne ""}]
if {$stitched} {
  source $::env(SCAN_STITCH_TCL)
} else {
  utl::warn FLW 901 "SCAN_STITCH_TCL is empty: scan chains are left unstitched"
}

# GUARDS
source $::env(FLOW_DIR)/guards.tcl
check_unconstrained_endpoints $stitched $::env(INSERTED_PORTS)
check_macros $::env(MACRO_HALO) 3.78

# SPARE CELLS
# After the guards, since the spare flops' tied clocks leave their data pins
# untimed.
source $::env(FLOW_DIR)/spares.tcl
