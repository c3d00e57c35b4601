# A deliberately broken copy of the placed database and flow settings, on
# which the floorplan check must fail: a cell moved into the keep-out, a lane
# strip turned with its pins against the core edge, and Metal6 allowed.
set fault_dir $::env(FAULT_DIR)
file mkdir $fault_dir
file copy -force [file join $::env(RESULTS_DIR) 1_synth.odb] $fault_dir

read_db [file join $::env(RESULTS_DIR) 3_place.odb]
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    set keepout [$blockage getBBox]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    $inst setLocation [expr {([$keepout xMin] + [$keepout xMax]) / 2}] [expr {([$keepout yMin] + [$keepout yMax]) / 2}]
    puts "moved [$inst getName] into the keep-out"
    break
  }
}
set strip [$block findInst u_lane_0/u_delay_32/u_macro]
set box [$strip getBBox]
$strip setPlacementStatus PLACED
$strip setOrient MX
$strip setLocation [$box xMin] [$box yMin]
puts "turned [$strip getName] to MX"
write_db [file join $fault_dir 3_place.odb]

set source [open [file join [file dirname [info script]] ../../flow/config.mk]]
set text [read $source]
close $source
regsub -line {^export MAX_ROUTING_LAYER = .*$} $text {export MAX_ROUTING_LAYER = TopMetal1} text
set copy [open [file join $fault_dir config.mk] w]
puts -nonewline $copy $text
close $copy
puts "wrote MAX_ROUTING_LAYER = TopMetal1"
