# GLOBAL CONNECTIONS
# The SRAMs' periphery (VDD!) and array (VDDARRAY!) supplies both go to VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOPMETAL1 STRIPE PLACE
# A turned SRAM has its Metal4 supply bars running east to west, so only the
# TopMetal1 stripes cross them. The stripes are shifted so that a VDD stripe
# falls on the periphery bars (the 47 um next to the pin edge) and the next
# one on the array bars of the first turned SRAM. Each net repeats every
# 75.6 um, with VSS half a pitch from VDD.
set block [ord::get_db_block]
set core_x1 [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set stripe_pitch 75.6
set stripe_offset 13.6
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] in {R90 R270 MXR90 MYR90}} {
    set box [$inst getBBox]
    if {[$inst getOrient] in {R270 MXR90}} {
      set periphery [expr {[ord::dbu_to_microns [$box xMin]] + 20.0}]
    } else {
      set periphery [expr {[ord::dbu_to_microns [$box xMax]] - 22.2}]
    }
    set stripe_offset [expr {fmod($periphery - $core_x1, $stripe_pitch)}]
    utl::report [format "TopMetal1 VDD stripes aligned to %s at x %.2f" [$inst getName] $periphery]
    break
  }
}

# CORE GRID
# Followpins on Metal1 are tied straight to TopMetal1 stripes, and a Metal5
# and TopMetal1 ring closes the grid. TopMetal2 is left to the parent.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {Metal5 TopMetal1} -widths 5.0 -spacings 2.0 -core_offsets 4.5
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch $stripe_pitch -offset $stripe_offset \
  -spacing [expr {$stripe_pitch / 2.0 - 2.2}] -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# SRAM GRIDS
# Upright strips get Metal5 stripes across their Metal4 bars, VDD and VSS
# 20 um apart, so that every supply band of either orientation is crossed.
set sram_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_masters [[$inst getMaster] getName]
  }
}
set sram_masters [lsort -unique $sram_masters]
define_pdn_grid -name sram_grid -macro -cells $sram_masters -orient {R0 MX MY R180} \
  -halo {20 20} -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 40.0 -offset 5.0 -spacing 18.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

define_pdn_grid -name sram_turned_grid -macro -cells $sram_masters -orient {R90 R270 MXR90 MYR90} \
  -halo {20 20} -voltage_domains CORE
add_pdn_connect -grid sram_turned_grid -layers {Metal4 TopMetal1}
