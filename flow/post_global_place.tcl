# SCAN CHAINS
if {[info exists ::env(SCAN_STITCH_TCL)] && $::env(SCAN_STITCH_TCL) ne ""} {
  source $::env(SCAN_STITCH_TCL)
} else {
  utl::warn FLW 901 "SCAN_STITCH_TCL is empty: scan chains are left unstitched"
}
