# SRAM ANTENNA DIODES
# The SRAM LEFs carry no antenna values, so the router cannot see the gates
# behind their input pins, nor the gates that their outputs drive. A diode is
# placed beside each SRAM input and beside each cell input on an SRAM output.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set ::sram_diodes 0
proc place_diode {block master net box} {
  set inst [odb::dbInst_create $block $master sram_antenna_$::sram_diodes]
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr ::sram_diodes
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      place_diode $block $diode $net [$iterm getBBox]
    } elseif {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
          place_diode $block $diode $net [[$sink getInst] getBBox]
        }
      }
    }
  }
}
utl::report "SRAM antenna diodes: $::sram_diodes"

detailed_placement
check_placement -verbose
global_connect
