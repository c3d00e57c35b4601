set share_limit 8.0

if {![info exists ::env(HOLD_ODB)] || ![file exists $::env(HOLD_ODB)]} {
  puts "FAIL: HOLD_ODB is not set or names no file"
  exit 1
}
read_db $::env(HOLD_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL: $::env(HOLD_ODB) holds no design"
  exit 1
}

# CELL CLASSES
# Fill, decap and tap cells are left out of the total. Antenna diodes and tie
# cells are standard cells of the design and stay in. A hold buffer is a cell
# that the resizer's hold repair named hold<N>, or any instance of a delay
# cell (sg13g2_dlygate*), which only hold repair places here.
set micron [$block getDbUnitsPerMicron]
set total 0.0
set hold_area 0.0
set hold_count 0
set named_count 0
set delay_count 0
set left_out_area 0.0
set left_out_count 0
set antenna_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad] || [$master isCover]} {
    continue
  }
  set master_name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]
  set type [$master getType]
  if {$type in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
      || [string match *fill* $master_name] || [string match *decap* $master_name]} {
    set left_out_area [expr {$left_out_area + $area}]
    incr left_out_count
    continue
  }
  set total [expr {$total + $area}]
  if {$type eq "CORE_ANTENNACELL"} {
    set antenna_area [expr {$antenna_area + $area}]
  }
  set named [string match hold* [lindex [split [$inst getName] /] end]]
  set delay [string match sg13g2_dlygate* $master_name]
  incr named_count $named
  incr delay_count $delay
  if {$named || $delay} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}

# SHARE
if {$total <= 0.0} {
  puts "FAIL: no standard cell found"
  exit 1
}
set share [expr {100.0 * $hold_area / $total}]
puts [format "standard cells: %.1f um2 (antenna diodes %.1f um2 of it), left out: %d fill, decap and tap cells, %.1f um2" \
  $total $antenna_area $left_out_count $left_out_area]
puts "hold buffers: $hold_count ($named_count named hold*, $delay_count delay cells)"
puts [format "hold buffer area: %.1f um2, %.2f%% of the standard-cell area (limit %.1f%%)" $hold_area $share $share_limit]
if {$share >= $share_limit} {
  puts "FAIL: hold buffers take [format %.2f $share]% of the standard-cell area"
  exit 1
}
puts "hold share: PASS"
exit 0
