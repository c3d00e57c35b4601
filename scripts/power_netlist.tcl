read_db $::env(POWER_ODB)

# Cells without signal pins (fill, decap, taps) have no simulation model.
set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    set signals 0
    foreach mterm [$cell getMTerms] {
      if {[lsearch -exact {POWER GROUND} [$mterm getSigType]] < 0} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(POWER_NETLIST)
