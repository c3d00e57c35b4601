# Deliberate fault for the hold share: unconnected delay cells named as hold
# repair names them are added until they take 9% of the standard-cell area.
read_db $::env(HOLD_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
if {$master eq "NULL"} {
  puts "no sg13g2_dlygate4sd3_1 in the libraries"
  exit 1
}
set cell_area [expr {double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]

set total 0.0
set hold 0.0
foreach inst [$block getInsts] {
  set inst_master [$inst getMaster]
  if {[$inst_master isBlock] || [$inst_master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {double([$inst_master getWidth]) * [$inst_master getHeight] / ($micron * $micron)}]
  set total [expr {$total + $area}]
  if {[string match sg13g2_dlygate* [$inst_master getName]]} {
    set hold [expr {$hold + $area}]
  }
}

set count [expr {int(ceil((0.09 * $total - $hold) / (0.91 * $cell_area)))}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $master hold_fault_$index
}
puts "added $count delay cells"
write_db $::env(FAULT_ODB)
