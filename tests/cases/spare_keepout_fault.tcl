# A deliberately broken copy of the placed database, on which the floorplan
# check must fail its spare placement item: one spare group moved into the
# keep-out.
set fault_dir $::env(FAULT_DIR)
file mkdir $fault_dir
file copy -force [file join $::env(RESULTS_DIR) 1_synth.odb] $fault_dir
file copy -force [file join $::env(RESULTS_DIR) scan_chains.tsv] $fault_dir

read_db [file join $::env(RESULTS_DIR) 3_place.odb]
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    set keepout [$blockage getBBox]
  }
}
set group ""
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^(spare_grid_g[0-9]+)_} [$inst getName] -> name]} {
    continue
  }
  if {$group eq ""} {
    set group $name
  }
  if {$name eq $group} {
    $inst setLocation [expr {([$keepout xMin] + [$keepout xMax]) / 2 + $moved * 4800}] [expr {([$keepout yMin] + [$keepout yMax]) / 2}]
    incr moved
  }
}
if {!$moved} {
  error "no spare group found"
}
puts "moved $moved cells of $group into the keep-out"
write_db [file join $fault_dir 3_place.odb]
