# Deliberate fault for the clock report: every buffer that the tree builder
# placed (clkbuf_*) is swapped for the smallest buffer, so that the tree's
# transitions rise far over the limit. Connections stay as they are, so the
# layout's parasitics still apply.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set small [[ord::get_db] findMaster sg13g2_buf_1]
if {$small eq "NULL"} {
  puts "no sg13g2_buf_1 in the libraries"
  exit 1
}

set swapped 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    $inst swapMaster $small
    incr swapped
  }
}
if {$swapped == 0} {
  puts "no clock tree buffer found"
  exit 1
}
puts "swapped $swapped clock tree buffers for sg13g2_buf_1"
write_db $::env(FAULT_ODB)
