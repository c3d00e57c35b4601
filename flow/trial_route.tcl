# TRIAL GLOBAL ROUTE
# Global routing of the placed database, for overflow and congestion only.
# Nothing is written back.
read_db [file join $::env(RESULTS_DIR) 3_place.odb]
source [file join [file dirname [info script]] fastroute.tcl]

# SRAM NET SPAN
# Half-perimeter length of the nets on each SRAM's signal pins.
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set total 0.0
  set longest 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set xs {}
    set ys {}
    foreach other [$net getITerms] {
      set box [$other getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    set total [expr {$total + $span}]
    set longest [expr {max($longest, $span)}]
    incr count
  }
  utl::report [format "SRAM nets %-32s %4d nets, %9.0f um in all, longest %6.0f um" [$inst getName] $count $total $longest]
}
global_route -allow_congestion -verbose \
  -congestion_report_file [file join $::env(REPORTS_DIR) trial_route_congestion.rpt]
utl::report "Trial route done"
if {[info exists ::env(TRIAL_ROUTE_IMAGE)]} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  set die [[ord::get_db_block] getDieArea]
  save_image -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}] \
    -width 1600 $::env(TRIAL_ROUTE_IMAGE)
}
