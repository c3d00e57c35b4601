# A net whose driver, through any buffers, is a spare clock gate. The flops
# behind one are free spares, held still and timed by no path, so the clock
# balance and the clock report leave them out.
proc behind_spare_gate {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match spare_*_slgcp_1_* [$inst getName]]} {
      return 1
    }
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}
