# A deliberately broken copy of the final database, on which the floorplan
# check must fail: one signal net gets an extra wire segment on TopMetal1.
set fault_dir $::env(FAULT_DIR)
file mkdir $fault_dir
file copy -force [file join $::env(RESULTS_DIR) 1_synth.odb] [file join $::env(RESULTS_DIR) scan_chains.tsv] $fault_dir

read_db [file join $::env(RESULTS_DIR) 6_final.odb]
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer TopMetal1]
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL"} {
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath $layer ROUTED
    $encoder addPoint 100000 100000
    $encoder addPoint 120000 100000
    $encoder end
    puts "TopMetal1 wire added to [$net getName]"
    break
  }
}
write_db [file join $fault_dir 6_final.odb]
