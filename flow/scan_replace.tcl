# SCAN FLOPS
# Every flop becomes its scan twin here, because scan_replace crashes on this
# kit once the power grid exists. The chains are stitched after placement.
scan_replace

set plain 0
set scan 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {$name eq "sg13g2_sdfrbpq_1"} {
    incr scan
  } elseif {[string match sg13g2_df* $name] || [string match sg13g2_sdf* $name]} {
    incr plain
  }
}
if {$plain > 0} {
  error "$plain flip-flops are not sg13g2_sdfrbpq_1 after scan replacement"
}
utl::report "Scan replacement: $scan flip-flops are sg13g2_sdfrbpq_1"
